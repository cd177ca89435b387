import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import route_gate  # noqa: E402

CLEAN = "router_markers  0\nwiring_faults   0\nantennas        0\n"
TIMING = "worst slack max 12.5\nworst slack min 3.1\ntns max 0.00\n"


def layout(tmp_path, report=CLEAN, timing=TIMING, pending=""):
    flow = tmp_path / "flow"
    flow.mkdir()
    (flow / "12_finish.rpt").write_text(report)
    (flow / "12_finish_timing.rpt").write_text(timing)
    (tmp_path / "pending").write_text(pending)
    return ["--flow", str(flow), "--pending", str(tmp_path / "pending")]


def test_clean_layout_passes(tmp_path):
    assert route_gate.main(layout(tmp_path)) == 0


def test_router_marker_fails(tmp_path):
    assert route_gate.main(layout(tmp_path, report=CLEAN.replace("markers  0", "markers  3"))) == 1


def test_negative_hold_fails(tmp_path):
    assert route_gate.main(layout(tmp_path, timing=TIMING.replace("min 3.1", "min -2.0"))) == 1


def test_listed_setup_miss_passes(tmp_path):
    args = layout(tmp_path, timing=TIMING.replace("max 12.5", "max -4.0"),
                  pending="frc:slack:setup/func/slow  missed by 4 ps\n")
    assert route_gate.main(args) == 0


def test_missing_report_fails(tmp_path):
    args = layout(tmp_path)
    (tmp_path / "flow" / "12_finish.rpt").unlink()
    assert route_gate.main(args) == 1


def test_unparsed_figure_fails(tmp_path):
    assert route_gate.main(layout(tmp_path, report="router_markers  \nwiring_faults   0\nantennas        0\n")) == 1


def test_eco_stage_reads_its_own_reports(tmp_path):
    args = layout(tmp_path)
    flow = tmp_path / "flow"
    (flow / "eco.rpt").write_text(CLEAN.replace("markers  0", "markers  2"))
    (flow / "eco_timing.rpt").write_text(TIMING)
    assert route_gate.main(args) == 0
    assert route_gate.main(args + ["--stage", "eco", "--name", "frc_eco1"]) == 1


def test_another_configuration_row_does_not_excuse(tmp_path):
    args = layout(tmp_path, timing=TIMING.replace("max 12.5", "max -4.0"),
                  pending="frc:slack:setup/func/slow  missed by 4 ps\n")
    assert route_gate.main(args + ["--name", "frc_eco1"]) == 1
