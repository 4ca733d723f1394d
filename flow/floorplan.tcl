# Floorplan: outline, SRAMs, edge pins and taps
source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_corners
read_verilog $out/synth.v
link_design smvd
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Strap feedthrough
# Synthesis shares the inverter of east_chain_pos with the logic that reads the inverted strap, so
# the port path picked up that logic's load and missed its 300 ps bound. The logic gets an inverter
# of its own, and the port path is then a plain feedthrough like the resets.
set strap_net [[$block findBTerm east_chain_pos] getNet]
set strap_inverter [lindex [lmap iterm [$strap_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set strap_loads [lmap iterm [$strap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $strap_loads]} {
  set inner_net [odb::dbNet_create $block chain_pos_inner]
  set inner_inverter [odb::dbInst_create $block [$strap_inverter getMaster] chain_pos_inner_inv]
  [$inner_inverter findITerm A] connect [[$strap_inverter findITerm A] getNet]
  [$inner_inverter findITerm Y] connect $inner_net
  foreach iterm $strap_loads {
    $iterm disconnect
    $iterm connect $inner_net
  }
  puts "strap feedthrough: [llength $strap_loads] loads moved to chain_pos_inner_inv"
}

# Outline
# The die is frozen with the RTL, so it comes from the settings rather than from the synthesized
# area (the plan derives it). The starting utilization is reported against the target below.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)

initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# One tie cell for each tied pin
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]]

# SRAMs
# The plan's region table gives the logic regions between the banks for a 218 um core: west 22,
# list-0 channel 30, centre 55.2, list-1 channel 30 and east 14 um. They are scaled to the actual
# width. The window banks stand centred in height with their pins towards their list's channel,
# and the original buffer sits on the south edge at the west end of the centre, pins facing east.
set site_width 0.054
set row_height 0.27
proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}
set bank_width [snap 16.72 $site_width]
set scale [expr {($width - 2 * $margin - 4 * $bank_width) / 151.2}]
set x_l0_b0 [snap [expr {$margin + 22.0 * $scale}] $site_width]
set x_l0_b1 [snap [expr {$x_l0_b0 + $bank_width + 30.0 * $scale}] $site_width]
set x_centre [expr {$x_l0_b1 + $bank_width}]
set x_l1_b0 [snap [expr {$x_centre + 55.2 * $scale}] $site_width]
set x_l1_b1 [snap [expr {$x_l1_b0 + $bank_width + 30.0 * $scale}] $site_width]
set y_bank [snap [expr {($height - 84.0) / 2}] $row_height]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_win_l([01])_b([01])\.} $name -> list bank]} {
    set x [set x_l${list}_b${bank}]
    set y $y_bank
    set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  } elseif {[string match u_original.* $name]} {
    set x $x_centre
    set y $margin
    set orientation MY
  } else {
    error "no region for SRAM $name ($master)"
  }
  place_macro -macro_name $name -location "$x $y" -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 5} {
  error "expected five SRAMs, found $placed"
}

# A macro must lie inside the core, on the manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Rows are cut around the SRAMs with a halo, and every row gets taps and end caps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Edge pins
# West and east carry the buses, the register port, clocks and resets, alternately on M4 and M6.
# Every east pin takes the track and layer of its west twin, so abutted copies meet pin to pin.
# The clock and reset pins sit at mid-height, the window bus and register port above them, the
# original and descriptor buses below.
proc bus_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit -1
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend pins [lindex $entry 0]
    }
  }
  return $pins
}
set upper [bus_pins {win_valid win_inst win_bank* win_addr* win_data* win_ready cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set middle {clk rst_n cfg_clk cfg_rst_n chain_pos}
set lower [bus_pins {org_valid org_inst org_addr* org_data* org_ready dsc_valid dsc_inst dsc_last dsc_data* dsc_ready}]

set edge_layers $::env(EDGE_PIN_LAYERS)
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M5 0.048 M6 0.064]
proc on_track {layer value} {
  set offset [dict get $::track_offset $layer]
  set pitch [dict get $::track_pitch $layer]
  return [format %.3f [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]]
}
set pin_length 0.2
proc place_edge_pair {name index y} {
  set layer [lindex $::edge_layers [expr {$index % 2}]]
  set y [on_track $layer $y]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location "0 $y" -pin_size "$::pin_length $width" -placed_status -force_to_die_boundary
  place_pin -pin_name east_$name -layer $layer -location "$::width $y" -pin_size "$::pin_length $width" -placed_status \
    -force_to_die_boundary
}

set middle_y [expr {$height / 2}]
set middle_pitch 0.256
set edge_margin 1.0
set index 0
foreach name $middle {
  place_edge_pair $name $index [expr {$middle_y + ($index - 2) * $middle_pitch}]
  incr index
}
set top [expr {$height - $edge_margin}]
set bottom [expr {$middle_y + 3 * $middle_pitch}]
set step [expr {($top - $bottom) / ([llength $upper] - 1)}]
foreach name $upper {
  place_edge_pair $name $index [expr {$top - ($index - 5) * $step}]
  incr index
}
set first $index
set top [expr {$middle_y - 3 * $middle_pitch}]
set bottom $edge_margin
set step [expr {($top - $bottom) / ([llength $lower] - 1)}]
foreach name $lower {
  place_edge_pair $name $index [expr {$top - ($index - $first) * $step}]
  incr index
}

# North and south pins
# The result leaves above the centre, and the scan ports enter on the south edge beside the
# original buffer.
proc place_row_pins {names layer edge left right} {
  set step [expr {($right - $left) / ([llength $names] - 1)}]
  set x $left
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location "[on_track $layer $x] $edge" \
      -pin_size "0.024 $::pin_length" -placed_status -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
place_row_pins [bus_pins {res_valid res_ready res_data*}] $::env(NORTH_PIN_LAYER) $height \
  [expr {$x_centre + 2}] [expr {$x_l1_b0 - 2}]
set original_width 33.25
place_row_pins [bus_pins {scan_en test_mode scan_in* scan_out*}] $::env(SOUTH_PIN_LAYER) 0 \
  [expr {$x_centre + $original_width + $halo + 1}] [expr {$x_l1_b0 - 2}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}

# Starting utilization, macros included
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $out/floorplan.rpt w]
puts $report "die_um [format "%.3f %.3f" $width $height]"
puts $report "cell_and_macro_area_um2 [format %.1f $area]"
puts $report "utilization_pct [format %.2f [expr {100 * $area / $core_area}]]"
puts $report "utilization_target_pct $::env(CORE_UTILIZATION)"
close $report

write_db $out/floorplan.odb
