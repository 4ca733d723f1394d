# Copy of a late view whose clock-to-output arc at FAULT_PIN rises FAULT_SHIFT ps later
set view $::env(FAULT_VIEW)
set target $::env(FAULT_PIN)
set shift $::env(FAULT_SHIFT)
set source [open $view]
set lines [split [read $source] "\n"]
close $source

set pin ""
set type ""
set table ""
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] &&
            $pin eq $target && $type eq "rising_edge" && $table eq "cell_rise"} {
    set line "$head[join [lmap number [split $numbers ,] {format %.5f [expr {$number + $shift}]}] ,]$tail"
    incr moved
  }
  lappend result $line
}
if {$moved != 1} {
  error "$view has $moved rising clock-to-output tables at $target, not one"
}

set sink [open $view w]
puts -nonewline $sink [join $result "\n"]
close $sink
puts "moved_arc: cell_rise of $target in $view [format %.0f $shift] ps later"
