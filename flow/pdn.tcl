# Power grid: M1 and M2 rails, M5 and M6 mesh, M7 straps as the block's supply pins

source flow/lib.tcl
open_stage floorplan $setup_corner

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
# The M2 to M5 via stacks leave an M3 pad 90 nm across and 28 nm tall,
# with a 80 nm wide part 34 nm tall. An M3 wire on the track beside a pad
# must keep 25 nm from the pad's short edges (design rule manual, M3.S.2),
# while the router keeps only 18 nm. At an offset of 0.3 um the VSS pads
# lay 21 nm from the wire on the track to their left. At 0.308 um the VSS
# pads' left edges lie 29 nm from that wire and the VDD pads' 5 nm, which
# blocks that track, with 31 nm on their right.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.308
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing 0.544 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

# SRAM grid
# The macros' supply pins are M4 bars across their full width. M5 straps
# cross them over the macro and join the core mesh at M6.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

pdngen

foreach net $supply_nets {
  check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

# every supply pin on its net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr floating
    }
  }
}
if {$floating} {
  error "pdn: $floating supply pins are not connected"
}

save_stage pdn
