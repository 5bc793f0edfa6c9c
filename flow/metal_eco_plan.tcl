# Plan figures of release 2.2 at one mode and corner: release 2.1's routed database timed with its
# extracted parasitics, then the netlist edit timed with placement estimates for the new and the
# changed nets and release 2.1's parasitics for every other net

foreach name {START_DB SPEF MODE CORNER PLAN_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "metal ECO plan: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} { error "metal ECO plan: no mode $mode or corner $corner" }
source flow/settings.tcl
source flow/metal_eco_settings.tcl
set_thread_count 4
set plan_dir $::env(PLAN_DIR)
file mkdir $plan_dir
set tag ${mode}_$corner

foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Endpoints and clock pins that the change touches
set endpoints [list spare_c84_sdfh_0/D u_register_port.reg_read_data\[1\]\$_DFFE_PP_/D \
  spare_c84_sdfh_0/SI u_register_port.counter\[44\]\$_DFFE_PP_/SI]
proc slack_of {pin kind} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $kind -group_path_count 1]
  if {![llength $path]} { return unconstrained }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $::metal_eco_clock_leaf] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  return $arrivals
}

set before {}
foreach pin $endpoints {
  foreach kind {max min} { dict set before $pin $kind [slack_of $pin $kind] }
}
set before_leaf [leaf_arrivals]

# Power of the touched cells, with no activity but the clocks': the new logic sees no drop and no
# register access in the workload, so only its clock moves.
set power_cells [list $metal_eco_leaf_buffer spare_c84_sdfh_0 spare_c84_inv_2 spare_c84_ao22 spare_c84_nor2_1]
if {$corner eq "TT"} {
  set_power_activity -global -activity 0 -duty 0.5
  with_output_to_variable power_before {report_power -instances [get_cells $power_cells] -digits 6}
}

# Release 2.1's tie wire, whose switching cost the power estimate takes per um
if {$tag eq "func_TT"} {
set tie_length 0
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]] && [$net getWire] ne "NULL"} {
    set tie_length [expr {$tie_length + [[$net getWire] getLength]}]
  }
}
set channel [open $plan_dir/tie_wire.txt w]
puts $channel [format "tie_wire_um\t%.1f" [expr {$tie_length / 1000.0}]]
close $channel
}

# The edit, and parasitics for what it changes
source flow/metal_eco_edit.tcl
set listed [open $plan_dir/estimated_nets_$tag.txt w]
puts $listed [join [concat $changed_nets $new_nets] \n]
close $listed
exec python3 scripts/spef_without_nets.py $::env(SPEF) $plan_dir/estimated_nets_$tag.txt $plan_dir/kept_$tag.spef
estimate_parasitics -placement
read_spef $plan_dir/kept_$tag.spef
file delete $plan_dir/kept_$tag.spef

# Wire of each net that the change adds or changes, and the cells that it takes (once, at TT):
# the half perimeter of its pins, and for a net of release 2.1 the distance from each new pin to
# its routed wire
if {$tag eq "func_TT"} {
proc pin_box {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set wire_table [open $plan_dir/nets.tsv w]
puts $wire_table "net\tkind\tpins\thalf_perimeter_um\tnew_pin_distance_um\tlayers"
set new_pins {}
foreach edit $edits {
  lappend new_pins "[dict get $edit instance]/[dict get $edit pin]"
}
foreach net_name [concat $new_nets $changed_nets] {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [pin_box $iterm] x y
    lappend xs $x
    lappend ys $y
    incr pins
  }
  set half [expr {$pins ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 : 0}]
  set distance 0.0
  set layers {}
  set wire [$net getWire]
  if {$net_name in $changed_nets && $wire ne "NULL"} {
    set shapes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia]} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
    $itr -delete
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} { continue }
      lassign [pin_box $iterm] x y
      set nearest {}
      foreach box $shapes {
        lassign $box x0 y0 x1 y1
        set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
      }
      if {$nearest ne ""} { set distance [expr {$distance + $nearest / 1000.0}] }
    }
  }
  puts $wire_table [format "%s\t%s\t%d\t%.1f\t%.1f\t%s" $net_name [expr {$net_name in $new_nets ? "new" : "changed"}] \
    $pins $half $distance [join [lsort $layers] ,]]
}
close $wire_table

set cell_table [open $plan_dir/cells.tsv w]
puts $cell_table "instance\tmaster\tx_um\ty_um"
foreach name $used_spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $cell_table [format "%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $cell_table
}

set table [open $plan_dir/timing_$tag.tsv w]
puts $table "endpoint\tcheck\tbefore_ps\tafter_ps"
foreach pin $endpoints {
  foreach kind {max min} {
    puts $table [join [list $pin [expr {$kind eq "max" ? "setup" : "hold"}] [dict get $before $pin $kind] [slack_of $pin $kind]] \t]
  }
}
close $table

# The leaf's sinks before and after, and the new sink
set after_leaf [leaf_arrivals]
set clock_table [open $plan_dir/clock_$tag.tsv w]
puts $clock_table "figure\tbefore_ps\tafter_ps"
foreach {figure proc_name} {max tcl::mathfunc::max min tcl::mathfunc::min} {
  puts $clock_table [format "leaf_%s\t%.1f\t%.1f" $figure [$proc_name {*}$before_leaf] [$proc_name {*}$after_leaf]]
}
puts $clock_table [format "new_sink\t-\t%.1f" [get_property [get_pins spare_c84_sdfh_0/CLK] arrival_max_rise]]
close $clock_table

# Worst paths through the new nets
with_output_to_variable paths {
  foreach kind {max min} {
    report_checks -path_delay $kind -through [get_nets $new_nets] -group_path_count 3 -fields {capacitance slew fanout} -digits 1
  }
}
set channel [open $plan_dir/paths_$tag.txt w]
puts $channel $paths
close $channel

if {$corner eq "TT"} {
  with_output_to_variable power_after {report_power -instances [get_cells $power_cells] -digits 6}
  set channel [open $plan_dir/power_$tag.txt w]
  puts $channel "before\n$power_before\nafter\n$power_after"
  close $channel
}
puts "metal ECO plan: $tag written to $plan_dir"
