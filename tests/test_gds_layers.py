import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "checks" / "gds_layers.py"


def write_gds(path, extra=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    leaf = layout.create_cell("LEAF")
    leaf.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 4000, 128))
    if extra:
        leaf.shapes(layout.layer(*extra)).insert(db.Box(0, 0, 4000, 160))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(1000, 0))))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(9000, 0))))
    layout.write(str(path))
    return path


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_m7_only_passes(tmp_path):
    result = run(write_gds(tmp_path / "m7.gds"))
    assert result.returncode == 0
    assert "PASS" in result.stdout


@pytest.mark.parametrize("name, extra", [
    ("M8", (80, 0)),
    ("M9", (90, 251)),
    ("V7", (75, 0)),
    ("Pad", (96, 0)),
])
def test_shape_above_m7_in_a_subcell_fails(tmp_path, name, extra):
    result = run(write_gds(tmp_path / f"{name}.gds", extra))
    assert result.returncode == 1
    assert f"{name} {extra[0]}/{extra[1]}: 1 shapes in LEAF" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.gds")
    assert result.returncode != 0
