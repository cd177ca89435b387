import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "platform"))
import check_platform  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MAKE = REPOSITORY / "platform" / "make_platform.py"
CHECK = REPOSITORY / "platform" / "check_platform.py"

VIA_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NETS 1 ;
- top
  + ROUTED M6 ( 500 1016 ) ( 3000 * ) VIA67
    NEW M7 ( 3000 1016 ) ( * 3500 ) ;
END NETS
END DESIGN
"""


def make_platform(out_dir):
    subprocess.run([sys.executable, str(MAKE), str(out_dir)], check=True,
                   stdout=subprocess.DEVNULL)
    return out_dir


@pytest.fixture(scope="module")
def platform_dir(tmp_path_factory):
    return make_platform(tmp_path_factory.mktemp("platform"))


# GENERATED PLATFORM

def test_generated_platform_only_removes(platform_dir):
    assert check_platform.check(KIT, platform_dir) == []


def test_stack_is_m1_to_m7_with_kit_rules(platform_dir):
    kit = check_platform.lef_layers((KIT / check_platform.TECH_LEF).read_text())
    out = check_platform.lef_layers((platform_dir / check_platform.TECH_LEF).read_text())
    assert check_platform.routing(out) == ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    for layer in check_platform.routing(out):
        assert out[layer] == kit[layer]
        assert [rule for rule in out[layer] if rule[0] == "PITCH"]


def test_command_line_passes(platform_dir):
    result = subprocess.run([sys.executable, str(CHECK), str(KIT), str(platform_dir)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


# BAD INPUTS

def kit_text(relative):
    return (KIT / relative).read_text()


MUTATIONS = {
    "changed pitch": ("lef/asap7_tech_1x_201209.lef",
                      lambda text: text.replace(" PITCH 0.048 ;", " PITCH 0.050 ;", 1)),
    "kept via rule": ("lef/asap7_tech_1x_201209.lef",
                      lambda text: text + re.search(r"VIARULE M8_M7.*?END M8_M7\n",
                                                    kit_text(check_platform.TECH_LEF), re.S).group(0)),
    "added line": ("openRoad/make_tracks.tcl",
                   lambda text: text + "make_tracks M7 -x_offset 0.0 -x_pitch 0.128 -y_offset 0.0 -y_pitch 0.128\n"),
    "kit file unchanged": ("setRC.tcl", lambda text: kit_text("setRC.tcl")),
    "extra deletion": ("setRC.tcl", lambda text: re.sub(r"^set_layer_rc -layer M5 .*\n", "", text, flags=re.M)),
    "changed router setting": ("fastroute.tcl", lambda text: text.replace("0.25", "0.5")),
    "changed table value": ("rcx_patterns.rules", lambda text: text.replace("0.031287", "0.031288", 1)),
    "kit layer count": ("rcx_patterns.rules", lambda text: text.replace("LayerCount 7", "LayerCount 10")),
    "kept layer map entry": ("KLayout/asap7.lyt",
                             lambda text: text.replace("'V6 : 65/0'", "'V6 : 65/0';'V7 : 75/0'")),
    "relative LEF path": ("KLayout/asap7.lyt",
                          lambda text: re.sub(r"<lef-files>[^<]*tech[^<]*</lef-files>",
                                              "<lef-files>lef/asap7_tech_1x_201209.lef</lef-files>", text)),
    "changed colour": ("KLayout/asap7.lyp", lambda text: text.replace("#e8f8f5", "#e8f8f6", 1)),
}


@pytest.mark.parametrize("mutation", MUTATIONS)
def test_bad_input_is_reported(tmp_path, mutation):
    relative, change = MUTATIONS[mutation]
    bad = make_platform(tmp_path / "bad")
    path = bad / relative
    original = path.read_text()
    path.write_text(change(original))
    assert path.read_text() != original, "the mutation did not apply"

    problems = check_platform.check(KIT, bad)
    print("\n".join(problems))
    assert any(Path(relative).name in problem for problem in problems)


def test_command_line_fails_on_bad_input(tmp_path):
    bad = make_platform(tmp_path / "bad")
    lef = bad / check_platform.TECH_LEF
    lef.write_text(lef.read_text().replace(" PITCH 0.036 ;", " PITCH 0.040 ;", 1))
    result = subprocess.run([sys.executable, str(CHECK), str(KIT), str(bad)],
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "M1 widths, pitches or spacings differ" in result.stdout


# KLAYOUT READS VIAS FROM ANOTHER FOLDER

def via_shapes(lyt, def_path):
    import klayout.db as db

    technology = db.Technology()
    technology.load(str(lyt))
    layout = db.Layout()
    layout.read(str(def_path), technology.load_layout_options)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(cell.shapes(index).size()
                                                  for cell in layout.each_cell())
    return counts


def test_lyt_gives_vias_to_a_def_elsewhere(platform_dir, tmp_path):
    def_path = tmp_path / "elsewhere" / "stack.def"
    def_path.parent.mkdir()
    def_path.write_text(VIA_DEF)
    counts = via_shapes(platform_dir / check_platform.LYT, def_path)
    assert counts.get((65, 0), 0) == 1  # V6 cut of VIA67
    assert counts.get((70, 0), 0) >= 2


def test_kit_lyt_loses_vias_from_elsewhere(tmp_path):
    def_path = tmp_path / "elsewhere" / "stack.def"
    def_path.parent.mkdir()
    def_path.write_text(VIA_DEF)
    counts = via_shapes(KIT / "KLayout" / "asap7.lyt", def_path)
    assert counts.get((65, 0), 0) == 0
