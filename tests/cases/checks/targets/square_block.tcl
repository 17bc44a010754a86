# Square floorplan of square_block.v, and parasitics for its clock leaf net

set platform $::env(PLATFORM_DIR)
set out $::env(SQUARE_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_verilog tests/cases/checks/targets/square_block.v
link_design minicoy_ice
# The core is too small for the cells, so that the utilization misses too.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 5.4 5.4} -core_area {2.16 2.16 3.24 3.24}
write_db $out/square.odb

set spef [open $out/square.spef w]
puts $spef {*SPEF "IEEE 1481-1998"
*DESIGN "minicoy_ice"
*DATE "none"
*VENDOR "none"
*PROGRAM "tests/cases/checks/targets/square_block.tcl"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk_leaf 2.0
*CONN
*I clk_buffer:Y O
*I fft_reg:CLK I
*I est_reg:CLK I
*I wht_reg:CLK I
*CAP
1 clk_leaf 2.0
*END}
close $spef
