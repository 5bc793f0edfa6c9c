# Scan chains reordered by clock leaf, after the clock trees
# The chains were stitched by location before the trees existed, so neighbours in a chain often
# hang on different leaf buffers, and each such hop needs hold cells for the skew and the derate
# of the clock paths that they do not share. Within each segment (between lockup latches) the
# flops are regrouped by the leaf net of their clock, and the groups follow each other by
# distance. Segment members, chain lengths and the ends of each segment stay as they were.

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/6_clock_tree.odb
source flow/corner_libraries.tcl
read_sdc $func_sdc
run_hook scan_reorder

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan loads of a net, through buffers and inverters that repair put in: SI pins,
# lockup-latch D pins and scan_out ports.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend loads $iterm
    } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[is_repeater $inst]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Greedy nearest-neighbour order of items {name location}, from a start location.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 1]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lappend order [lindex $items $best 0]
    set here [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Chains and segments
# Each segment is {start_net flops end}: the net on the first flop's scan input, the flops in
# chain order, and the scan load after the last flop (a latch D pin or the scan_out port).
set segments {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]] {
  set net [[$block findBTerm $port] getNet]
  set start $net
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain from $port: [llength $loads] scan loads on [$net getName]"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      # The scan output keeps its port buffer: the buffer's input is the segment's end.
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
          set load [[$iterm getInst] findITerm A]
        }
      }
      lappend segments [list $start $flops $load]
      break
    }
    set inst [$load getInst]
    if {[is_scan_flop $inst]} {
      if {![llength $flops]} {
        set start [$load getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend segments [list $start $flops $load]
      set flops {}
      set net [[$inst findITerm Q] getNet]
      set start ""
    }
  }
}

# Reordering
set moved 0
set hops_before 0
set hops_after 0
foreach segment $segments {
  lassign $segment start flops end
  set leaf_of {}
  foreach flop $flops {
    dict set leaf_of [$flop getName] [[[$flop findITerm CLK] getNet] getName]
  }

  # Units: a synchronizer's first stage stays just ahead of its second.
  set units {}
  set skip {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $skip $name]} {
      continue
    }
    set members [list $flop]
    if {[string match *.u_first $name]} {
      set second [$block findInst [regsub {u_first$} $name u_second]]
      lappend members $second
      dict set skip [$second getName] 1
    }
    dict lappend groups_of [dict get $leaf_of $name] [list $members [location $flop]]
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[dict get $leaf_of [[lindex $flops $i] getName]] ne [dict get $leaf_of [[lindex $flops [expr {$i - 1}]] getName]]} {
      incr hops_before
    }
  }

  # Leaf groups by distance from the segment's first flop, and units in each group likewise.
  set here [location [lindex $flops 0]]
  set group_items {}
  dict for {leaf group} $groups_of {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1 1}]] / [llength $group]}]
    lappend group_items [list $leaf [list $x $y]]
  }
  set order {}
  foreach leaf [nearest_order $group_items $here] {
    set group [dict get $groups_of $leaf]
    set unit_items [lmap unit $group {list [lindex $unit 0] [lindex $unit 1]}]
    foreach members [nearest_order $unit_items $here] {
      lappend order {*}$members
      set here [location [lindex $members end]]
    }
  }
  unset groups_of
  if {[llength $order] != [llength $flops]} {
    error "segment of [llength $flops] flops reordered to [llength $order]"
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[dict get $leaf_of [[lindex $order $i] getName]] ne [dict get $leaf_of [[lindex $order [expr {$i - 1}]] getName]]} {
      incr hops_after
    }
  }

  # Stitching anew: each flop's scan input on its predecessor's QN net, the segment's end load
  # on the last flop's.
  set old_nets {}
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set previous $start
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend old_nets [$end getNet]
  $end disconnect
  $end connect $previous
  incr moved [llength $flops]

  # Repeaters that fed only scan inputs now drive nothing.
  foreach net $old_nets {
    set current $net
    while {$current ne "NULL" && ![llength [$current getBTerms]] \
        && ![llength [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $current
      set current $next
    }
  }
}
puts "scan reorder: [llength $segments] segments, $moved flops; hops between clock leaves $hops_before before, $hops_after after"

write_db $::env(RESULTS_DIR)/6_scan_reorder.odb
write_def $::env(RESULTS_DIR)/6_scan_reorder.def
