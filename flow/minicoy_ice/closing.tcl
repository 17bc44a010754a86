# Minicoy-ICE closing settings, read from the clock stage on

source flow/hold_classes.tcl

# signal wires estimated from placement
# The kit estimates 32 ohm/um. Extraction of route-02 gives about 41 ohm/um
# per Steiner um on nets over 20 um, and up to 60 on the repair trees of
# the worst paths, which run on M2 to M4. At 47 ohm/um and 0.165 fF/um the
# placement estimate of that database read the extracted WNS and TNS within
# 7 ps and 8%.
set signal_wire_resistance 4.7e-02
set signal_wire_capacitance 1.65e-01

# setup margins, ps
# Even corrected, the estimates read the worst 300 paths of route-02 kind by
# a median of 45 ps at placement and 30 ps at global route. The ECO stage
# works on extracted parasitics, and its hold repair leaves every path at
# least 15 ps of setup, the margin that release 1.0 signed off with.
set cts_setup_margin 45
set route_setup_margin 30
set eco_setup_margin 15

# hold repair
# Hold repair may use the kit's delay cells, which the other repairs leave
# out. On pass 5's placement at 15 ps of margin, the clock stage inserted
# 3,536 HB4xp67 cells with them, against 7,595 BUFx2 without (cts-07).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin args} {
  global hold_cells
  set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}

# Scan hops within one leaf, SRAM inputs and clock gate enables read their
# hold at the clock stage within a few ps of extraction, while hops across
# clock nets and functional inputs read it up to 20 ps too well (hold-01).
# The first are repaired to the low margin and the rest to the high one.
# The high repair runs before and after the low one, because a buffer added
# for one load of a net speeds up the other loads. The high margin is the
# block settings' hold_margin.
set hold_margin_low 5

proc repair_hold_by_class {high low} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set names [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"
              ? [[$iterm getMTerm] getName] : [continue]}
      }]
    } elseif {[string match ICG* [$master getName]]} {
      set names {ENA}
    } elseif {[string match SDF* [$master getName]]
              && [endpoint_class [$inst findITerm SI] chain] eq "shift_leaf"} {
      set names {SI}
    } else {
      continue
    }
    foreach name $names {
      lappend pins [sta::find_pin "[$inst getName]/$name"]
    }
  }
  puts "hold: [llength $pins] endpoints repaired to $low ps, the rest to $high ps"
  set_false_path -hold -to $pins
  repair_hold $high
  unset_path_exceptions -hold -to $pins
  repair_hold $low
  set_false_path -hold -to $pins
  repair_hold $high
  unset_path_exceptions -hold -to $pins
}
