# Clock arrival at the register and macro clock pins of one corner and mode, for the adapter top

foreach name {DATABASE SPEF CORNER MODE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_latency: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  error "clock_latency: CORNER is $corner, not SS, TT or FF"
}
source flow/settings.tcl
foreach file [list $::env(DATABASE) $::env(SPEF) [set ${mode}_sdc]] {
  if {![file readable $file]} {
    error "clock_latency: cannot read $file"
  }
}
source flow/skew_schedule.tcl

# Liberty of the corner
# The macros have one typical view, which every corner reads.
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Routed design
set_thread_count 2
read_db $::env(DATABASE)
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Nominal delays: the top applies its own derates to the block's figures.
unset_timing_derate
read_spef $::env(SPEF)

# Clock nets without parasitics
# A few constant and unloaded nets carry no parasitics, but a bare clock net would be timed
# without its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "clock_latency: unexpected parasitic annotation report: [string range $annotation 0 200]"
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set objects [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $objects] && [llength [get_property [lindex $objects 0] clocks]]} {
    error "clock_latency: the clock net driven by $name has no parasitics"
  }
}

# Sinks by clock and group
# Registers of a skew-schedule group are also counted apart from the rest of their clock,
# because the tree clocks them early on purpose. The macros are a group of their own.
set groups {}
foreach row [read_skew_schedule] {
  foreach name [schedule_members $row] {
    dict set groups $name [dict get $row group]
  }
}

set arrivals {}
proc add_arrival {pin group} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    return
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_latency: no clock arrival at [get_full_name $pin]"
  }
  dict lappend ::arrivals [list [lindex $clocks 0] $group] $arrival
}

set block [ord::get_db_block]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  add_arrival $pin all_registers
  add_arrival $pin [expr {[dict exists $groups $name] ? [dict get $groups $name] : "no_offset"}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [clock_iterms [$inst getName]] {
      add_arrival [sta_pin $iterm] macros
    }
  }
}
if {![dict size $arrivals]} {
  error "clock_latency: no clock reaches a register in mode $mode"
}

# Clock ports
proc port_place {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock_latency: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  list $edge [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]
}

# Table
set channel [open $::env(OUTPUT) w]
puts $channel "corner,mode,clock,group,pins,min_ps,mean_ps,max_ps,port_edge,port_x_um,port_y_um"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set values [dict get $arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lassign [port_place $clock] edge x y
  set row [list $corner $mode $clock $group [llength $values] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$values]] $edge $x $y]
  puts $channel [join $row ,]
  puts [join $row ,]
}
close $channel
puts "clock_latency: $::env(OUTPUT)"
