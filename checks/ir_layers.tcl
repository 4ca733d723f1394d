# Static IR drop by layer group against the design budget
set thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set_thread_count $thread_count
set out $::env(CHECK_OUT)
file mkdir $out

proc fail {message} {
  puts "ir_layers: $message"
  puts "CHECK ir_total - 2.00 FAIL"
  exit 1
}

# Budget in percent of the supply: M9 to M7, M6 to M4, rails, SRAM pins (the first two groups
# together) and total
set budget {upper 1.00 middle 0.75 rails 0.25 sram 1.75 total 2.00}
set supply 0.7

# A fault run may tighten the M9 to M7 budget, never loosen it
if {[info exists ::env(IR_UPPER_LIMIT)]} {
  dict set budget upper [expr {min([dict get $budget upper], $::env(IR_UPPER_LIMIT))}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Supply of both nets, which the solver cannot take from a Liberty in the sign-off case
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# SRAMs draw the power that the specification assumes on top of their own
set macro_power {fakeram_256x128 0.006 fakeram7_64x256 0.004}
set sram_power {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    dict set sram_power [$inst getName] [dict get $macro_power $master]
  }
}
set sram_names [dict keys $sram_power]
if {[llength $sram_names] != 5} {
  fail "found [llength $sram_names] SRAMs, not 5"
}

# Cell power from the sign-off power run, else vectorless
# Once a Liberty is read, the solver adds the timer's power of every instance to the power set
# here. So the sign-off power is applied with no Liberty read, and the vectorless estimate sets
# only the SRAMs' added power.
if {[file readable $::env(SIGNOFF_POWER)]} {
  set file [open $::env(SIGNOFF_POWER)]
  if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(SIGNOFF_POWER)"
  }
  set powered {}
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    # The database keeps the brackets of register names escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string is double -strict $total]} {
      fail "unparsed line of $::env(SIGNOFF_POWER): $line"
    }
    set name [$inst getName]
    if {[dict exists $sram_power $name]} {
      set total [expr {$total + [dict get $sram_power $name]}]
    }
    set_pdnsim_inst_power -inst $name -power $total
    dict set powered $name $total
  }
  close $file
  set missing [expr {[llength [$block getInsts]] - [dict size $powered]}]
  if {$missing != 0} {
    fail "$missing instances of $::env(CHECK_DB) have no power in $::env(SIGNOFF_POWER)"
  }
  set watts [tcl::mathop::+ {*}[dict values $powered]]
  puts [format "ir_layers: %.2f mW on %d instances from %s, SRAM additions included" \
    [expr {1e3 * $watts}] [dict size $powered] $::env(SIGNOFF_POWER)]
} else {
  foreach library [concat $::env(TT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_sdc $::env(CHECK_SDC)

  # Parasitics for the switching power
  set routed 1
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      set routed 0
      break
    }
  }
  set_propagated_clock [all_clocks]
  if {$routed} {
    # The extraction reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir $::env(CHECK_OUT)
    set spef [file join $::env(CHECK_OUT) parasitics_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "ir_layers: estimate, the layout is not routed and wire loads come from placement"
  }

  dict for {name added} $sram_power {
    set_pdnsim_inst_power -inst $name -power $added
  }
  puts "ir_layers: estimate, no sign-off power run, so cell power is vectorless at TT with the timer's default activity"
}

# Feed points of the sign-off configuration, each on an M9 strap of its net
if {[catch {exec python3 checks/feed_points.py $::env(SIGNOFF_CONFIG)} listing]} {
  fail $listing
}
set dbu [$block getDbUnitsPerMicron]
set sources {VDD {} VSS {}}
foreach line [split $listing "\n"] {
  if {![regexp {^(\w+) (\w+) ([-\d.]+) ([-\d.]+)$} $line -> net layer x y] || $layer ne "M9" || ![dict exists $sources $net]} {
    fail "feed point '$line' is not on the M9 straps of VDD or VSS"
  }
  set on_strap 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
          [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        set on_strap 1
      }
    }
  }
  if {!$on_strap} {
    fail "feed point '$line' lies on no $layer wire of $net in $::env(CHECK_DB)"
  }
  dict lappend sources $net [list $x $y]
}

# Layer groups
# Each group's drop is found with the other groups ideal, so that the grid above a group feeds it
# evenly and the grid below it draws its current without loss. A group is made ideal by giving
# its layers and the vias up to them a micro-ohm per square or cut; the rest keep the per-square
# and per-cut resistances of the kit's technology in the database. Each via counts with the layer
# on its top.
set groups {
  upper {M7 M8 M9 V6 V7 V8}
  middle {M4 M5 M6 V3 V4 V5}
  rails {M1 M2 M3 V1 V2}
}
set tech [ord::get_db_tech]
foreach layer [concat {*}[dict values $groups]] {
  set kit_resistance($layer) [[$tech findLayer $layer] getResistance]
  if {$kit_resistance($layer) <= 0} {
    fail "layer $layer has no resistance in the database"
  }
}

proc set_resistances {real} {
  global groups kit_resistance tech
  dict for {group layers} $groups {
    foreach layer $layers {
      [$tech findLayer $layer] setResistance [expr {$group in $real ? $kit_resistance($layer) : 1e-6}]
    }
  }
}

proc worst_drops {net file} {
  global supply sram_names
  set channel [open $file]
  if {[gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $file"
  }
  set cells 0.0
  set srams 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      fail "unparsed line of $file: $line"
    }
    set drop [expr {100.0 * ($net eq "VDD" ? $supply - $voltage : $voltage) / $supply}]
    if {$inst in $sram_names} {
      set srams [expr {max($srams, $drop)}]
    } else {
      set cells [expr {max($cells, $drop)}]
    }
    incr count
  }
  close $channel
  if {$count < 1000} {
    fail "only $count nodes in $file"
  }
  return [list $cells $srams]
}

set failures 0
foreach net {VDD VSS} {
  if {[llength [dict get $sources $net]] == 0} {
    fail "no feed points of $net in $::env(SIGNOFF_CONFIG)"
  }
  set vsrc $out/$net.vsrc
  set channel [open $vsrc w]
  foreach point [dict get $sources $net] {
    puts $channel "[lindex $point 0], [lindex $point 1], 0.1, [expr {$net eq "VDD" ? $supply : 0}]"
  }
  close $channel

  set drops {}
  foreach {step real} {
    all {upper middle rails}
    upper {upper}
    middle {middle}
    rails {rails}
  } {
    set_resistances $real
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/$net.$step.csv
    dict set drops $step [worst_drops $net $out/$net.$step.csv]
  }
  lassign [dict get $drops all] total sram
  set figures [dict create upper [lindex [dict get $drops upper] 0] middle [lindex [dict get $drops middle] 0] \
    rails [lindex [dict get $drops rails] 0] sram $sram total $total]
  puts [format "ir_layers: %s worst drop %.3f%% of %.2f V at the cells and %.3f%% at the SRAM pins" $net $total $supply $sram]
  foreach group {upper middle rails sram total} {
    set value [dict get $figures $group]
    set limit [dict get $budget $group]
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "CHECK ir_%s_%s %.3f %.3f %s" $group $net $value $limit $verdict]
    incr failures [expr {$verdict ne "PASS"}]
  }
}
exit [expr {$failures > 0}]
