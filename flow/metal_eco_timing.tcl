# Timing of release 2.2's built change at one mode and corner, with the flow's extracted
# parasitics of the final database: the four endpoints that the plan timed
# (runs/metal_eco_plan.rst), the clock leaf that took the new sink, and the worst paths through the
# new nets. The plan's figures used estimates for the new and changed nets; these use their wires.

foreach name {DATABASE SPEF MODE CORNER OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "metal ECO timing: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} { error "metal ECO timing: no mode $mode or corner $corner" }
source flow/settings.tcl
source flow/metal_eco_settings.tcl
set_thread_count 4
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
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
read_db $::env(DATABASE)
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

set endpoints [list spare_c84_sdfh_0/D u_register_port.reg_read_data\[1\]\$_DFFE_PP_/D \
  spare_c84_sdfh_0/SI u_register_port.counter\[44\]\$_DFFE_PP_/SI]
proc slack_of {pin kind} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $kind -group_path_count 1]
  if {![llength $path]} { error "metal ECO timing: no $kind path to $pin" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
set table [open $output_dir/timing_$tag.tsv w]
puts $table "endpoint\tcheck\tslack_ps"
foreach pin $endpoints {
  foreach kind {max min} {
    puts $table [join [list $pin [expr {$kind eq "max" ? "setup" : "hold"}] [slack_of $pin $kind]] \t]
  }
}
close $table

# The leaf's sinks, the new one among them
set arrivals {}
foreach pin [get_pins -of_objects [get_nets $metal_eco_clock_leaf] -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "metal ECO timing: no clock arrival at [get_full_name $pin]" }
  lappend arrivals $arrival
}
set clock_table [open $output_dir/clock_$tag.tsv w]
puts $clock_table "figure\tps"
puts $clock_table [format "leaf_sinks\t%d" [llength $arrivals]]
puts $clock_table [format "leaf_max\t%.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $clock_table [format "leaf_min\t%.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $clock_table [format "new_sink\t%.1f" [get_property [get_pins spare_c84_sdfh_0/CLK] arrival_max_rise]]
close $clock_table

# Worst paths through the new nets
set new_nets [lmap net [[ord::get_db_block] getNets] {
  expr {[string match frames_dropped* [$net getName]] ? [$net getName] : [continue]}
}]
if {[llength $new_nets] != 14} { error "metal ECO timing: [llength $new_nets] new nets, not 14" }
with_output_to_variable paths {
  foreach kind {max min} {
    report_checks -path_delay $kind -through [get_nets $new_nets] -group_path_count 3 -fields {capacitance slew fanout} -digits 1
  }
}
set channel [open $output_dir/paths_$tag.txt w]
puts $channel $paths
close $channel
puts "metal ECO timing: $tag written to $output_dir"
