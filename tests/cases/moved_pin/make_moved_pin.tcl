# A layout with one east pin moved a track off its west twin, for the pin checks
read_db $::env(MOVE_INPUT)

set bterm [[ord::get_db_block] findBTerm "east_win_data\[5\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitch]
set moved [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved

if {[string match *.def $::env(MOVE_OUTPUT)]} {
  write_def $::env(MOVE_OUTPUT)
} else {
  write_db $::env(MOVE_OUTPUT)
}
