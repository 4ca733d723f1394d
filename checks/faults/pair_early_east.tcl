# Early view whose east data outputs leave PAIR_SHIFT ps sooner, so hold across the pair fails
set view [file join $::env(PAIR_VIEWS) smvd_$::env(CHECK_CORNER)_early.lib]
set shift $::env(PAIR_SHIFT)
set source [open $view]
set lines [split [read $source] "\n"]
close $source

set pin ""
set type ""
set table ""
set moved {}
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] &&
            [regexp {^east_(win|org|dsc)_(valid|inst|last|bank|addr|data)} $pin] &&
            $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
    set line "$head[join [lmap number [split $numbers ,] {format %.5f [expr {$number - $shift}]}] ,]$tail"
    dict set moved $pin 1
  }
  lappend result $line
}
if {[dict size $moved] == 0} {
  error "$view has no clocked east data output"
}

set sink [open $view w]
puts -nonewline $sink [join $result "\n"]
close $sink
puts "pair_early_east: [dict size $moved] east data outputs of $view [format %.0f $shift] ps sooner"
