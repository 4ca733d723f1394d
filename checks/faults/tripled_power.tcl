# Sign-off power of every instance tripled
set input [open $::env(SIGNOFF_POWER)]
set output [open $::env(FAULT_POWER) w]
puts $output [gets $input]

while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  set watts [lrange $fields 2 end]
  if {[llength $watts] != 4} {
    error "unparsed line of $::env(SIGNOFF_POWER): $line"
  }
  set tripled {}
  foreach value $watts {
    lappend tripled [expr {3.0 * $value}]
  }
  puts $output [join [concat [lrange $fields 0 1] $tripled] "\t"]
}
close $input
close $output
