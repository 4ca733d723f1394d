# Port edges from the interface page, and east pins on their west twins' tracks
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "pin_edges: $message"
  puts "CHECK pin_edges - 0 FAIL"
  exit 1
}

# Edge of every port in the Ports table of the interface page
set file [open $::env(INTERFACE_DOC)]
set text [read $file]
close $file
set lines [split $text "\n"]
set start [lsearch -exact $lines Ports]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  fail "no Ports section in $::env(INTERFACE_DOC)"
}
set section {}
for {set i [expr {$start + 2}]} {$i < [llength $lines] - 1} {incr i} {
  if {[regexp {^[-~=]+$} [lindex $lines $i+1]]} {
    break
  }
  append section "\n[lindex $lines $i]"
}
set rows [lrange [regexp -all -inline {\n   \* - [^\n]*\n     - [^\n]*\n     - [^\n]*} $section] 1 end]
set edges {}
foreach row $rows {
  lassign [split [string trim $row] "\n"] names direction edge
  set edge [string trim [string range [string trim $edge] 1 end]]
  if {$edge ni {west east north south}} {
    fail "unparsed edge '$edge' in row: $names"
  }
  foreach {-> name} [regexp -all -inline {``([A-Za-z0-9_*]+)(?:\[[0-9:]+\])?``} $names] {
    dict set edges $name $edge
  }
}
if {[dict size $edges] < 20} {
  fail "only [dict size $edges] port names read from the Ports table"
}

proc spec_edge {port} {
  if {[dict exists $::edges $port]} {
    return [dict get $::edges $port]
  }
  dict for {pattern edge} $::edges {
    if {[string first * $pattern] >= 0 && [string match $pattern $port]} {
      return $edge
    }
  }
  return ""
}

# Edge, layer and centre of every port shape in the layout
proc track_offset {value grid} {
  set positions [$grid getGridY]
  set index [lsearch -sorted -integer -bisect $positions $value]
  set best [expr {1 << 30}]
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $positions]} {
      set best [expr {min($best, abs([lindex $positions $i] - $value))}]
    }
  }
  return $best
}

set misplaced 0
set ports 0
set places {}
set matched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set want [spec_edge $base]
  incr ports
  if {$want eq ""} {
    puts "pin_edges: port $name is not in the Ports table"
    incr misplaced
    continue
  }
  dict set matched $base 1
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      set layer [[$box getTechLayer] getName]
      set centre [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      lappend found [list $side $layer $centre]
    }
  }
  if {[llength $found] == 0} {
    puts "pin_edges: port $name has no pin shape"
    incr misplaced
    continue
  }
  foreach place $found {
    if {[lindex $place 0] ne $want} {
      puts "pin_edges: port $name is on the [lindex $place 0] edge, not $want"
      incr misplaced
      break
    }
  }
  dict set places $name [lindex $found 0]
}
dict for {name edge} $edges {
  if {![dict exists $matched $name] && ![string match *\\* $name]} {
    puts "pin_edges: port $name of the Ports table is not in the layout"
    incr misplaced
  }
}

# Twins: east_X sits on the track and layer of X, whichever way each points
set twins 0
set off_track 0
dict for {name place} $places {
  lassign $place side layer centre
  if {$side eq "east" && [string match east_* $name]} {
    set twin [string range $name 5 end]
  } elseif {$side eq "west" && [dict exists $places east_$name]} {
    continue
  } elseif {$side eq "west"} {
    puts "pin_edges: west port $name has no east twin"
    incr off_track
    continue
  } else {
    continue
  }
  if {![dict exists $places $twin]} {
    puts "pin_edges: east port $name has no west twin"
    incr off_track
    continue
  }
  lassign [dict get $places $twin] twin_side twin_layer twin_centre
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "no $layer tracks in the layout"
  }
  set off [track_offset $centre $grid]
  if {$twin_side ne "west" || $twin_layer ne $layer || $twin_centre != $centre || $off != 0} {
    puts [format "pin_edges: %s at %.3f um on %s, twin %s at %.3f um on %s (%s), %.3f um off a track" $name \
      [expr {double($centre) / $dbu}] $layer $twin [expr {double($twin_centre) / $dbu}] $twin_layer $twin_side \
      [expr {double($off) / $dbu}]]
    incr off_track
    continue
  }
  incr twins
}

puts "pin_edges: [expr {$ports - $misplaced}] of $ports ports on their edges, $twins east pins on their west twins' tracks"
if {$twins == 0} {
  fail "no east and west twins found"
}
puts "CHECK pin_edges $misplaced 0 [expr {$misplaced ? "FAIL" : "PASS"}]"
puts "CHECK east_tracks $off_track 0 [expr {$off_track ? "FAIL" : "PASS"}]"
exit [expr {$misplaced || $off_track}]
