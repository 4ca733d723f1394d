# Generic netlist of a design, before technology mapping
# The steps are those of flow/synth.tcl up to the logic mapping, which stays as it is so that make
# rebuilds the base release exactly. The ECO compares its designs at this level, since the logic
# mapper restructures the whole netlist for any change (3,411 of 21,175 endpoints read as changed
# between the mapped netlists of a change that touches six registers).
yosys -import
package require json

set design [::json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]

foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang --top $top --ignore-assertions -D SYNTHESIS {*}[dict get $design files]
hierarchy -check -top $top
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -noabc
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt -purge
setundef -zero
splitnets
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(GENERIC_OUTPUT)
