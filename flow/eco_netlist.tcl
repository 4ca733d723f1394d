# Netlist comparison for the functional ECO
# Reads two synthesized netlists as Yosys writes them, gives every net a structural signature
# that ends at registers, clock gates, SRAMs and ports, and lists the endpoints whose fan-in
# differs. The ECO copies the new netlist's cones of those endpoints into the routed database.

# Sequential cells and macros end a cone
proc boundary_master {name} {
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} {
    return 1
  }
  # Yosys's own gates, in the netlist before technology mapping
  if {[string match {$_*} $name]} {
    if {[regexp {^\$_(DFF|SDFF|DLATCH|SR|ALDFF)} $name]} {
      error "unmapped register cell $name"
    }
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the database"
  }
  return [$master isBlock]
}

proc master_outputs {name} {
  global master_output_cache
  if {[string match {$_*} $name]} {
    return Y
  }
  if {![info exists master_output_cache($name)]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name in the database"
    }
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    set master_output_cache($name) $outputs
  }
  return $master_output_cache($name)
}

# A name as the netlist writes it, without the escape
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Bits of an expression as the netlist writes it, the highest first: a name, a bit or part of a
# vector, a constant, or a list of these in braces
proc expand_bits {text widths} {
  set text [string trim $text]
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    set bits {}
    foreach item [split_items $inner] {
      lappend bits {*}[expand_bits $item $widths]
    }
    return $bits
  }
  if {[regexp {^(\d+)'([bh])([0-9a-fA-F]+)$} $text -> size base digits]} {
    set value [expr {$base eq "h" ? "0x$digits" : "0b$digits"}]
    set bits {}
    for {set bit [expr {$size - 1}]} {$bit >= 0} {incr bit -1} {
      lappend bits "1'h[expr {($value >> $bit) & 1}]"
    }
    return $bits
  }
  set name [plain_name $text]
  if {[string index $text 0] ne "\\" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set bits {}
    for {set bit $high} {$bit != $low - ($high >= $low ? 1 : -1)} {incr bit [expr {$high >= $low ? -1 : 1}]} {
      lappend bits "$base\[$bit\]"
    }
    return $bits
  }
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    return [expand_bits "$name\[$high:$low\]" $widths]
  }
  return [list $name]
}

# Items of a list in braces; an escaped name ends at a space and may hold a comma
proc split_items {text} {
  set items {}
  set text [string trim $text]
  while {$text ne ""} {
    if {[string index $text 0] eq "\\"} {
      set end [string first " " $text]
      if {$end < 0} {
        set end [string length $text]
      }
      lappend items [string range $text 0 $end]
      set text [string trimleft [string range $text $end end]]
      set text [string trimleft [string trimleft $text ,]]
    } else {
      set end [string first , $text]
      if {$end < 0} {
        lappend items $text
        break
      }
      lappend items [string trim [string range $text 0 [expr {$end - 1}]]]
      set text [string trimleft [string range $text [expr {$end + 1}] end]]
    }
  }
  return $items
}

# Cells, their connections, the assignments and the ports of a flat netlist. Every line must be
# one of the forms below, and anything else stops the ECO.
proc read_netlist {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set cells {}
  set assigns {}
  set widths {}
  set inputs {}
  set outputs {}
  set cell ""
  set header 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^module\M} $line]} {
      set header 1
    }
    if {$header} {
      set header [expr {![regexp {\);\s*$} $line]}]
      continue
    }
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\(\{(.*)\}\),?$} $line -> pin bits]} {
        # A bus pin: the first bit of the list is the highest
        set bits [expand_bits "{$bits}" $widths]
        set bit [llength $bits]
        foreach net $bits {
          incr bit -1
          dict set cells $cell conns "$pin\[$bit\]" $net
        }
        continue
      }
      if {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
        set net [plain_name $net]
        if {$net ne ""} {
          dict set cells $cell conns $pin $net
        }
        continue
      }
      if {[regexp {^\s*\);$} $line]} {
        set cell ""
        continue
      }
      error "$path:$number: unparsed line in cell $cell: $line"
    }
    if {[regexp {^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s+\($} $line -> master name]} {
      set cell [plain_name $name]
      dict set cells $cell master [plain_name $master]
      dict set cells $cell conns {}
      continue
    }
    if {[regexp {^\s*assign\s+(.*\S)\s*=\s*(.*\S)\s*;$} $line -> left right]} {
      set left_bits [expand_bits $left $widths]
      set right_bits [expand_bits $right $widths]
      if {[llength $left_bits] != [llength $right_bits]} {
        error "$path:$number: assignment of [llength $right_bits] bits to [llength $left_bits]"
      }
      foreach to $left_bits from $right_bits {
        dict set assigns $to $from
      }
      continue
    }
    if {[regexp {^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |\w+)\s*;$} $line -> direction range high low name]} {
      set name [plain_name $name]
      if {$range ne ""} {
        dict set widths $name [list $high $low]
      }
      if {$direction eq "wire"} {
        continue
      }
      set bits [expand_bits $name $widths]
      if {$direction eq "input"} {
        lappend inputs {*}$bits
      } else {
        lappend outputs {*}$bits
      }
      continue
    }
    if {[regexp {^endmodule\M} $line] || [regexp {^\s*(/\*.*\*/)?\s*$} $line]} {
      continue
    }
    error "$path:$number: unparsed line: $line"
  }
  set drivers {}
  foreach port $inputs {
    dict set drivers $port [list port $port]
  }
  dict for {name cell} $cells {
    set outputs_of [master_outputs [dict get $cell master]]
    dict for {pin net} [dict get $cell conns] {
      if {$pin in $outputs_of} {
        if {[dict exists $drivers $net]} {
          error "$path: net $net has two drivers"
        }
        dict set drivers $net [list cell $name $pin]
      }
    }
  }
  return [dict create cells $cells assigns $assigns inputs $inputs outputs $outputs drivers $drivers]
}

# The net that really drives a name, through the assignments
proc source_net {netlist net} {
  set seen 0
  while {[dict exists $netlist assigns $net]} {
    set net [dict get $netlist assigns $net]
    if {[incr seen] > 100} {
      error "assignment loop at $net"
    }
  }
  return $net
}

# Structural signature of a net, interned to a number shared by both netlists
proc signature {tag netlist net} {
  global signature_of signature_table
  set net [source_net $netlist $net]
  if {[info exists signature_of($tag,$net)]} {
    return $signature_of($tag,$net)
  }
  if {[regexp {^\d+'[bh][01]$} $net]} {
    set key "constant $net"
  } elseif {![dict exists $netlist drivers $net]} {
    set key "undriven $net"
  } else {
    set driver [dict get $netlist drivers $net]
    if {[lindex $driver 0] eq "port"} {
      set key "port [lindex $driver 1]"
    } else {
      lassign $driver kind cell pin
      set master [dict get $netlist cells $cell master]
      if {[boundary_master $master]} {
        set key "register $cell $pin"
      } else {
        set fanin {}
        set outputs [master_outputs $master]
        foreach {input input_net} [lsort -stride 2 -index 0 [dict get $netlist cells $cell conns]] {
          if {$input ni $outputs} {
            lappend fanin $input [signature $tag $netlist $input_net]
          }
        }
        set key "$master $pin $fanin"
      }
    }
  }
  if {![info exists signature_table($key)]} {
    set signature_table($key) [array size signature_table]
  }
  set signature_of($tag,$net) $signature_table($key)
  return $signature_table($key)
}

# Endpoints: every input pin of a register, clock gate or SRAM, and every output port
proc endpoint_signatures {tag netlist} {
  set result {}
  dict for {name cell} [dict get $netlist cells] {
    set master [dict get $cell master]
    if {![boundary_master $master]} {
      continue
    }
    set outputs [master_outputs $master]
    dict for {pin net} [dict get $cell conns] {
      if {$pin ni $outputs} {
        dict set result "$name $pin" [signature $tag $netlist $net]
      }
    }
  }
  foreach port [dict get $netlist outputs] {
    dict set result "port $port" [signature $tag $netlist $port]
  }
  return $result
}

# Combinational cells behind a list of nets, up to the boundary and the nets of "stop"
proc cone_cells {netlist nets {stop {}}} {
  set cone {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set net [source_net $netlist $net]
    if {![dict exists $netlist drivers $net] || [dict exists $stop $net]} {
      continue
    }
    set driver [dict get $netlist drivers $net]
    if {[lindex $driver 0] ne "cell"} {
      continue
    }
    set cell [lindex $driver 1]
    if {[dict exists $cone $cell]} {
      continue
    }
    set master [dict get $netlist cells $cell master]
    if {[boundary_master $master]} {
      continue
    }
    dict set cone $cell 1
    set outputs [master_outputs $master]
    dict for {pin input_net} [dict get $netlist cells $cell conns] {
      if {$pin ni $outputs} {
        lappend nets $input_net
      }
    }
  }
  return [dict keys $cone]
}
