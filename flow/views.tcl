# Abstract LEF of the routed block
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set lef $::env(VIEW_OUTPUT)
set abstract $lef.abstract
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set lines [split [read $source] "\n"]
close $source
file delete $abstract

# Supply straps
# write_abstract_lef gives VDD and VSS only their M9 pin shapes and obstructs M8 and M9 over the
# whole block. The top's grid joins the block on both layers, so every M8 and M9 strap becomes a
# pin shape and those layers carry no obstruction. The implant layers are dropped from the
# obstructions as well, since no router reads them.
set scale [$block getDbUnitsPerMicron]
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no $name net"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $name $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
          [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $straps $name] || [lsearch -exact [dict get $straps $name] $layer] < 0} {
      error "$name has no strap on $layer"
    }
  }
}

proc supply_pin {name use shapes} {
  set pin [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    lappend pin "      LAYER $layer ;"
    foreach {shape_layer rectangle} $shapes {
      if {$shape_layer eq $layer} {
        lappend pin $rectangle
      }
    }
  }
  lappend pin "    END" "  END $name"
  return $pin
}

# Rewritten abstract: the supply pins replaced, the obstructions kept on the routing layers below M8
set result {}
set skip ""
set section ""
set kept_layer 0
set pins 0
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq "  END $skip"} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip $name
    lappend result {*}[supply_pin $name [expr {$name eq "VDD" ? "POWER" : "GROUND"}] [dict get $straps $name]]
    incr pins
    continue
  }
  if {$line eq "  OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $line eq "  END"} {
    set section ""
  } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set kept_layer [regexp {^M[1-7]$} $layer]
    if {!$kept_layer} {
      continue
    }
  } elseif {$section eq "obstruction" && !$kept_layer} {
    continue
  }
  lappend result $line
}
if {$pins != 2} {
  error "$abstract has $pins of the VDD and VSS pins"
}
set sink [open $lef w]
puts -nonewline $sink [join $result "\n"]
close $sink
foreach name {VDD VSS} {
  set counts {}
  foreach layer {M8 M9} {
    lappend counts "[llength [lsearch -all -exact [dict get $straps $name] $layer]] on $layer"
  }
  puts "views: $name straps as pin shapes, [join $counts {, }]"
}
puts "views: wrote $lef"
