# Scan chains reordered by clock leaf, after the clock trees
# The chains were stitched by location before the trees existed, so neighbours in a chain often
# hang on different leaf buffers, and each such hop needs hold cells for the skew and the derate
# of the clock paths that they do not share. Within each segment (between lockup latches) the
# flops are regrouped by the leaf net of their clock, and the groups follow each other by
# distance. Segment members, chain lengths and the ends of each segment stay as they were,
# unless scan_leaf_chains lets whole leaves move between segments of the same kind.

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

proc clock_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc leaf_hops {flops} {
  set hops 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

# Stitches pieces {start old_flops order end} anew: each flop's scan input on its predecessor's
# QN net, the piece's end load on the last flop's. All scan inputs are let go before any is
# connected, since a flop may change pieces.
proc restitch {pieces} {
  set old_nets {}
  foreach piece $pieces {
    foreach flop [lindex $piece 1] {
      set iterm [$flop findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach piece $pieces {
    lassign $piece start flops order end
    set previous $start
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    lappend old_nets [$end getNet]
    $end disconnect
    $end connect $previous
  }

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

# Chains and segments
# Each segment is {start_net flops end chain}: the net on the first flop's scan input, the flops
# in chain order, the scan load after the last flop (a latch D pin or the scan_out port's buffer)
# and the chain's index. A tail latch leaves an empty stretch before scan_out, which is no segment.
set segments {}
set chain_ports {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]] {
  set chain [llength $chain_ports]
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
      lappend chain_ports [list $port [$load getName]]
      # The scan output keeps its port buffer: the buffer's input is the segment's end.
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
          set load [[$iterm getInst] findITerm A]
        }
      }
      if {[llength $flops]} {
        lappend segments [list $start $flops $load $chain]
      }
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
      lappend segments [list $start $flops $load $chain]
      set flops {}
      set net [[$inst findITerm Q] getNet]
      set start ""
    }
  }
}

set moved 0
set hops_before 0
set hops_after 0
set orders {}
if {!$scan_leaf_chains} {

  # Reordering within segments
  foreach segment $segments {
    lassign $segment start flops end
    set leaf_of {}
    foreach flop $flops {
      dict set leaf_of [$flop getName] [clock_leaf $flop]
    }

    # Units: a synchronizer's first stage stays just ahead of its second.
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
    incr hops_before [leaf_hops $flops]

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
    incr hops_after [leaf_hops $order]
    lappend orders $order

    restitch [list [list $start $flops $order $end]]
    incr moved [llength $flops]
  }

} else {

  # Chains from whole leaves
  # Segments of one kind (clock domain and offset group of the skew schedule) share their
  # flops. Each leaf goes whole to the segment that holds most of it, and leaves at the edges of
  # regions then move until every segment is within half the largest leaf of its target. A
  # segment's target is its stitched length, except in a kind that runs through every chain,
  # whose segments take up the rest so that the chains come out even.
  source flow/skew_schedule.tcl
  set offset_registers [schedule_offset_registers]
  set clock_of {}
  foreach clock $functional_clocks {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set kinds {}
  for {set index 0} {$index < [llength $segments]} {incr index} {
    set segment_kinds {}
    foreach flop [lindex $segments $index 1] {
      set name [$flop getName]
      set kind [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "no functional clock"}]
      if {[dict exists $offset_registers $name]} {
        append kind " offset group"
      }
      dict set segment_kinds $kind 1
    }
    if {[dict size $segment_kinds] != 1} {
      error "scan reorder: the segment of chain [lindex $segments $index 3] from [[lindex $segments $index 1 0] getName]\
        mixes [join [dict keys $segment_kinds] { and }]"
    }
    dict lappend kinds [lindex [dict keys $segment_kinds] 0] $index
    incr hops_before [leaf_hops [lindex $segments $index 1]]
  }

  set chain_count [llength $chain_ports]
  set chain_target [expr {double([tcl::mathop::+ {*}[lmap segment $segments {llength [lindex $segment 1]}]]) / $chain_count}]
  set length_of {}
  for {set index 0} {$index < [llength $segments]} {incr index} {
    dict set length_of $index [llength [lindex $segments $index 1]]
  }
  set kind_order [lsort -integer -index 1 [lmap {kind indices} $kinds {list $kind [llength $indices]}]]
  set new_order {}

  foreach item $kind_order {
    set indices [dict get $kinds [lindex $item 0]]

    # Units by leaf: a synchronizer's first stage stays just ahead of its second.
    set units_of {}
    set counts {}
    foreach index $indices {
      set skip {}
      foreach flop [lindex $segments $index 1] {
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
        set leaf [clock_leaf $flop]
        dict lappend units_of $leaf [list $members [location $flop]]
        dict incr counts [list $leaf $index] [llength $members]
      }
    }
    set size_of {}
    set centre_of {}
    set home {}
    dict for {leaf units} $units_of {
      dict set size_of $leaf [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 0]}]]
      dict set centre_of $leaf [list \
        [expr {double([tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1 0}]]) / [llength $units]}] \
        [expr {double([tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1 1}]]) / [llength $units]}]]
      set most 0
      foreach index $indices {
        if {[dict exists $counts [list $leaf $index]] && [dict get $counts [list $leaf $index]] > $most} {
          set most [dict get $counts [list $leaf $index]]
          dict set home $leaf $index
        }
      }
    }

    # A segment that holds most of no leaf keeps the one it holds most of, and none gives up its
    # last leaf below.
    foreach index $indices {
      if {$index ni [dict values $home]} {
        set most 0
        dict for {leaf units} $units_of {
          if {[dict exists $counts [list $leaf $index]] && [dict get $counts [list $leaf $index]] > $most} {
            set most [dict get $counts [list $leaf $index]]
            dict set home $leaf $index
          }
        }
      }
    }

    # Targets
    set chains_of_kind [lsort -unique [lmap index $indices {lindex $segments $index 3}]]
    set every_chain [expr {[llength $chains_of_kind] == $chain_count && [llength $indices] == $chain_count}]
    set target_of {}
    foreach index $indices {
      if {$every_chain} {
        set rest 0
        dict for {other length} $length_of {
          if {$other != $index && [lindex $segments $other 3] == [lindex $segments $index 3]} {
            incr rest $length
          }
        }
        dict set target_of $index [expr {$chain_target - $rest}]
      } else {
        dict set target_of $index [dict get $length_of $index]
      }
      dict set length_of $index 0
    }
    dict for {leaf index} $home {
      dict incr length_of $index [dict get $size_of $leaf]
    }

    # Balance
    set tolerance [expr {([tcl::mathfunc::max {*}[dict values $size_of]] + 1) / 2}]
    set moves 0
    while {[llength $indices] > 1} {
      set worst ""
      set worst_excess 0
      foreach index $indices {
        set excess [expr {[dict get $length_of $index] - [dict get $target_of $index]}]
        if {abs($excess) > abs($worst_excess)} {
          set worst $index
          set worst_excess $excess
        }
      }
      if {abs($worst_excess) <= $tolerance} {
        break
      }
      set centres {}
      dict for {leaf index} $home {
        dict lappend centres $index [dict get $centre_of $leaf]
      }
      set best ""
      set best_distance inf
      dict for {leaf from} $home {
        if {($worst_excess > 0 ? $from != $worst : $from == $worst) || [llength [dict get $centres $from]] == 1} {
          continue
        }
        foreach to [expr {$worst_excess > 0 ? $indices : [list $worst]}] {
          if {$to == $from} {
            continue
          }
          # A move helps only if the leaf is smaller than the gap between the two excesses.
          set gap [expr {[dict get $length_of $from] - [dict get $target_of $from] \
            - [dict get $length_of $to] + [dict get $target_of $to]}]
          if {[dict get $size_of $leaf] >= $gap} {
            continue
          }
          set centre [dict get $centre_of $leaf]
          foreach other [dict get $centres $to] {
            set d [distance $centre $other]
            if {$d < $best_distance} {
              set best_distance $d
              set best [list $leaf $from $to]
            }
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best leaf from to
      dict set home $leaf $to
      dict incr length_of $from [expr {-[dict get $size_of $leaf]}]
      dict incr length_of $to [dict get $size_of $leaf]
      incr moves
    }
    puts "scan reorder: kind [lindex $item 0], [llength $indices] segments, [dict size $units_of] leaves,\
      $moves moved to balance, lengths [lmap index $indices {dict get $length_of $index}]"

    # Order in each segment: leaf groups by distance from the segment's start, except that the
    # group of the unit nearest the segment's end goes last and ends on that unit.
    set pieces {}
    foreach index $indices {
      lassign [lindex $segments $index] start flops end
      set driver ""
      foreach iterm [$start getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        set here [location $driver]
      } else {
        set box [[lindex [$start getBTerms] 0] getBBox]
        set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set finish [location [$end getInst]]
      set group_items {}
      dict for {leaf at} $home {
        if {$at == $index} {
          lappend group_items [list $leaf [dict get $centre_of $leaf]]
        }
      }
      set last ""
      if {[llength $group_items] > 1} {
        set best_distance inf
        foreach item $group_items {
          foreach unit [dict get $units_of [lindex $item 0]] {
            set d [distance [lindex $unit 1] $finish]
            if {$d < $best_distance} {
              set best_distance $d
              set last [lindex $item 0]
            }
          }
        }
        set group_items [lsearch -all -inline -not -exact -index 0 $group_items $last]
      }
      set order {}
      foreach leaf [nearest_order $group_items $here] {
        foreach members [nearest_order [dict get $units_of $leaf] $here] {
          lappend order {*}$members
          set here [location [lindex $members end]]
        }
      }
      if {$last ne ""} {
        lappend order {*}[concat {*}[lreverse [nearest_order [dict get $units_of $last] $finish]]]
      }
      if {[llength $order] != [dict get $length_of $index]} {
        error "scan reorder: segment $index of [dict get $length_of $index] flops ordered to [llength $order]"
      }
      lappend pieces [list $start $flops $order $end]
      dict set new_order $index $order
      incr moved [llength $order]
    }
    restitch $pieces
  }
  for {set index 0} {$index < [llength $segments]} {incr index} {
    lappend orders [dict get $new_order $index]
    incr hops_after [leaf_hops [dict get $new_order $index]]
  }
}
puts "scan reorder: [llength $segments] segments, $moved flops; hops between clock leaves $hops_before before, $hops_after after"

# A clock net left with no load loses its buffer, and so on up the tree, since a buffer that
# clocks nothing has a net without wires at the end.
proc remove_unloaded_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    puts "scan reorder: [$driver getName] clocks nothing after the latch moves, and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      remove_unloaded_clock_buffers $input
    }
    return
  }
}

# Latch clocks
# A latch at a segment's end is clocked from the leaf of the flop before it, and moves beside
# that flop when the reorder put another flop there. Without leaf chains only the tail latches
# follow their flops, so that release 1.0's latches stay where the tree left them.
set reclocked 0
set relocated 0
foreach segment $segments order $orders {
  lassign $segment start flops end
  set latch [$end getInst]
  if {![string match DLL* [[$latch getMaster] getName]]} {
    continue
  }
  if {!$scan_leaf_chains && ![string match scan_lockup_tail_* [$latch getName]]} {
    continue
  }
  set flop [lindex $order end]
  set clock_net [[$flop findITerm CLK] getNet]
  set clock_pin [$latch findITerm CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    remove_unloaded_clock_buffers $old_net
    incr reclocked
  }
  if {$flop ne [lindex $flops end]} {
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    incr relocated
  }
}
if {$relocated} {
  detailed_placement -max_displacement $max_displacement
  check_placement
}
if {$reclocked || $relocated} {
  puts "scan reorder: $reclocked lockup latches moved to their flop's leaf, $relocated placed beside a new flop"
}

# The chain list follows when lengths change.
set lengths_of {}
set changed 0
foreach segment $segments order $orders {
  dict lappend lengths_of [lindex $segment 3] [llength $order]
  if {[llength $order] != [llength [lindex $segment 1]]} {
    set changed 1
  }
}
if {$changed} {
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
    set lengths [dict get $lengths_of $chain]
    puts $report "[join [lindex $chain_ports $chain]] [tcl::mathop::+ {*}$lengths] segments $lengths"
  }
  close $report
  puts "scan reorder: chains of [join [lmap lengths [dict values $lengths_of] {tcl::mathop::+ {*}$lengths}]] flops"
}

write_db $::env(RESULTS_DIR)/6_scan_reorder.odb
write_def $::env(RESULTS_DIR)/6_scan_reorder.def
