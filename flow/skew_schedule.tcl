# The skew schedule: groups of clock sinks that the tree clocks ahead of (or behind) the rest
# of their clock, read from the table that skew_schedule_file names (flow/settings.tcl, or a
# grade's settings). Each row names a group, its clock, its members, the planned offset from the
# mean latency of that clock's other registers, and the reason. Members are "macro:PATTERN" (macros by master) or "port:PATTERNS" (the scan flops
# whose paths end at these output ports).

if {![info exists skew_schedule_file]} {
  set skew_schedule_file flow/skew_schedule.csv
}

# A release may hand off the offsets that its tree built as its plan while the stages keep
# building to an earlier table of the same groups, which skew_targets_file then names.

# Splits one line of the table; fields may be quoted and hold commas.
proc split_csv_line {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $line $i]
    if {$quoted} {
      if {$char eq "\""} {
        if {[string index $line [expr {$i + 1}]] eq "\""} {
          append field "\""
          incr i
        } else {
          set quoted 0
        }
      } else {
        append field $char
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    error "skew schedule: unclosed quote in: $line"
  }
  lappend fields $field
  return $fields
}

# Rows as dicts with the keys of the header line.
proc read_skew_schedule {{file ""}} {
  if {$file eq ""} {
    set file $::skew_schedule_file
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set header [split_csv_line [lindex $lines 0]]
  if {$header ne {group clock members offset_ps reason}} {
    error "skew schedule: unexpected header: $header"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split_csv_line $line]
    if {[llength $fields] != 5} {
      error "skew schedule: a row needs 5 fields: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    if {![string is double -strict [dict get $row offset_ps]]} {
      error "skew schedule: offset is not a number: $line"
    }
    lappend rows $row
  }
  return $rows
}

# The offsets that placement, repair and the tree builder aim at
proc read_skew_targets {} {
  if {![info exists ::skew_targets_file]} {
    return [read_skew_schedule]
  }
  set targets [read_skew_schedule $::skew_targets_file]
  set groups [lmap row [read_skew_schedule] {list [dict get $row group] [dict get $row clock] [dict get $row members]}]
  if {[lmap row $targets {list [dict get $row group] [dict get $row clock] [dict get $row members]}] ne $groups} {
    error "skew schedule: $::skew_targets_file and $::skew_schedule_file differ in their groups"
  }
  return $targets
}

# The scan flops whose paths end at these output ports.
proc port_registers {patterns} {
  set found {}
  foreach cell [get_fanin -to [get_ports $patterns] -startpoints_only -only_cells -flat] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set found [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $found
}

# A lockup latch holds the last bit of a chain segment for half a cycle of the segment's own
# clock, so it belongs to the group of the register that drives it.
proc lockup_latches_after {registers} {
  set latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    foreach cell [get_fanin -to [sta_pin [$inst findITerm D]] -startpoints_only -only_cells -flat] {
      if {[dict exists $registers [[sta::sta_to_db_inst $cell] getName]]} {
        lappend latches [$inst getName]
        break
      }
    }
  }
  return $latches
}

# Instance names of a row's members; a row that matches nothing is an error.
proc schedule_members {row} {
  set members [dict get $row members]
  set names {}
  if {[regexp {^macro:(.*)$} $members -> pattern]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  } elseif {[regexp {^port:(.*)$} $members -> patterns]} {
    set registers [port_registers $patterns]
    set names [dict keys $registers]
    lappend names {*}[lockup_latches_after $registers]
  } elseif {[regexp {^cell:(.*)$} $members -> patterns]} {
    foreach inst [[ord::get_db_block] getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend names [$inst getName]
          break
        }
      }
    }
  } else {
    error "skew schedule: members must be macro:PATTERN, port:PATTERNS or cell:PATTERNS, not $members"
  }
  if {![llength $names]} {
    error "skew schedule: group [dict get $row group] matches nothing"
  }
  return $names
}

# The clock inputs of an instance: CLK on the standard cells, clk on the SRAMs, wclk and rclk
# on the register files.
proc clock_iterms {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] in {clk wclk rclk}} {
      lappend iterms $iterm
    }
  }
  if {![llength $iterms]} {
    error "skew schedule: $inst_name has no clock pin"
  }
  return $iterms
}

# Names of the registers in every register group of the schedule.
proc schedule_offset_registers {} {
  set names {}
  foreach row [read_skew_targets] {
    if {[string match port:* [dict get $row members]]} {
      foreach name [schedule_members $row] {
        dict set names $name 1
      }
    }
  }
  return $names
}

# The timing pin of an iterm.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\\[ \] \\\]} $name]]
}

# Planned offsets as ideal clock latency at the members' clock pins, so that placement and repair
# before the tree time the paths into and out of each group as the tree will clock them.
proc apply_planned_latency {} {
  foreach row [read_skew_targets] {
    set pins {}
    foreach name [schedule_members $row] {
      foreach iterm [clock_iterms $name] {
        lappend pins [sta_pin $iterm]
      }
    }
    set_clock_latency -clock [get_clocks [dict get $row clock]] [dict get $row offset_ps] $pins
    puts "skew schedule: [dict get $row group] at [dict get $row offset_ps] ps of ideal latency on [llength $pins] clock pins"
  }
}
