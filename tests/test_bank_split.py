import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import bank_split  # noqa: E402
from defread import Def, Lef  # noqa: E402

# A core of 20 x 12 um with four banks of 2 x 4 um memories: banks 0 and 1 north, 2 and 3 south. Strips are
# 4 um wide on a pitch of 8 um, the side strips 2 um, and the channel runs from 4 to 8 um, split at 6 um.
CELLS_LEF = """MACRO SDFHx1_T
  CLASS CORE ;
  SIZE 0.2 BY 0.2 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_T
MACRO INVx1_T
  CLASS CORE ;
  SIZE 0.2 BY 0.2 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_T
"""
RAM_LEF = """MACRO RAM_T
  CLASS BLOCK ;
  SIZE 2 BY 4 ;
END RAM_T
"""
WAY_X = {0: 2, 1: 10}


def memories():
    found = []
    for bank in range(4):
        x = WAY_X[bank % 2]
        y = 8 if bank < 2 else 0
        found.append((f"u_bank\\[{bank}\\].u_bank.u_way0.u_ram", "RAM_T", x * 1000, y * 1000, "FN"))
        found.append((f"u_bank\\[{bank}\\].u_bank.u_way1.u_ram", "RAM_T", (x + 6) * 1000, y * 1000, "N"))
    return found


def cell(name, master, x, y):
    """A 0.2 um cell with its centre at (x, y) um."""
    return (name, master, round(x * 1000) - 100, round(y * 1000) - 100, "N")


def flops(bank, count, x, y):
    return [cell(f"u_bank\\[{bank}\\].u_bank.r_{x}_{y}_{index}", "SDFHx1_T", x, y) for index in range(count)]


def write_layout(tmp_path, components, nets=()):
    (tmp_path / "cells.lef").write_text(CELLS_LEF)
    (tmp_path / "ram.lef").write_text(RAM_LEF)
    (tmp_path / "settings.tcl").write_text(
        "set bank_pattern {bank\\D*?(\\d+)}\nset way_pattern {way\\D*?(\\d)}\nset macro_master RAM_T\n"
        f"set cell_lefs {{{tmp_path / 'cells.lef'}}}\nset macro_lefs {{{tmp_path / 'ram.lef'}}}\n"
        "set tap_master TAP_T\nset filler_masters {}\n")
    rows = "".join(f"ROW ROW_{row} core 0 {row * 1000} N DO 20 BY 1 STEP 1000 0 ;\n" for row in range(12))
    parts = memories() + list(components)
    body = "".join(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;\n" for name, master, x, y, orient in parts)
    net_lines = "".join(f"- {net} " + " ".join(f"( {name} {pin} )" for name, pin in pins) + " ;\n"
                        for net, pins in nets)
    (tmp_path / "layout.def").write_text(
        "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 12000 ) ;\n" + rows
        + f"COMPONENTS {len(parts)} ;\n{body}END COMPONENTS\nPINS 0 ;\nEND PINS\n"
        + f"NETS {len(nets)} ;\n{net_lines}END NETS\nEND DESIGN\n")
    (tmp_path / "pending").write_text("# key and reason\n")
    return tmp_path


def arguments(folder, bound, pending=None):
    return ["--def", str(folder / "layout.def"), "--settings", str(folder / "settings.tcl"), "--bound", str(bound),
            "--pending", str(pending or folder / "pending")]


@pytest.fixture
def regions(tmp_path):
    folder = write_layout(tmp_path, [])
    settings = bank_split.read_bank_settings(folder / "settings.tcl")
    lef = Lef([folder / "cells.lef", folder / "ram.lef"])
    return bank_split.Regions(Def(folder / "layout.def"), lef, settings)


@pytest.mark.parametrize("x, y, expected", [
    (4.0, 6.0, ["bank0"]),      # lower edges belong to the area
    (7.99, 11.9, ["bank0"]),
    (6.0, 5.99, ["bank2"]),     # the channel's south half in front of bank 0 is bank 2's
    (6.0, 1.0, ["bank2"]),
    (14.0, 7.0, ["bank1"]),
    (9.0, 6.0, ["channel"]),    # in front of a memory
    (11.0, 4.5, ["channel"]),
    (1.0, 6.0, ["west"]),
    (19.0, 11.0, ["east"]),
    (3.0, 9.0, []),             # over a memory
    (8.0, 9.0, []),             # way 1's west edge closes the area
    (20.5, 5.0, []),            # outside the core
])
def test_regions(regions, x, y, expected):
    assert regions.of(x * 1000, y * 1000) == expected


def test_rows_and_neighbours(regions):
    assert regions.row == {0: "north", 1: "north", 2: "south", 3: "south"}
    assert regions.neighbours == {0: [1], 1: [0], 2: [3], 3: [2]}
    assert regions.split == 6000


def test_share_against_bound(tmp_path, capsys):
    layout = flops(0, 8, 6, 10) + flops(0, 1, 14, 10) + flops(0, 1, 9, 6) \
        + flops(1, 5, 14, 10) + flops(2, 5, 6, 2) + flops(3, 5, 14, 2)
    folder = write_layout(tmp_path, layout)
    assert bank_split.main(arguments(folder, 0.2)) == 0
    assert "PASS bank0: 8 of 10 in its own area, 2 outside (0.2000)" in capsys.readouterr().out
    assert bank_split.main(arguments(folder, 0.19)) == 1
    assert "FAIL bank0: share above the bound" in capsys.readouterr().out


def test_pending_excuses_the_bound_only(tmp_path, capsys):
    layout = flops(0, 8, 6, 10) + flops(0, 2, 9, 6) + flops(1, 2, 14, 10) + flops(1, 3, 6, 10) \
        + flops(2, 5, 6, 2) + flops(3, 5, 14, 2)
    folder = write_layout(tmp_path, layout)
    listed = folder / "listed"
    listed.write_text("bank_split  share above the bound\n")
    assert bank_split.main(arguments(folder, 0.1, listed)) == 1
    output = capsys.readouterr().out
    assert "PENDING bank0: share above the bound" in output
    assert "FAIL bank1: more registers in bank0's own area (3) than in its own" in output
    commented = folder / "commented"
    commented.write_text("# bank_split\nbank_split_old  another key\n")
    assert bank_split.main(arguments(folder, 0.1, commented)) == 1
    assert "FAIL bank0: share above the bound" in capsys.readouterr().out


def test_as_many_in_a_neighbour_is_not_outright(tmp_path, capsys):
    layout = flops(0, 2, 6, 10) + flops(0, 2, 14, 10) + flops(1, 1, 14, 10) + flops(2, 1, 6, 2) \
        + flops(3, 1, 14, 2)
    assert bank_split.main(arguments(write_layout(tmp_path, layout), 0.5)) == 0
    assert "PASS bank0: 2 of 4 in its own area, 2 outside (0.5000), neighbours bank1 2" in capsys.readouterr().out


def test_register_in_no_region_fails(tmp_path, capsys):
    layout = flops(0, 3, 6, 10) + flops(0, 1, 3, 10) + flops(1, 1, 14, 10) + flops(2, 1, 6, 2) \
        + flops(3, 1, 14, 2)
    assert bank_split.main(arguments(write_layout(tmp_path, layout), 0.5)) == 1
    assert "FAIL regions: 1 of 7 registers not in exactly one region" in capsys.readouterr().out


def test_bank_without_registers_fails(tmp_path, capsys):
    layout = flops(0, 3, 6, 10) + flops(1, 1, 14, 10) + flops(2, 1, 6, 2)
    assert bank_split.main(arguments(write_layout(tmp_path, layout), 0.5)) == 1
    assert "FAIL bank3: no registers" in capsys.readouterr().out


def test_cells_follow_their_neighbours(tmp_path):
    layout = flops(0, 2, 6, 10) + flops(1, 1, 14, 10) + [
        cell("_1_", "INVx1_T", 6, 9), cell("_2_", "INVx1_T", 6, 9), cell("_3_", "INVx1_T", 9, 6),
        cell("_4_", "INVx1_T", 1, 1)]
    first, second = layout[0][0], layout[1][0]
    other = layout[2][0]
    nets = [("a", [(first, "QN"), ("_1_", "A")]),        # bank 0 alone
            ("b", [("_1_", "Y"), ("_2_", "A")]),          # through an attributed cell
            ("c", [(second, "QN"), ("_3_", "A")]),        # one vote each for banks 0 and 1
            ("d", [(other, "QN"), ("_3_", "A")]),
            ("e", [(first, "CLK"), ("_4_", "Y")])]        # clock pins do not vote
    folder = write_layout(tmp_path, layout, nets)
    settings = bank_split.read_bank_settings(folder / "settings.tcl")
    lef = Lef([folder / "cells.lef", folder / "ram.lef"])
    cells, _named, rounds, unlinked = bank_split.attribute_cells(Def(folder / "layout.def"), lef, settings)
    assert cells["_1_"] == "bank0" and cells["_2_"] == "bank0"
    assert cells["_3_"] == "shared"
    assert cells["_4_"] == "unlinked" and unlinked == 1
    assert rounds == 2
