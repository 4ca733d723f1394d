# Constraints of one mode, written out in full for the hand-off
set_thread_count $::env(THREADS)
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

read_db $::env(VIEW_DB)
define_corners ss ff
foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $library
}
foreach library [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $library
}

# The port budgets name the register nearest the mean clock arrival at both corners, which needs
# the extracted clock tree. With no sign-off role set, the SDC takes the slow forward bound for
# setup and the fast one for hold, as in the flow.
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
