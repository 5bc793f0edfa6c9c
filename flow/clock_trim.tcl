# Macro clock trim on the routed database: macro buffers far from the skew schedule's plan move
# to another net of the tree, and their old and new nets are routed again

source flow/settings.tcl
source flow/route_settings.tcl
source flow/skew_schedule.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
read_spef $::env(START_SPEF)
set block [ord::get_db_block]

# Macro pins and the reference
# As in the clock tree check, the reference is the mean arrival of the core_clk sinks that no
# group of the schedule holds, at the slow corner on extracted parasitics.
set schedule [read_skew_schedule]
set scheduled {}
foreach row $schedule {
  foreach name [schedule_members $row] {
    dict set scheduled [string map {\\ ""} $name] 1
  }
  if {[string match macro:* [dict get $row members]]} {
    set macro_row $row
  }
}
set macro_pins {}
foreach name [schedule_members $macro_row] {
  lappend macro_pins {*}[clock_iterms $name]
}
set plan [dict get $macro_row offset_ps]

set unscheduled {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name [$pin instance]]
  if {![get_property [$pin instance] is_macro] && ![dict exists $scheduled $name] && ![string match spare_* $name]} {
    lappend unscheduled $pin
  }
}
proc reference_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set extraction_rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 rc

# Bounds that a move must keep
# A buffer that joins a tree net makes every sink below it later, which moves the reference, and
# so the other groups' offsets, and can raise the latest sink. A move therefore stays only if the
# latest core_clk sink stays within clock_trim_insertion_ps and every clock pin of the other groups
# within clock_trim_group_ps of its plan, or, where the routed tree was already further out, no
# further than it was.
set core_pins [all_registers -clock_pins -clock core_clk]
set group_pins {}
foreach row $schedule {
  if {$row eq $macro_row} {
    continue
  }
  set pins {}
  foreach name [schedule_members $row] {
    foreach iterm [clock_iterms $name] {
      lappend pins [sta_pin $iterm]
    }
  }
  lappend group_pins [list [dict get $row group] [dict get $row offset_ps] $pins]
}

# The latest core_clk sink, and for each other group its pin furthest from the plan
proc bounds {} {
  set reference [reference_arrival $::unscheduled]
  set latest 0.0
  foreach pin $::core_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set groups {}
  foreach group $::group_pins {
    lassign $group name plan pins
    set furthest 0.0
    foreach pin $pins {
      set gap [expr {[get_property $pin arrival_max_rise] - $reference - $plan}]
      if {abs($gap) > abs($furthest)} {
        set furthest $gap
      }
    }
    lappend groups $name $furthest
  }
  list $latest $groups
}

proc bounds_kept {} {
  lassign [bounds] latest groups
  if {$latest > max($::clock_trim_insertion_ps, [lindex $::bounds_before 0])} {
    return 0
  }
  foreach {name furthest} $groups {
    if {abs($furthest) > max($::clock_trim_group_ps, abs([dict get [lindex $::bounds_before 1] $name]))} {
      return 0
    }
  }
  return 1
}

proc report_bounds {when} {
  lassign [bounds] latest groups
  set text [format "clock trim: %s, latest core_clk sink %.1f ps" $when $latest]
  foreach {name furthest} $groups {
    append text [format ", %s pin furthest from plan %+.1f ps" $name $furthest]
  }
  puts $text
}

# Moves
# The macro pin furthest from the plan takes, for its buffer's input, a tree net within
# clock_trim_reach um whose driver's arrival, with 0.4 ps for each um of new wire, brings the pin
# nearer the plan, so the buffer and its wire to the macro stay as routed. The two nets are routed
# again and extracted, and the move stays only if the macro pins' summed excess over
# clock_trim_ps falls, the worst pin gets no further from the plan and the bounds above hold. Up
# to three nets are tried for each buffer, nearest the plan first, and at most clock_trim_moves
# are made.
# A load taken off a tree net makes the other macros on it earlier, so two macros that share a
# leaf can each block the other's move. Where a move lowers the excess but leaves another macro's
# pin worst, that pin's buffer is moved in the same step, and the pair stays only if it passes the
# same test as one move.
set reach [ord::microns_to_dbu $clock_trim_reach]
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
file mkdir $::env(RESULTS_DIR)/reports

proc macro_offsets {} {
  set reference [reference_arrival $::unscheduled]
  set offsets {}
  foreach iterm $::macro_pins {
    lappend offsets [list $iterm [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $reference}]]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst [list "" $::plan]
  foreach entry $offsets {
    if {abs([lindex $entry 1] - $::plan) > abs([lindex $worst 1] - $::plan)} {
      set worst $entry
    }
  }
  return $worst
}

proc excess {offsets} {
  set sum 0.0
  foreach entry $offsets {
    set sum [expr {$sum + max(0.0, abs([lindex $entry 1] - $::plan) - $::clock_trim_ps)}]
  }
  return $sum
}

proc route_again {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/clock_trim_drc.rpt \
    -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer -verbose 0
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::env(RESULTS_DIR)/12_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/12_clock_trim.spef
}

proc macro_buffer {iterm} {
  set buffer [[$iterm getNet] getFirstDriverInst]
  if {![string match clock_macro* [$buffer getName]]} {
    error "clock trim: [get_full_name [sta_pin $iterm]] is driven by [$buffer getName], not a macro clock buffer"
  }
  return $buffer
}

# Tree nets within reach of the buffer, nearest the target first
proc candidate_nets {buffer iterm offset} {
  set input [$buffer findITerm A]
  set start_net [$input getNet]
  set input_arrival [get_property [sta_pin $input] arrival_max_rise]
  set pin_arrival [get_property [sta_pin $iterm] arrival_max_rise]
  set target [expr {$pin_arrival - $offset + $::plan}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    set net [[$inst findITerm Y] getNet]
    if {$distance > $::reach || $net eq $start_net} {
      continue
    }
    set driver_arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set predicted [expr {$driver_arrival + 0.4 * [ord::dbu_to_microns $distance] + $pin_arrival - $input_arrival}]
    lappend nets [list $net [expr {abs($predicted - $target)}]]
  }
  lmap candidate [lrange [lsort -real -index 1 $nets] 0 2] {lindex $candidate 0}
}

# The buffer's input on the net, with both nets routed again; returns the net it left
proc move_buffer {buffer net} {
  set input [$buffer findITerm A]
  set start_net [$input getNet]
  $input disconnect
  $input connect $net
  route_again [list $start_net $net]
  return $start_net
}

proc passes {trial} {
  lassign [worst_offset $trial] trial_iterm trial_worst
  expr {[excess $trial] < [excess $::offsets] - 0.5 && abs($trial_worst - $::plan) <= abs($::worst - $::plan) + 0.5
        && [bounds_kept]}
}

proc report_move {buffer start_net net iterm trial} {
  puts [format "clock trim: %s from %s to %s, %s from %.1f to %.1f ps, worst macro pin %.1f ps" \
    [$buffer getName] [$start_net getName] [$net getName] [get_full_name [sta_pin $iterm]] \
    [lindex [lsearch -inline -index 0 $::offsets $iterm] 1] [lindex [lsearch -inline -index 0 $trial $iterm] 1] \
    [lindex [worst_offset $trial] 1]]
}

set tried {}
set moved 0
set offsets [macro_offsets]
lassign [worst_offset $offsets] worst_iterm worst
puts [format "clock trim: worst macro pin %s at %.1f ps against the plan's %s ps" \
  [get_full_name [sta_pin $worst_iterm]] $worst $plan]
report_bounds "before the moves"
set bounds_before [bounds]
while {$moved < $clock_trim_moves} {
  set candidates_pins [lsort -real -decreasing -index 2 [lmap entry $offsets {
    list {*}$entry [expr {abs([lindex $entry 1] - $plan)}]}]]
  set chosen ""
  foreach entry $candidates_pins {
    lassign $entry iterm offset distance_to_plan
    if {$distance_to_plan > $clock_trim_ps && ![dict exists $tried [[macro_buffer $iterm] getName]]} {
      set chosen $entry
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  lassign $chosen iterm offset
  set buffer [macro_buffer $iterm]
  dict set tried [$buffer getName] 1

  set kept 0
  foreach net [candidate_nets $buffer $iterm $offset] {
    set start_net [move_buffer $buffer $net]
    set trial [macro_offsets]
    if {[passes $trial]} {
      report_move $buffer $start_net $net $iterm $trial
      set kept 1
    } elseif {[excess $trial] < [excess $offsets] - 0.5} {
      # The pair: the buffer of the pin that is now worst moves as well
      lassign [worst_offset $trial] second_iterm second_offset
      set second [macro_buffer $second_iterm]
      if {$second ne $buffer && ![dict exists $tried [$second getName]]} {
        foreach second_net [candidate_nets $second $second_iterm $second_offset] {
          set second_start [move_buffer $second $second_net]
          set pair [macro_offsets]
          if {[passes $pair]} {
            report_move $buffer $start_net $net $iterm $pair
            report_move $second $second_start $second_net $second_iterm $pair
            dict set tried [$second getName] 1
            set trial $pair
            set kept 1
            incr moved
            break
          }
          move_buffer $second $second_start
        }
      }
    }
    if {$kept} {
      set offsets $trial
      set worst [lindex [worst_offset $trial] 1]
      incr moved
      break
    }
    move_buffer $buffer $start_net
  }
  if {!$kept} {
    puts [format "clock trim: %s at %.1f ps stays on %s, no net within reach brought the pins nearer" \
      [get_full_name [sta_pin $iterm]] $offset [[[$buffer findITerm A] getNet] getName]]
    set offsets [macro_offsets]
  }
}

write_db $::env(RESULTS_DIR)/12_clock_trim.odb
write_def $::env(RESULTS_DIR)/12_clock_trim.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(RESULTS_DIR)/12_clock_trim.spef

# Macro pins after the trim
report_bounds "after the moves"
foreach entry [macro_offsets] {
  puts [format "clock trim: %s at %.1f ps" [get_full_name [sta_pin [lindex $entry 0]]] [lindex $entry 1]]
}
puts [format "clock trim: reference %.1f ps, %d macro buffers moved, worst macro pin at %.1f ps against the plan's %s ps" \
  [reference_arrival $unscheduled] $moved [lindex [worst_offset [macro_offsets]] 1] $plan]
