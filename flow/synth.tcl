# Synthesis of smvd at the slow corner
yosys -import
package require json

set design [::json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(OUT)

# Kit cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# LANES is set here only for the trial synthesis that compares lane counts
set overrides {}
if {[info exists ::env(LANES)]} {
  lappend overrides -G LANES=$::env(LANES)
}
read_slang --top $top --ignore-assertions -D SYNTHESIS {*}$overrides {*}[dict get $design files]
hierarchy -check -top $top

# Registers that happen to be equal stay apart, such as the two lists' command and valid
# pipelines (cmd0_valid and cmd1_valid). Merged, they would keep only one RTL name, and the
# comparison with the RTL could then neither pair the others nor prove what they feed.
setattr -set keep 1 {t:$*dff*}

# Generic synthesis, flat
synth -top $top -flatten -noabc

# Keep the RTL's register names on the flip-flops
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)] {
  lappend dont_use -dont_use $cell
}

# Flip-flops: DFFHQx4 has no scan twin, so only DFFHQN is mapped
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt -purge
setundef -zero

# Logic mapped for delay against the synthesis target, LVT first. The flow's area script maps
# for delay once it is given -D.
set liberty {}
foreach lib $::env(SS_LIBS) {
  lappend liberty -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D $::env(SYNTH_TARGET_PS) -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

# A port fed straight from another port or from a net that other ports share gets its own
# buffer, as the clock and reset forwards do
insbuf -buf {*}$::env(FEEDTHROUGH_BUFFER)

check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
