# Minicoy-ICE block settings, read by every stage

set top minicoy_ice
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# libraries
set vt_flavors {L SL}
proc corner_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
    }
  }
  return $libs
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# synthesis
set synth_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set synth_units {mi_accum mi_whiten_out}
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# ABC's delays come from unloaded gates and read about two thirds of the
# placed figure, so its target is well below the period.
set synth_period_ps 1017.25
set synth_delay_target_ps 450
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# The small drive strengths and the HB delay cells congest M1 pin access, so
# mapping and repair leave them out. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* DLL*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# corners
set setup_corner ss
set hold_corner ff
set corner_name(ss) SS
set corner_name(ff) FF

# floorplan
set start_utilization 0.48
set aspect_ratio 1.25
set aspect_tolerance 0.0025
set die_area_max 51100
set site asap7sc7p5t
set core_margin 2.16
set macro_halo 2.0
set macro_channel 20.0
set south_gap 30.0
set min_row_width 14.0
set pin_keepout 5.0
# clock and reset pins: offset from the middle of the south edge in um, and
# width in M5 wire widths (the clock trunk rule doubles the width on M5)
set clock_pin_plan {rst_n -3.0 1 clk -1.0 2 pclk 1.0 2 presetn 3.0 1}
set clock_pin_clearance 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_pitch 0.54
set strap_pitch 5.4
set top_strap_width 0.544
set top_strap_pitch 10.8
# V6 cuts at the generated 0.034 um spacing break the deck's 0.045 um rule.
set top_cut_pitch 0.078

# placement
set place_density 0.62
set place_pad 1

# timing repair, ps
# Setup repair works on the worst 5% of the violating endpoints, the worst
# path always among them, for at most 300 moves a stage. Unbounded, it had
# not finished after 45 minutes at placement (gpl-03, gpl-04). Hold repair
# aims 15 ps high: with 10, route-01 missed hold at FF by 1.5 ps once
# extracted.
set setup_margin 0
set hold_margin 15
set repair_tns_percent 5
set repair_iterations 300

# Electrical repair aims 20% under the Liberty limits. Without a margin,
# about 750 pins of the second full pass ended between 320 and 400 ps of
# slew at SS once extracted, against the 320 ps limit.
set slew_margin 20
set cap_margin 20

# scan
set scan_chains 8
set scan_clk_chains 7
set scan_flop SDFHx1_ASAP7_75t_L
set scan_balance 0.05
set scan_enable_port scan_en
set async_inputs {rst_n presetn}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_h M4
set pin_layers_v M5
set clock_wire_layer M5
set route_adjustment 0.25
set supply_nets {VDD VSS}

# fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
