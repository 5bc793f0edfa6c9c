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
# A register group gets a tap buffer of its own at the mux, which the tree builder treats as a
# sink of the main tree; after the tree is built the tap is moved to the mux output, so its
# registers are clocked early by the depth of the main tree above the tap. The macro group gets
# its offset as pin latency, which the tree builds as skew.
set taps {}
foreach row [read_skew_schedule] {
  set clock [dict get $row clock]
  set mux [lindex [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {$iterm getInst}] 0]
  set root [[lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {[string match port:* [dict get $row members]]} {
    set group [dict get $row group]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tap_buffer] ${group}_clock_tap]
    set tap_net [odb::dbNet_create $block ${group}_clock]
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $tap_net
    $tap setLocation {*}[$mux getLocation]
    $tap setPlacementStatus PLACED
    set count 0
    foreach name [schedule_members $row] {
      foreach iterm [clock_iterms $name] {
        $iterm disconnect
        $iterm connect $tap_net
        incr count
      }
    }
    dict set taps $group [list $tap $root]
    puts "skew schedule: $group $count pins on the tap ${group}_clock_tap"
    continue
  }
  set pins {}
  foreach name [schedule_members $row] {
    foreach iterm [clock_iterms $name] {
      lappend pins [sta_pin $iterm]
    }
  }
  set_clock_latency -clock [get_clocks $clock] [dict get $row offset_ps] $pins
  puts "skew schedule: [dict get $row group] [llength $pins] pins at [dict get $row offset_ps] ps"
}
detailed_placement -max_displacement $max_displacement

# Trees
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook clock_tree
clock_tree_synthesis {*}$cts_args

# Taps to the mux output, and the tree buffers that fed them, which now drive nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [string match clkbuf* [$driver getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}
dict for {group tap_root} $taps {
  lassign $tap_root tap root
  set input [$tap findITerm A]
  set feed [$input getNet]
  $input disconnect
  $input connect $root
  if {$feed ne $root} {
    remove_unloaded $feed
  }
}

# Clock ports
# The tree builder buffers the few microns from each clock port to its mux like any other
# clock net. The mux sits beside the port, so only the root buffer at the port stays, and the
# buffers below it go again.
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
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      bypass_buffers [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set_propagated_clock [all_clocks]

estimate_parasitics -placement
run_hook clock_tree_reports

write_db $::env(RESULTS_DIR)/6_clock_tree.odb
write_def $::env(RESULTS_DIR)/6_clock_tree.def
