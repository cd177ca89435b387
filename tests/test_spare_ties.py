import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from floorplan_check import Report  # noqa: E402
from spare_check import check_ties  # noqa: E402

PINS = {"INV": {"A": "INPUT", "Y": "OUTPUT"}, "TIE": {"L": "OUTPUT"}}


class Layout:
    """The parts of spare_check.Layout that the ties item reads."""

    def __init__(self, nets):
        self.net_pins = nets
        self.pin_net = {pin: net for net, pins in nets.items() for pin in pins}

    def pins(self, name, direction):
        kind = "TIE" if "_tie_" in name else "INV"
        return [pin for pin, pin_direction in PINS[kind].items() if pin_direction == direction]


PARSED = {"spare_west_0_INVx2_0": ("west", 0, "INVx2", 0), "spare_west_0_INVx2_1": ("west", 0, "INVx2", 1),
          "spare_west_0_tie_0": ("west", 0, "tie", 0), "spare_west_0_tie_1": ("west", 0, "tie", 1)}


def ties_line(capsys, nets, listed=frozenset()):
    report = Report()
    check_ties(report, Layout(nets), PARSED, listed)
    return report.failed, capsys.readouterr().out.strip()


def test_every_tie_with_a_load_passes(capsys):
    failed, line = ties_line(capsys, {
        "tied_0": [("spare_west_0_tie_0", "L"), ("spare_west_0_INVx2_0", "A")],
        "tied_1": [("spare_west_0_tie_1", "L"), ("spare_west_0_INVx2_1", "A")]})
    assert failed == 0
    assert line.startswith("PASS ties: 2 spare inputs on 2 tie nets")


def test_tie_left_alone_on_its_net_fails(capsys):
    failed, line = ties_line(capsys, {
        "tied_0": [("spare_west_0_tie_0", "L")],
        "tied_1": [("spare_west_0_tie_1", "L"), ("spare_west_0_INVx2_0", "A"), ("spare_west_0_INVx2_1", "A")]})
    assert failed == 1
    assert "spare_west_0_tie_0 drives no spare input (on tied_0)" in line


def test_tie_on_no_net_fails(capsys):
    failed, line = ties_line(capsys, {
        "tied_1": [("spare_west_0_tie_1", "L"), ("spare_west_0_INVx2_0", "A"), ("spare_west_0_INVx2_1", "A")]})
    assert failed == 1
    assert "spare_west_0_tie_0 drives no spare input (on no net)" in line


def test_empty_tie_in_an_island_with_a_listed_spare_passes(capsys):
    failed, line = ties_line(capsys, {
        "tied_0": [("spare_west_0_tie_0", "L")],
        "tied_1": [("spare_west_0_tie_1", "L"), ("spare_west_0_INVx2_1", "A")],
        "logic": [("spare_west_0_INVx2_0", "A")]}, listed={"spare_west_0_INVx2_0"})
    assert failed == 0
    assert "1 ties without spare inputs in islands with listed spares" in line
