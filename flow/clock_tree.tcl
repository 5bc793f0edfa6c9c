# Clock trees for core_clk and txf_clk, with the skew schedule

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
source flow/skew_schedule.tcl
set_thread_count $clock_tree_thread_count
read_db $::env(RESULTS_DIR)/5_detail_place.odb
source flow/corner_libraries.tcl
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Clock wires are estimated on the layer that carries most of the tree, not at the platform's
# average over all layers.
set_wire_rc -clock -layer $clock_wire_layer

# Clock muxes
# Each functional clock's mux is the root of its tree, so it moves to the core's edge beside
# the clock port, which keeps the port's wire out of the insertion delay.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port $functional_clocks {
  set bterm [$block findBTerm $port]
  set muxes [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]]
  if {[llength $muxes] != 1} {
    error "clock port $port drives [llength $muxes] cells, not its clock mux alone"
  }
  set mux [$block findInst [lindex $muxes 0]]
  set box [$bterm getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
  puts "clock mux [$mux getName] of $port moves to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}
detailed_placement -max_displacement $max_displacement
check_placement

# Skew schedule
# Each group's clock pins get the planned offset as their latency, which the tree builds as skew.
foreach row [read_skew_schedule] {
  set pins {}
  foreach name [schedule_members $row] {
    foreach iterm [clock_iterms $name] {
      lappend pins [sta_pin $iterm]
    }
  }
  set_clock_latency -clock [get_clocks [dict get $row clock]] [dict get $row offset_ps] $pins
  puts "skew schedule: [dict get $row group] [llength $pins] pins at [dict get $row offset_ps] ps"
}

# Trees
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook clock_tree
clock_tree_synthesis {*}$cts_args

# Clock ports
# The tree builder buffers the few microns from each clock port to its mux like any other
# clock net. The mux sits beside the port, so those buffers only add latency and go again.
proc bypass_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    bypass_buffers $output
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    odb::dbNet_destroy $output
  }
}
foreach port $functional_clocks {
  bypass_buffers [[$block findBTerm $port] getNet]
}
set_propagated_clock [all_clocks]

estimate_parasitics -placement
run_hook clock_tree_reports

write_db $::env(RESULTS_DIR)/6_clock_tree.odb
write_def $::env(RESULTS_DIR)/6_clock_tree.def
