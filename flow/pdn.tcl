# Power grid: M1 and M2 rails, M5 and M6 stripes, M7 straps, M8 and M9 straps on the chip grid
source flow/load.tcl
load_checkpoint $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# The M8 and M9 straps repeat at the chip grid pitch, one VDD and one VSS strap half a pitch apart
# in each. The die width is a whole number of pitches, so the straps of abutted copies line up.
# The M9 straps are the block's supply pins.
set pitch $::env(CHIP_GRID_PITCH)
set strap $::env(M89_STRAP_WIDTH)
set half [expr {$pitch / 2}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# VDD and VSS stripes alternate evenly. The rails meet an M5 stripe of their net every 2.7 um,
# and the M5 stripes meet an M6 stripe every 2.7 um, so that few cells draw through a long rail
# or a single via stack.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 1.19 -pitch 2.7 -offset 0.513

# The supply enters only at the north and south ends of the M9 straps, so the vertical M7 straps
# share the current from the edges to the middle of the macro with M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$half - 0.544}] \
  -pitch $::env(M7_STRAP_PITCH) -offset [expr {2.7 - 0.272}]
add_pdn_stripe -grid core -layer M8 -width $strap -spacing [expr {$half - $strap}] -pitch $pitch \
  -offset [expr {2.7 - $strap / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$half - $strap}] -pitch $pitch \
  -offset [expr {2.7 - $strap / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias apart as the kit's deck requires (V6 spacing, and M8 to M9)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars across the macro; M5 stripes over each SRAM join them to the M6
# stripes of the core grid.
# The core grid's M5 stripes stop at this halo. The rows stop at the macro halo, so that the top
# rail of the last row below an SRAM lies on the halo's edge, where a stripe ending there has no
# room for its via stack down to the rail. The grid's halo is one row less than the macro halo to
# the south and north, so that the stripes reach a row past that rail.
set row_height 0.27
set grid_halo_y [expr {$::env(MACRO_HALO) - $row_height}]
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo "$::env(MACRO_HALO) $grid_halo_y $::env(MACRO_HALO) $grid_halo_y"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Straps at the rail ends
# The rows, and so the M1 and M2 rails, end at the SRAM halos and at the core edge, where the
# stripe pattern leaves a rail end up to 2.8 um from the nearest stripe of its net. A cell there
# draws through the whole length to one side, four times the resistance of a cell halfway between
# two stripes (1.35 um to each). Where a rail end is more than RAIL_END_REACH from a stripe of its
# net, one more M5 stripe of that net goes as near the end as the other stripes allow, and the
# grid is built again with it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach $::env(RAIL_END_REACH)
set strap_width 0.216
set clearance 0.2
proc rail_end_straps {} {
  global dbu reach strap_width clearance
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  # Stripes of the core grid on M5, by net
  set stripes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
            abs(([$box xMax] - [$box xMin]) / double($dbu) - $strap_width) < 0.001} {
          lappend stripes [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  # Row ends: west ends have their rail to the east, east ends to the west
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend ends [list [expr {[$box xMin] / double($dbu)}] 1] $y
    dict lappend ends [list [expr {[$box xMax] / double($dbu)}] -1] $y
  }
  set added {}
  dict for {end ys} $ends {
    lassign $end x direction
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach net {VDD VSS} {
      # Distance along the rail to the nearest stripe of the net that crosses the row, at the
      # row where it is furthest
      set candidates {}
      foreach stripe [concat $stripes $added] {
        lassign $stripe stripe_net centre bottom top
        if {$stripe_net eq $net && $top >= $low && $bottom <= $high && ($centre - $x) * $direction >= 0} {
          lappend candidates [list [expr {($centre - $x) * $direction}] $bottom $top]
        }
      }
      set candidates [lsort -real -index 0 $candidates]
      # A stripe ends at the last rail of its net, on the edge of a row
      set half_row 0.136
      set distance 0
      foreach y $ys {
        set nearest 1e9
        foreach candidate $candidates {
          lassign $candidate reach_x bottom top
          if {$bottom <= $y + $half_row && $y - $half_row <= $top} {
            set nearest $reach_x
            break
          }
        }
        set distance [expr {max($distance, $nearest)}]
      }
      if {$distance <= $reach} {
        continue
      }
      # Nearest place from the end, in steps of the 0.048 um track pitch of M5, that keeps the
      # clearance to every stripe and strap and is at least 0.3 um nearer than the stripe
      for {set step 0} {$step < 60} {incr step} {
        set centre [expr {$x + $direction * (0.25 + 0.048 * $step)}]
        if {($centre - $x) * $direction > $distance - 0.3} {
          break
        }
        set free 1
        foreach stripe [concat $stripes $added] {
          if {abs([lindex $stripe 1] - $centre) < $strap_width + $clearance} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend added [list $net $centre [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
          puts [format "pdn: rail end at x = %.3f um, rows %.2f to %.2f um: %s stripe %.3f um away, strap at %.3f um" \
            $x $low $high $net $distance $centre]
          break
        }
      }
    }
  }
  return $added
}
set straps [rail_end_straps]
if {[llength $straps] > 0} {
  pdngen -ripup
  set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
  foreach added $straps {
    lassign $added net centre
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch 2.7 -number_of_straps 1 -nets $net \
      -offset [format %.3f [expr {$centre - $core_x}]]
  }
  pdngen
  # Every strap is where it was asked for
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend found [list $net [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]]
        }
      }
    }
  }
  foreach added $straps {
    lassign $added net centre
    if {[list $net [expr {round($centre * $dbu)}]] ni $found} {
      error "pdn: no $net strap at x = $centre um"
    }
  }
}
puts "pdn: [llength $straps] straps at the rail ends"

# Cells are not placed yet, so only the grid and the SRAMs are checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies

# Feed points for the drop analysis: both ends of every M9 strap, at the north and south edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources [open $out/power_sources.toml w]
puts $sources "# Generated by flow/pdn.tcl (make power-sources); do not edit"
puts $sources "# Each rail is fed at both ends of its M9 straps on the macro edge, with no bump over the macro"
puts $sources "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set inset [expr {$strap / 2}]
      lappend points [list $x [expr {double([$box yMin]) / $dbu + $inset}]] [list $x [expr {double([$box yMax]) / $dbu - $inset}]]
    }
  }
  set lines {}
  foreach point [lsort -real -index 0 $points] {
    lappend lines [format {  ["M9", %.3f, %.3f],} {*}$point]
  }
  puts $sources "sources.$name = \[\n[join $lines \n]\n\]"
}
close $sources

write_db $out/pdn.odb
