# Floorplan without the list-1 window banks, so its outline is too large for its cells
read_db $::env(FLOORPLAN_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_win_l1_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(FAULT_DB)
