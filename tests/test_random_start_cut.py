import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "checks"))

import random_start_check as check  # noqa: E402

WINDOW = "read of 04 gave [0-9a-f]+, expected [0-9a-f]+"
WINDOW_BITS = "read of 04 gave (?P<read>[0-9a-f]+), expected (?P<expected>[0-9a-f]+)"
FLOP = "u_csr.window[0]"

# LOGS
WINDOW_FAIL = """NOTE test reset_min seed 1
ERROR edge 3729: read of 04 gave 00000401, expected 00000400
ERROR edge 3993: read of 04 gave 00000401, expected 00000400
ERROR edge 7407: read of 04 gave 00000401, expected 00000153
SUMMARY errors 3
BENCH FAIL
ERROR: frc_tb.sv:797: BENCH FAIL: 3 errors
"""
INFO_FIRST = """NOTE test reset_min seed 1
ERROR edge 12: INFO read 46520208, expected 46520308
ERROR edge 3729: read of 04 gave 00000401, expected 00000400
BENCH FAIL
"""
LEAD_LIMIT = """ERROR edge 900: read of 08 gave 00000000, expected 00100000
BENCH FAIL
"""
WINDOW_BIT_4 = """ERROR edge 3729: read of 04 gave 00000410, expected 00000400
BENCH FAIL
"""
ASSERTION_FIRST = """ERROR: frc_csr.sv:361: a_ready_in_reset failed
ERROR edge 3729: read of 04 gave 00000401, expected 00000400
BENCH FAIL
"""


# FIRST ERROR LINE
def test_first_error_takes_the_earliest_line():
    assert check.first_error(INFO_FIRST) == "ERROR edge 12: INFO read 46520208, expected 46520308"
    assert check.first_error("BENCH PASS\n") is None


@pytest.mark.parametrize("log, expected", [
    (WINDOW_FAIL, True),
    (INFO_FIRST, False),
    (LEAD_LIMIT, False),
    (ASSERTION_FIRST, False),
    ("BENCH FAIL\n", False),
])
def test_fails_on_reads_only_the_first_error(log, expected):
    assert check.fails_on(log, WINDOW) is expected


@pytest.mark.parametrize("log, bit, expected", [
    (WINDOW_FAIL, 0, True),
    (WINDOW_FAIL, 1, False),
    (WINDOW_BIT_4, 4, True),
    (WINDOW_BIT_4, 0, False),
    (INFO_FIRST, 0, False),
])
def test_fails_on_the_cut_bit(log, bit, expected):
    assert check.fails_on(log, WINDOW_BITS, bit) is expected


@pytest.mark.parametrize("name, bit", [
    ("u_csr.window[0]$_DFF_P_", 0),
    ("u_csr.g_counter[3].count[31]$_SDFF_PP0_", 31),
    ("u_csr.direct_enable$_DFF_P_", None),
])
def test_flop_bit_is_the_last_index(name, bit):
    assert check.flop_bit(name) == bit


# FAULT ITEM
def test_cut_caught_when_every_failing_run_fails_on_the_read():
    ok, detail = check.cut_result([("reset_min_1", "failed", WINDOW_FAIL), ("reset_min_2", "passed", ""),
                                   ("reset_min_3", "failed", WINDOW_FAIL)], WINDOW, FLOP)
    assert ok
    assert detail.startswith("2 of 3 runs fail first on")


def test_another_first_line_is_not_a_catch():
    ok, detail = check.cut_result([("reset_min_1", "failed", WINDOW_FAIL), ("reset_min_2", "failed", INFO_FIRST)],
                                  WINDOW, FLOP)
    assert not ok
    assert "reset_min_2 fail first on another line" in detail
    assert detail.endswith("(ERROR edge 12: INFO read 46520208, expected 46520308)")


def test_another_bit_is_not_a_catch():
    ok, detail = check.cut_result([("reset_min_1", "failed", WINDOW_BIT_4)], WINDOW_BITS, FLOP, 0)
    assert not ok
    assert "with bit 0 off" in detail


def test_a_failure_without_error_lines_is_not_a_catch():
    ok, detail = check.cut_result([("reset_min_1", "failed", "BENCH FAIL\n")], WINDOW, FLOP)
    assert not ok
    assert detail.endswith("(no error line)")


def test_broken_and_passing_runs_fail_the_item():
    ok, detail = check.cut_result([("reset_min_1", "failed", WINDOW_FAIL), ("reset_min_2", "broken", "")],
                                  WINDOW, FLOP)
    assert not ok and detail == "runs reset_min_2 broke off"
    ok, detail = check.cut_result([("reset_min_1", "passed", "BENCH PASS\n")], WINDOW, FLOP)
    assert not ok and FLOP in detail


# BENCH WITH ANOTHER REVISION
def test_wrong_revision_edits_the_package_alone():
    bench = [str(REPO / "tb" / "frc_tb_pkg.sv"), str(REPO / "tb" / "frc_tb.sv")]
    edited, note = check.wrong_revision(bench)
    assert edited[1] == (bench[1], None)
    original = Path(bench[0]).read_text()
    revision = int(check.REVISION.search(original).group(2))
    changed = check.REVISION.search(edited[0][1])
    assert int(changed.group(2)) == (revision + 1) % 16
    assert edited[0][1].replace(changed.group(0), "") == original.replace(check.REVISION.search(original).group(0), "")
    assert f"REVISION {(revision + 1) % 16} instead of {revision}" in note


def test_wrong_revision_needs_one_file_that_sets_it(tmp_path):
    plain = tmp_path / "plain.sv"
    plain.write_text("module m; endmodule\n")
    with pytest.raises(check.Fail):
        check.wrong_revision([str(plain)])


# OPTIONS
@pytest.mark.parametrize("cut", [
    ["--cut-reset", FLOP],
    ["--cut-reset", FLOP, "--cut-line", "read of 04 gave (?P<value>[0-9a-f]+)"],
    ["--cut-reset", FLOP, "--cut-line", "read of 04 gave (?P<read>[0-9a-f]+)"],
])
def test_cut_options_are_refused_before_any_run(cut, tmp_path):
    with pytest.raises(SystemExit):
        check.main(["--netlist", str(tmp_path / "none.v"), "--bench", "tb.sv", "--simulator", "sim",
                    "--random-start", "start", "--work", str(tmp_path), *cut])
