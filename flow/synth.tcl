# Synthesis: RTL to a mapped netlist at the slow corner

yosys -import
source flow/minicoy_ice/setup.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# The accumulators and the whitening output are mapped by ABC on their own.
# Flat, the slowest path of the block set the required time of every path,
# and area recovery turned the accumulator adders into ripple chains that
# took 1.4 ns once placed. The rest stays flat, because units whose ports
# are not registered got slower when mapped apart.
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 ${unit}\$*
}
flatten

# Register arrays are mapped to flops before the memory passes can touch
# them. Widened arrays took the name of their first element, and an address
# register drawn into a read port came back as an unnamed copy.
yosys proc
memory_collect
memory_map

# The generic steps of synth, with -keepdc on every optimization, so that
# equal flops are not merged and flops with a constant input are not
# replaced by the constant. The RTL equivalence check can pair neither.
# State machines keep their encoding, since a one-hot register took the
# name of the binary one. Read ports keep no registers (-nordff), so that a
# ROM cannot absorb the flops behind it. Multipliers get Booth encoding,
# because the array form misses the compute period at the slow corner.
hierarchy -check -top $top
yosys proc
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm -norecode
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
check
opt_clean -purge

# Registers take the names of the nets they drive, so that equivalence and
# scan reports match the RTL.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_delay_target_ps

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
setundef -zero
opt_clean -purge

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
