# RELEASE 1.4: THE ECO
# Release 1.3's routed database with the counter freeze and REVISION 2 made in metal from its spare
# cells (eco/). The design and bench are the patched copy that `make eco-src` writes, the reference
# netlist is that copy's synthesis with the frozen script, and the layout is the ECO stage's. Apart
# from these, [frozen] and the goals, this file is signoff/frc.toml's, whose comments give the reasons.
include = "signoff/frc.limits.toml"
design = "build/eco/design.json"

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/frc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN
# Every base layer, placement and fill included, stays release 1.3's, and so do the clock tree, the
# pins and the upper masks. The one new clock sink is the spare flop that holds FREEZE, clocked from
# the leaf of CONTROL's other bits.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
except = ["spare_west_0_SDFHx1_0"]
reason = "spare_west_0_SDFHx1_0 is the spare scan flop that holds CONTROL bit 2 (FREEZE); it joins the clock tree as a sink of the control register's clock gate"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

# PORTS
# The locked limits budget the stream and register ports in func only. In func the scan ports take the
# stream budgets, and in shift every port has 1 ns each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACROS
# The kit's model ORs a write into the old word; this one writes plainly.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# PLATFORM
[platform]
lef = [
  "build/platform/lef/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "csr_bresp", "csr_rresp", "result_tdata[6]", "result_tdata[7]", "result_tdata[88]",
  "result_tdata[89]", "result_tdata[90]", "result_tdata[91]", "result_tdata[92]",
  "result_tdata[93]", "result_tdata[94]", "result_tdata[95]", "result_tdata[118]",
  "result_tdata[119]", "result_tdata[120]", "result_tdata[121]", "result_tdata[122]",
  "result_tdata[123]", "result_tdata[124]", "result_tdata[125]", "result_tdata[126]",
  "result_tdata[127]", "result_tdata[151]", "result_tdata[152]", "result_tdata[153]",
  "result_tdata[154]", "result_tdata[155]", "result_tdata[156]", "result_tdata[157]",
  "result_tdata[158]", "result_tdata[159]", "result_tdata[182]", "result_tdata[183]",
  "result_tdata[184]", "result_tdata[185]", "result_tdata[186]", "result_tdata[187]",
  "result_tdata[188]", "result_tdata[189]", "result_tdata[190]", "result_tdata[191]",
  "result_tdata[215]", "result_tdata[216]", "result_tdata[217]", "result_tdata[218]",
  "result_tdata[219]", "result_tdata[220]", "result_tdata[221]", "result_tdata[222]",
  "result_tdata[223]", "result_tdata[224]", "result_tdata[225]", "result_tdata[226]",
  "result_tdata[227]", "result_tdata[228]", "result_tdata[229]", "result_tdata[230]",
  "result_tdata[231]", "result_tdata[232]", "result_tdata[233]", "result_tdata[234]",
  "result_tdata[235]", "result_tdata[236]", "result_tdata[237]", "result_tdata[238]",
  "result_tdata[239]", "result_tdata[240]", "result_tdata[241]", "result_tdata[242]",
  "result_tdata[243]", "result_tdata[244]", "result_tdata[245]", "result_tdata[246]",
  "result_tdata[247]", "result_tdata[248]", "result_tdata[249]", "result_tdata[250]",
  "result_tdata[251]", "result_tdata[252]", "result_tdata[253]", "result_tdata[254]",
  "result_tdata[255]",
]
reason = "every AXI4-Lite response is OKAY, and reserved result bits are driven low (Hoarfrost-FRC interface, Result beat and Registers)"

[[allow]]
what = "unread_input"
names = [
  "direct_tdata[2]", "direct_tdata[3]", "direct_tdata[4]", "direct_tdata[5]", "direct_tdata[6]",
  "direct_tdata[7]", "direct_tdata[88]", "direct_tdata[89]", "direct_tdata[90]",
  "direct_tdata[91]", "direct_tdata[92]", "direct_tdata[93]", "direct_tdata[94]",
  "direct_tdata[95]", "direct_tdata[96]", "direct_tdata[97]", "direct_tdata[98]",
  "direct_tdata[99]", "direct_tdata[100]", "direct_tdata[101]", "direct_tdata[102]",
  "direct_tdata[182]", "direct_tdata[183]", "direct_tdata[184]", "direct_tdata[185]",
  "direct_tdata[186]", "direct_tdata[187]", "direct_tdata[188]", "direct_tdata[189]",
  "direct_tdata[190]", "direct_tdata[191]", "direct_tdata[192]", "direct_tdata[193]",
  "direct_tdata[194]", "direct_tdata[195]", "direct_tdata[196]", "direct_tdata[197]",
  "direct_tdata[198]", "direct_tdata[199]", "direct_tdata[200]", "direct_tdata[201]",
  "direct_tdata[202]", "direct_tdata[203]", "direct_tdata[204]", "direct_tdata[205]",
  "direct_tdata[206]", "direct_tdata[207]", "direct_tdata[208]", "direct_tdata[209]",
  "direct_tdata[210]", "direct_tdata[211]", "direct_tdata[212]", "direct_tdata[213]",
  "direct_tdata[214]", "direct_tdata[215]", "direct_tdata[216]", "direct_tdata[217]",
  "direct_tdata[218]", "direct_tdata[219]", "direct_tdata[220]", "direct_tdata[221]",
  "direct_tdata[222]", "direct_tdata[223]", "direct_tdata[224]", "direct_tdata[225]",
  "direct_tdata[226]", "direct_tdata[227]", "direct_tdata[228]", "direct_tdata[229]",
  "direct_tdata[230]", "direct_tdata[231]", "direct_tdata[232]", "direct_tdata[233]",
  "direct_tdata[234]", "direct_tdata[235]", "direct_tdata[236]", "direct_tdata[237]",
  "direct_tdata[238]", "direct_tdata[239]", "direct_tdata[240]", "direct_tdata[241]",
  "direct_tdata[242]", "direct_tdata[243]", "direct_tdata[244]", "direct_tdata[245]",
  "direct_tdata[246]", "direct_tdata[247]", "direct_tdata[248]", "direct_tdata[249]",
  "direct_tdata[250]", "direct_tdata[251]", "direct_tdata[252]", "direct_tdata[253]",
  "direct_tdata[254]", "direct_tdata[255]", "consolidated_tdata[2]", "consolidated_tdata[3]",
  "consolidated_tdata[4]", "consolidated_tdata[5]", "consolidated_tdata[6]",
  "consolidated_tdata[7]", "consolidated_tdata[88]", "consolidated_tdata[89]",
  "consolidated_tdata[90]", "consolidated_tdata[91]", "consolidated_tdata[92]",
  "consolidated_tdata[93]", "consolidated_tdata[94]", "consolidated_tdata[95]",
  "consolidated_tdata[96]", "consolidated_tdata[97]", "consolidated_tdata[98]",
  "consolidated_tdata[99]", "consolidated_tdata[100]", "consolidated_tdata[101]",
  "consolidated_tdata[102]", "consolidated_tdata[182]", "consolidated_tdata[183]",
  "consolidated_tdata[184]", "consolidated_tdata[185]", "consolidated_tdata[186]",
  "consolidated_tdata[187]", "consolidated_tdata[188]", "consolidated_tdata[189]",
  "consolidated_tdata[190]", "consolidated_tdata[191]", "consolidated_tdata[192]",
  "consolidated_tdata[193]", "consolidated_tdata[194]", "consolidated_tdata[195]",
  "consolidated_tdata[196]", "consolidated_tdata[197]", "consolidated_tdata[198]",
  "consolidated_tdata[199]", "consolidated_tdata[200]", "consolidated_tdata[201]",
  "consolidated_tdata[202]", "consolidated_tdata[203]", "consolidated_tdata[204]",
  "consolidated_tdata[205]", "consolidated_tdata[206]", "consolidated_tdata[207]",
  "consolidated_tdata[208]", "consolidated_tdata[209]", "consolidated_tdata[210]",
  "consolidated_tdata[211]", "consolidated_tdata[212]", "consolidated_tdata[213]",
  "consolidated_tdata[214]", "consolidated_tdata[215]", "consolidated_tdata[216]",
  "consolidated_tdata[217]", "consolidated_tdata[218]", "consolidated_tdata[219]",
  "consolidated_tdata[220]", "consolidated_tdata[221]", "consolidated_tdata[222]",
  "consolidated_tdata[223]", "consolidated_tdata[224]", "consolidated_tdata[225]",
  "consolidated_tdata[226]", "consolidated_tdata[227]", "consolidated_tdata[228]",
  "consolidated_tdata[229]", "consolidated_tdata[230]", "consolidated_tdata[231]",
  "consolidated_tdata[232]", "consolidated_tdata[233]", "consolidated_tdata[234]",
  "consolidated_tdata[235]", "consolidated_tdata[236]", "consolidated_tdata[237]",
  "consolidated_tdata[238]", "consolidated_tdata[239]", "consolidated_tdata[240]",
  "consolidated_tdata[241]", "consolidated_tdata[242]", "consolidated_tdata[243]",
  "consolidated_tdata[244]", "consolidated_tdata[245]", "consolidated_tdata[246]",
  "consolidated_tdata[247]", "consolidated_tdata[248]", "consolidated_tdata[249]",
  "consolidated_tdata[250]", "consolidated_tdata[251]", "consolidated_tdata[252]",
  "consolidated_tdata[253]", "consolidated_tdata[254]", "consolidated_tdata[255]", "csr_awaddr[0]",
  "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]",
]
reason = "reserved record bits, timestamp[6:0] below the event time's unit and the byte offset of register addresses are not read (Hoarfrost-FRC interface, Input record and Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between cfg_clk and core_clk flops, put in by the layout flow"

# RESETS
# Shift mode only shifts the chains, so its crossings are not searched and it needs no entry of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through a two-stage frc_sync in its own clock domain"

# GOALS
# The ECO's targets (release 1.4): no cell added, removed, resized or moved, at most 300 nets routed
# again, and release 1.1's setup, hold and power goals kept.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "power_mw"
max = 99.6

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# POWER FEEDS
# Written by signoff/power_sources.py from the die area of build/flow/01_floorplan.def.
[power]
sources.VDD = [
  ["M7", 20.0, 20.0],
  ["M7", 60.0, 20.0],
  ["M7", 100.0, 20.0],
  ["M7", 140.0, 20.0],
  ["M7", 180.0, 20.0],
  ["M7", 220.0, 20.0],
  ["M7", 260.0, 20.0],
  ["M7", 20.0, 60.0],
  ["M7", 60.0, 60.0],
  ["M7", 100.0, 60.0],
  ["M7", 140.0, 60.0],
  ["M7", 180.0, 60.0],
  ["M7", 220.0, 60.0],
  ["M7", 260.0, 60.0],
  ["M7", 20.0, 100.0],
  ["M7", 60.0, 100.0],
  ["M7", 100.0, 100.0],
  ["M7", 140.0, 100.0],
  ["M7", 180.0, 100.0],
  ["M7", 220.0, 100.0],
  ["M7", 260.0, 100.0],
  ["M7", 20.0, 140.0],
  ["M7", 60.0, 140.0],
  ["M7", 100.0, 140.0],
  ["M7", 140.0, 140.0],
  ["M7", 180.0, 140.0],
  ["M7", 220.0, 140.0],
  ["M7", 260.0, 140.0],
  ["M7", 20.0, 180.0],
  ["M7", 60.0, 180.0],
  ["M7", 100.0, 180.0],
  ["M7", 140.0, 180.0],
  ["M7", 180.0, 180.0],
  ["M7", 220.0, 180.0],
  ["M7", 260.0, 180.0],
]
sources.VSS = [
  ["M7", 40.0, 20.0],
  ["M7", 80.0, 20.0],
  ["M7", 120.0, 20.0],
  ["M7", 160.0, 20.0],
  ["M7", 200.0, 20.0],
  ["M7", 240.0, 20.0],
  ["M7", 280.0, 20.0],
  ["M7", 40.0, 60.0],
  ["M7", 80.0, 60.0],
  ["M7", 120.0, 60.0],
  ["M7", 160.0, 60.0],
  ["M7", 200.0, 60.0],
  ["M7", 240.0, 60.0],
  ["M7", 280.0, 60.0],
  ["M7", 40.0, 100.0],
  ["M7", 80.0, 100.0],
  ["M7", 120.0, 100.0],
  ["M7", 160.0, 100.0],
  ["M7", 200.0, 100.0],
  ["M7", 240.0, 100.0],
  ["M7", 280.0, 100.0],
  ["M7", 40.0, 140.0],
  ["M7", 80.0, 140.0],
  ["M7", 120.0, 140.0],
  ["M7", 160.0, 140.0],
  ["M7", 200.0, 140.0],
  ["M7", 240.0, 140.0],
  ["M7", 280.0, 140.0],
  ["M7", 40.0, 180.0],
  ["M7", 80.0, 180.0],
  ["M7", 120.0, 180.0],
  ["M7", 160.0, 180.0],
  ["M7", 200.0, 180.0],
  ["M7", 240.0, 180.0],
  ["M7", 280.0, 180.0],
]
# END OF POWER FEEDS
