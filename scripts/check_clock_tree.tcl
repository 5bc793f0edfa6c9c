# Insertion delay, skew and skew schedule of the routed clock trees at the slow corner

set insertion_limit 350
set skew_limit 80
set schedule_tolerance 15

# Inputs
foreach name {DATABASE REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_clock_tree: $name is not set"
  }
}
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] && $::env(ESTIMATE_PARASITICS) eq "1"}]
if {$spef eq "" && !$estimate} {
  error "check_clock_tree: no SPEF given; set SPEF to the slow-corner parasitics, or ESTIMATE_PARASITICS=1 for placement estimates"
}
foreach file [list $database $spef] {
  if {$file ne "" && ![file readable $file]} {
    error "check_clock_tree: cannot read $file"
  }
}

source flow/settings.tcl
source flow/route_settings.tcl
source flow/skew_schedule.tcl
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
  set skew_schedule_file $::env(SKEW_SCHEDULE)
}
set schedule [read_skew_schedule]

# Design at the slow corner
set_thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : 4}]
read_db $database
source flow/libraries.tcl
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $platform/setRC.tcl

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics spef
  puts "parasitics: $spef"
} else {
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics estimate
  puts "parasitics: no SPEF read, so every figure below is a placement estimate"
}

# Clock nets without parasitics
# A SPEF of another database leaves the tree's nets bare, and the timer would then time them
# without wire, so any functional clock net that lacks parasitics stops the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "check_clock_tree: unexpected parasitic annotation report: [string range $annotation 0 200]"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set objects [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {![llength $objects]} {
    error "check_clock_tree: no pin or port $name, named by the parasitic annotation report"
  }
  if {[llength [get_property [lindex $objects 0] clocks]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "check_clock_tree: [llength $bare] clock nets have no parasitics, driven by [lrange $bare 0 4]"
}

# Clock sinks
# Register clock pins come from the timer, and the macros' clk, wclk and rclk pins from the
# database, because the timer gives only one clock pin for each macro.
proc add_sink {pin} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "check_clock_tree: $name is reached by [llength $clocks] clocks ($clocks), not one"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "check_clock_tree: no clock arrival at $name"
  }
  dict set ::sinks $name [list [lindex $clocks 0] $arrival]
}

# A spare flop waits with its clock pin on its cluster's tie net, and is no sink until a change uses it.
proc tied_spare {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {[string match spare_* [get_full_name [$pin instance]]] && $net ne ""
        && [string match spare_*_lo [get_full_name $net]]}
}

set sinks {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[tied_spare $pin]} {
    incr spares
  } elseif {![get_property [$pin instance] is_macro]} {
    add_sink $pin
  }
}
if {$spares > 0} {
  puts "check_clock_tree: $spares spare flops with their clock tied left out"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [clock_iterms [$inst getName]] {
      add_sink [sta_pin $iterm]
    }
  }
}

# Scheduled sinks by group
set scheduled {}
set groups {}
foreach row $schedule {
  set group [dict get $row group]
  set members [schedule_members $row]
  set pins {}
  foreach name $members {
    foreach iterm [clock_iterms $name] {
      set pin [get_full_name [sta_pin $iterm]]
      if {![dict exists $sinks $pin]} {
        error "check_clock_tree: $pin of group $group is no clock sink"
      }
      set clock [lindex [dict get $sinks $pin] 0]
      if {$clock ne [dict get $row clock]} {
        error "check_clock_tree: $pin of group $group is clocked by $clock, not [dict get $row clock]"
      }
      lappend pins $pin
      dict set scheduled $pin $group
    }
  }
  dict set groups $group [list [llength $members] $pins]
}

# Verdicts
set figures 0
set failures 0
proc verdict {pass} {
  incr ::figures
  if {$pass} {
    return PASS
  }
  incr ::failures
  return FAIL
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay and skew by clock
set reference {}
foreach clock $functional_clocks {
  set all {}
  set unscheduled {}
  dict for {pin value} $sinks {
    lassign $value sink_clock arrival
    if {$sink_clock ne $clock} {
      continue
    }
    lappend all [list $pin $arrival]
    if {![dict exists $scheduled $pin]} {
      lappend unscheduled $arrival
    }
  }
  if {![llength $unscheduled]} {
    error "check_clock_tree: $clock reaches no sink outside the skew schedule"
  }

  lassign [lindex [lsort -real -index 1 $all] end] latest insertion
  puts [format "insertion delay %s: %.1f ps at %s over %d sinks, limit %d ps: %s" \
    $clock $insertion $latest [llength $all] $insertion_limit [verdict [expr {$insertion <= $insertion_limit}]]]

  set earliest [tcl::mathfunc::min {*}$unscheduled]
  set skew [expr {[tcl::mathfunc::max {*}$unscheduled] - $earliest}]
  puts [format "skew %s: %.1f ps over %d sinks without offset (%.1f to %.1f ps), limit %d ps: %s" \
    $clock $skew [llength $unscheduled] $earliest [expr {$earliest + $skew}] $skew_limit \
    [verdict [expr {$skew <= $skew_limit}]]]
  dict set reference $clock [mean $unscheduled]
}

# Skew schedule
# A group passes only when every one of its clock pins lies within tolerance of the plan,
# because a mean within it can hide a macro or register clocked well off the plan.
set rows {}
foreach row $schedule {
  set group [dict get $row group]
  set clock [dict get $row clock]
  set plan [dict get $row offset_ps]
  lassign [dict get $groups $group] members pins
  if {![dict exists $reference $clock]} {
    error "check_clock_tree: group $group names $clock, which is no functional clock"
  }
  set latencies [lmap pin $pins {lindex [dict get $sinks $pin] 1}]
  set base [dict get $reference $clock]
  set average [mean $latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set offset [expr {$average - $base}]

  set worst ""
  set worst_distance -1
  set outside 0
  foreach pin [lsort $pins] {
    set distance [expr {abs([lindex [dict get $sinks $pin] 1] - $base - $plan)}]
    if {$distance > $schedule_tolerance} {
      incr outside
    }
    if {$distance > $worst_distance} {
      set worst $pin
      set worst_distance $distance
    }
  }
  set worst_offset [expr {[lindex [dict get $sinks $worst] 1] - $base}]

  puts [format "skew schedule %s (%s, %d members, %d pins): mean offset %.1f ps (min %.1f, max %.1f), worst pin %s at %.1f ps, %d pins outside, plan %s ps +/- %d ps: %s" \
    $group $clock $members [llength $pins] $offset [expr {$earliest - $base}] [expr {$latest - $base}] \
    $worst $worst_offset $outside $plan $schedule_tolerance [verdict [expr {$outside == 0}]]]
  lappend rows [list $group $clock $members [llength $pins] $plan \
    [format %.1f $base] [format %.1f $average] [format %.1f $earliest] [format %.1f $latest] \
    [format %.1f $offset] [format %.1f [expr {$earliest - $base}]] [format %.1f [expr {$latest - $base}]] \
    "\"[string map {\" \"\"} $worst]\"" [format %.1f $worst_offset] $outside $parasitics]
}

# Measured schedule for the hand-off
file mkdir $::env(REPORTS_DIR)
set table $::env(REPORTS_DIR)/clock_tree_schedule.csv
set channel [open $table w]
puts $channel "group,clock,members,pins,planned_offset_ps,reference_latency_ps,mean_latency_ps,min_latency_ps,max_latency_ps,mean_offset_ps,min_offset_ps,max_offset_ps,worst_pin,worst_offset_ps,pins_outside,parasitics"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "schedule table: $table"

if {$failures} {
  puts "check_clock_tree: $failures of $figures figures failed"
  exit 1
}
puts "check_clock_tree: all $figures figures pass"
