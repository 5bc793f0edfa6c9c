# Hold of the frame inputs at FF after the recovery
# Their budget counts from the mean clock arrival, and the smaller flops moved that mean about
# 0.1 ps earlier, which sign-off reads as 2.79 ps of hold on frame_data[614], under release 1.1's
# 2.88 ps. Each endpoint that the flow's extraction reads under the floor gets one delay cell at
# its flop, named as hold repair names its cells. The parasitics are read before the
# constraints, as sign-off does, so that the port budgets count from the mean arrival of the
# routed tree.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/recovery_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RECOVERY_DIR)/16_recovery_repair.odb

# The fast corner alone, so that the extraction annotates the corner that is judged
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 rc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set short {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $recovery_input_hold} {
    lappend short [list $slack [get_full_name $pin]]
  }
}
puts "recovery: [llength $short] endpoints under $recovery_input_hold ps of hold"
if {[llength $short] > 50} {
  error "recovery: [llength $short] endpoints under $recovery_input_hold ps of hold, where the analysis found a few frame inputs"
}

set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

remove_fillers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental
set index 0
foreach entry [lsort -real -index 0 $short] {
  lassign $entry slack pin
  incr index
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name hold[expr {900000 + $index}] -net_name hold[expr {900000 + $index}]_net
  puts [format "recovery: %s had %.2f ps, now %.2f ps" $pin $slack [get_property [get_pins $pin] slack_min]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {(![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne $pins)
      && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(RECOVERY_DIR)/reports/recovery_inputs_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0

write_db $::env(RECOVERY_DIR)/16_recovery_inputs.odb
