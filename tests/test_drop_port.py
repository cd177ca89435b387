import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
from drop_port import drop_port, rename  # noqa: E402

NETLIST = """module frc (clk,
    scan_out);
 input clk;
 output scan_out;

 SDFHx1_ASAP7_75t_L spare_west_0_SDFHx1_0 (.CLK(clk),
    .QN(scan_out));
endmodule
"""

REFERENCE = """module frc (clk);
 input clk;
 DFFHQNx1_ASAP7_75t_L \\u_csr.freeze$_SDFF_PP0_  (.CLK(clk));
endmodule
"""


def test_spare_flop_takes_the_register_name():
    text = rename(drop_port(NETLIST, "frc", "scan_out"), {"spare_west_0_SDFHx1_0": "u_csr.freeze"}, REFERENCE)
    assert "\\u_csr.freeze$_SDFF_PP0_ (.CLK(clk)" in text
    assert "spare_west_0_SDFHx1_0" not in text
    assert "wire scan_out;" in text


def test_unknown_instance_fails():
    with pytest.raises(ValueError, match="0 instances named"):
        rename(NETLIST, {"spare_west_0_SDFHx1_1": "u_csr.freeze"}, REFERENCE)


def test_unknown_register_fails():
    with pytest.raises(ValueError, match="0 instances of register"):
        rename(NETLIST, {"spare_west_0_SDFHx1_0": "u_csr.frozen"}, REFERENCE)
