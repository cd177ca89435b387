import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

import checks_faults  # noqa: E402
import floorplan_faults  # noqa: E402
import spare_faults  # noqa: E402
import spares  # noqa: E402

# One chain of three flops behind a clock gate, and an island of a spare flop, an inverter and two ties.
LAYOUT = r"""VERSION 5.8 ;
DESIGN frc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_a\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100 100 ) N ;
    - u_b.spare_x$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 200 100 ) N ;
    - u_c$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 300 100 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 400 100 ) N ;
    - spare_west_0_SDFHx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 500 100 ) N ;
    - spare_west_0_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 600 100 ) N ;
    - spare_west_0_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 700 100 ) N ;
    - spare_west_0_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 800 100 ) N ;
END COMPONENTS
NETS 9 ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_a\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( u_a\[0\]$_DFF_P_ QN ) ( u_b.spare_x$_DFF_P_ SI ) + USE SIGNAL ;
    - n2 ( u_b.spare_x$_DFF_P_ QN ) ( u_c$_DFF_P_ SI ) + USE SIGNAL ;
    - n3 ( u_c$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - gclk ( u_gate GCLK ) ( u_a\[0\]$_DFF_P_ CLK ) ( u_b.spare_x$_DFF_P_ CLK )
      ( u_c$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_a\[0\]$_DFF_P_ SE ) ( u_b.spare_x$_DFF_P_ SE ) ( u_c$_DFF_P_ SE ) + USE SIGNAL ;
    - spare_west_0_tied_0 ( spare_west_0_tie_0 L ) ( spare_west_0_SDFHx1_0 CLK ) ( spare_west_0_SDFHx1_0 D )
      ( spare_west_0_SDFHx1_0 SE ) ( spare_west_0_SDFHx1_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 500 100 ) ( 700 * ) ;
    - spare_west_0_tied_1 ( spare_west_0_tie_1 L ) ( spare_west_0_INVx2_0 A ) + USE SIGNAL ;
    - spare_out ( spare_west_0_INVx2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

NETLIST = r"""module frc (clk);
 input clk;
 wire n1;
 SDFHx1_ASAP7_75t_L \u_a[0]$_DFF_P_  (.CLK(clk),
    .QN(n1));
 SDFHx1_ASAP7_75t_L u_c (.CLK(clk),
    .SI(n1));
endmodule
"""


def test_written_list_reads_back(tmp_path):
    path = spares.write_used(tmp_path / "used.txt", {"spare_b", "spare_a"}, "made by the fault set")
    assert path.read_text().splitlines() == ["# made by the fault set", "spare_a", "spare_b"]
    assert spares.read_used(path) == {"spare_a", "spare_b"}


def test_rename_component_keeps_escapes():
    renamed = floorplan_faults.rename_component(LAYOUT, r"u_a\[0\]$_DFF_P_", r"spare_u_a\[0\]$_DFF_P_")
    assert r"- spare_u_a\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L" in renamed
    assert renamed.count(r"( spare_u_a\[0\]$_DFF_P_ ") == 4
    assert "- scan_in\\[0\\] ( PIN" in renamed


def test_rename_component_of_missing_name_fails():
    with pytest.raises(RuntimeError, match="0 components"):
        floorplan_faults.rename_component(LAYOUT, "u_missing", "spare_u_missing")


def test_made_used_spare_takes_a_stitched_clocked_flop():
    text, name, note = floorplan_faults.made_used_spare(LAYOUT)
    assert name == "spare_u_b.spare_x$_DFF_P_"
    assert "clocked from u_gate" in note
    assert "- spare_u_b.spare_x$_DFF_P_ SDFHx1" in text
    assert "( u_b.spare_x$_DFF_P_ " not in text


def test_made_used_spare_refuses_an_unclocked_flop():
    unclocked = LAYOUT.replace("( u_b.spare_x$_DFF_P_ CLK )", "")
    with pytest.raises(RuntimeError, match="not clocked"):
        floorplan_faults.made_used_spare(unclocked)


def test_tied_spare_flop_is_found():
    assert floorplan_faults.tied_spare_flop(LAYOUT) == "spare_west_0_SDFHx1_0"
    untied = LAYOUT.replace("( spare_west_0_SDFHx1_0 SE ) ", "")
    with pytest.raises(RuntimeError, match="no spare scan flop"):
        floorplan_faults.tied_spare_flop(untied)


def test_listed_flop_on_ties_takes_the_given_list():
    made, name, _note = floorplan_faults.made_used_spare(LAYOUT)
    edited, note = floorplan_faults.listed_flop_on_ties(made, listed=frozenset({name}))
    assert "( fault_tie L ) ( spare_u_b.spare_x$_DFF_P_ SI ) ( spare_u_b.spare_x$_DFF_P_ SE )" in edited
    assert "still listed" in note


def test_rename_instance_escaped_and_plain():
    renamed = checks_faults.rename_instance(NETLIST, "u_a[0]$_DFF_P_", "spare_u_a[0]$_DFF_P_")
    assert " SDFHx1_ASAP7_75t_L \\spare_u_a[0]$_DFF_P_  (.CLK(clk)," in renamed
    renamed = checks_faults.rename_instance(NETLIST, "u_c", "spare_u_c")
    assert " SDFHx1_ASAP7_75t_L spare_u_c (.CLK(clk)," in renamed
    assert " wire n1;" in renamed


def test_prefixed_in_chains():
    chains = "chain 0 u_a\\[0\\]$_DFF_P_ u_b\nchain 1 u_c\n"
    assert checks_faults.prefixed_in_chains(chains, "u_a[0]$_DFF_P_") == \
        "chain 0 spare_u_a\\[0\\]$_DFF_P_ u_b\nchain 1 u_c\n"
    with pytest.raises(RuntimeError, match="in 0 chain lines"):
        checks_faults.prefixed_in_chains(chains, "u_d")


def test_tie_emptied_moves_every_input():
    edited, tie, note = spare_faults.tie_emptied(LAYOUT)
    assert tie == "spare_west_0_tie_0"
    nets = floorplan_faults.net_pins(edited)
    assert nets["spare_west_0_tied_0"] == [("spare_west_0_tie_0", "L")]
    assert len(nets["spare_west_0_tied_1"]) == 6
    assert "4 spare inputs" in note
    assert "NETS 9 ;" in edited


def test_tie_emptied_unconnected_removes_the_net():
    edited, _tie, _note = spare_faults.tie_emptied(LAYOUT, unconnected=True)
    nets = floorplan_faults.net_pins(edited)
    assert "spare_west_0_tied_0" not in nets
    assert "ROUTED M2 ( 500 100 )" not in edited
    assert "NETS 8 ;" in edited


def test_tie_emptied_passes_over_islands_with_listed_spares():
    with pytest.raises(RuntimeError, match="no island without listed spares"):
        spare_faults.tie_emptied(LAYOUT, listed={"spare_west_0_INVx2_0"})


def test_flop_into_spare():
    edited, spare, note = spare_faults.flop_into_spare(LAYOUT)
    assert spare == "spare_west_0_SDFHx1_0"
    assert "u_b.spare_x$_DFF_P_ moved onto spare_west_0_SDFHx1_0" in note
    nets = floorplan_faults.net_pins(edited)
    assert nets["spare_west_0_tied_0"] == [("spare_west_0_tie_0", "L")]
    assert ("spare_west_0_SDFHx1_0", "CLK") in nets["gclk"]
    assert ("spare_west_0_SDFHx1_0", "QN") in nets["n2"]
    assert "- u_b.spare_x$_DFF_P_ " not in edited
    assert "COMPONENTS 7 ;" in edited
