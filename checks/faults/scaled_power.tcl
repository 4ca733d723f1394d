# Sign-off power of every instance times FAULT_FACTOR
set factor $::env(FAULT_FACTOR)
if {![string is double -strict $factor] || $factor <= 1} {
  error "FAULT_FACTOR must be a number over 1, not '$factor'"
}
set input [open $::env(SIGNOFF_POWER)]
set output [open $::env(FAULT_POWER) w]
puts $output [gets $input]

while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  set watts [lrange $fields 2 end]
  if {[llength $watts] != 4} {
    error "unparsed line of $::env(SIGNOFF_POWER): $line"
  }
  set scaled {}
  foreach value $watts {
    lappend scaled [expr {$factor * $value}]
  }
  puts $output [join [concat [lrange $fields 0 1] $scaled] "\t"]
}
close $input
close $output
