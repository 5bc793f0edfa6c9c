# Clock trees for core_clk and txf_clk, with the skew schedule

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
source flow/skew_schedule.tcl
source flow/clock_distribution.tcl
source flow/clock_gate_clones.tcl
set_thread_count $clock_tree_thread_count
read_db $::env(RESULTS_DIR)/5_detail_place.odb
source flow/corner_libraries.tcl
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Clock wires are estimated on the layer that carries most of the tree, not at the platform's
# average over all layers.
set_wire_rc -clock -layer $clock_wire_layer

# Clock muxes
# Each functional clock's mux is the root of its tree, so it moves to the core's edge beside
# the clock port, which keeps the port's wire out of the insertion delay. Synthesis builds the
# mux as an OA222 with the consensus term of a glitch-free mux, (~s | t) & (s | f) & (t | f),
# which takes over 40 ps at the slow corner; the select is static in every mode, so the mux is
# rebuilt as the AND-OR (s & t) | (~s & f) on the same nets, an SLVT AO22.
proc and_or_clock_mux {block mux functional test} {
  set master [[$mux getMaster] getName]
  if {![string match OA222* $master]} {
    error "clock mux [$mux getName] is $master, not the OA222 that synthesis gives"
  }
  set select_high ""
  set select_low ""
  foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
    set nets [lmap pin $pair {[$mux findITerm $pin] getNet}]
    set others [lmap net $nets {expr {$net ne $functional && $net ne $test ? $net : [continue]}}]
    if {[llength $others] != 1} {
      continue
    }
    if {$test in $nets} {
      set select_low [lindex $others 0]
    } elseif {$functional in $nets} {
      set select_high [lindex $others 0]
    }
  }
  if {$select_high eq "" || $select_low eq ""} {
    error "clock mux [$mux getName]: no select of each polarity among its OA222 pairs"
  }
  set output [[$mux findITerm Y] getNet]
  set name [$mux getName]
  odb::dbInst_destroy $mux
  set and_or [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_mux_cell] $name]
  foreach {pin net} [list A1 $select_high A2 $test B1 $select_low B2 $functional Y $output] {
    [$and_or findITerm $pin] connect $net
  }
  return $and_or
}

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
  set mux [and_or_clock_mux $block $mux [$bterm getNet] [[$block findBTerm scan_clk] getNet]]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts "clock mux [$mux getName] of $port moves to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# Clock ports
# Each clock port gets one buffer beside it, which drives its mux.
foreach port $functional_clocks {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [clock_buffer $block $clock_port_buffer clock_port_$port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  [$buffer findITerm A] connect $port_net
  place_cell_at $buffer {*}[pin_location [lindex $loads 0]]
}

# Clock gate copies
clone_clock_gates $block $clock_gate_registers $clock_group_span [[ord::get_db] findMaster $clock_gate_cell]

# Distribution of core_clk
# The leaf level is designed: clock gate copies and leaf buffers drive compact groups of at most
# 24 registers, and each macro clock pin (25 fF on the SRAM models) gets a buffer of its own,
# which keeps the pin's load off the tree.
# The tree builder then joins these few loads from the root buffer. The issue-port registers
# and their lockup latches get a branch of their own from the mux, a root, taps and leaf
# buffers, so they are clocked ahead of the main tree by its depth. Its taps sit at the centres
# of equal stretches of the east band (two of them in release 1.0), and its leaves drive
# clock_issue_registers registers each, so every issue register is three buffers from the mux.
proc mux_output {block port} {
  set port_net [[[$block findInst clock_port_$port] findITerm Y] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return $output
        }
      }
    }
  }
  error "no clock mux behind clock_port_$port"
}

set schedule [read_skew_targets]
set issue_pins {}
foreach row $schedule {
  if {[dict get $row group] in $clock_issue_groups} {
    foreach name [schedule_members $row] {
      lappend issue_pins {*}[clock_iterms $name]
    }
  }
}
set mux_output [mux_output $block core_clk]
set mux_net [$mux_output getNet]
set gate_pins {}
set macro_pins {}
set register_pins {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal] || $iterm in $issue_pins} {
    continue
  }
  if {[is_clock_gate $iterm]} {
    lappend gate_pins $iterm
  } elseif {[is_macro_pin $iterm]} {
    lappend macro_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "clock distribution: [llength $register_pins] registers, [llength $gate_pins] clock gates,\
  [llength $macro_pins] macro pins, [llength $issue_pins] issue-port pins"

proc root_buffer {block master name mux_output} {
  set buffer [clock_buffer $block $master $name]
  [$buffer findITerm A] connect [$mux_output getNet]
  place_cell_at $buffer {*}[pin_location $mux_output]
  return [[$buffer findITerm Y] getNet]
}
set root_net [root_buffer $block $clock_root_buffer clock_root $mux_output]
set leaves [clock_level $block $register_pins $clock_leaf_registers $clock_leaf_buffer clock_leaf $clock_group_span]
set macro_buffers [clock_level $block $macro_pins 1 $clock_macro_buffer clock_macro]
foreach iterm [concat $leaves $gate_pins $macro_buffers] {
  $iterm disconnect
  $iterm connect $root_net
}

set issue_net [root_buffer $block $clock_issue_buffer clock_issue_root $mux_output]
set issue_leaves [clock_level $block $issue_pins $clock_issue_registers $clock_issue_buffer clock_issue_leaf $clock_group_span]
set issue_tap_leaves [expr {([llength $issue_leaves] + $clock_issue_taps - 1) / $clock_issue_taps}]
foreach iterm [clock_level $block $issue_leaves $issue_tap_leaves $clock_issue_buffer clock_issue_tap] {
  $iterm connect $issue_net
}
detailed_placement -max_displacement $max_displacement
check_placement

# The macros' offset goes to the tree builder as pin latency, which it builds as skew.
foreach row [read_skew_targets] {
  if {[string match macro:* [dict get $row members]]} {
    set pins {}
    foreach name [schedule_members $row] {
      foreach iterm [clock_iterms $name] {
        lappend pins [sta_pin $iterm]
      }
    }
    set_clock_latency -clock [get_clocks [dict get $row clock]] [dict get $row offset_ps] $pins
  }
}

# Trees
# The builder joins the main tree's loads under clock_root and builds txf_clk's tree; the
# nets below the designed leaves and the issue branch are not its to build.
set txf_mux_net [[[mux_output $block txf_clk] getNet] getName]
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [list [$root_net getName] $txf_mux_net]]
run_hook clock_tree
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $max_displacement


estimate_parasitics -placement
run_hook clock_tree_reports

write_db $::env(RESULTS_DIR)/6_clock_tree.odb
write_def $::env(RESULTS_DIR)/6_clock_tree.def
