source flow/settings.tcl
source flow/common.tcl
set views_out [from_env VIEWS_OUT $flow_out/views]
read_db $flow_out/12_finish.odb

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so the chip's router finds no track
# over it and reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $views_out/frc.lef

# NETLISTS
write_verilog -include_pwr_gnd $views_out/frc_physical.v
write_verilog -remove_cells [concat $tap_master $filler_masters] $views_out/frc.v
