# Chain 3 with its tenth flip-flop taking SI from the eighth, so the chain is one shorter
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set file [open $::env(SCAN_CHAINS)]
set chain -1
set names {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {$chain == 3 && [regexp {^  (\S+)$} $line -> name]} {
    lappend names $name
  }
}
close $file

set eighth [$block findInst [lindex $names 7]]
set tenth [$block findInst [lindex $names 9]]
if {$eighth eq "NULL" || $tenth eq "NULL"} {
  error "chain 3 of $::env(SCAN_CHAINS) is not in $::env(CHECK_DB)"
}
set link [$tenth findITerm SI]
$link disconnect
$link connect [[$eighth findITerm QN] getNet]
write_db $::env(FAULT_DB)
