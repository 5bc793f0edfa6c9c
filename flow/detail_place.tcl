# Port buffers, electrical repair and detailed placement

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/4_scan_stitch.odb
source flow/libraries.tcl
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook detail_place

# Issue pins
# Each issue data register sits between the staging bits that it selects from, which lie in
# several SRAM slices, so the pins take the east-edge slots of the issue data bus in the
# order of their registers' heights rather than in bit order. A grade that keeps another
# release's pins has them from the floorplan (flow/pin_place.tcl).
set block [ord::get_db_block]
if {$issue_pin_abstract eq ""} {
  set slots {}
  set bits {}
  foreach port [get_ports issue_data*] {
    set box [[$block findBTerm [get_name $port]] getBBox]
    lappend slots [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    if {[llength $registers] != 1} {
      error "[get_name $port] is driven by [llength $registers] registers"
    }
    lappend bits [list [get_name $port] [lindex [[sta::sta_to_db_inst [lindex $registers 0]] getLocation] 1]]
  }
  foreach bit [lsort -integer -index 1 $bits] slot [lsort -real -index 1 $slots] {
    place_pin -pin_name [lindex $bit 0] -layer $pin_layer_we -location $slot -pin_size {0.240 0.024}
  }
}

# Port buffers
# buffer_ports passes over scan_mode and scan_enable, which case analysis holds in this mode,
# so each gets its buffer by hand.
buffer_ports
foreach port {scan_mode scan_enable} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# A grade with a shorter east budget gives the issue ports a stronger buffer.
if {$issue_port_buffer ne ""} {
  set master [[ord::get_db] findMaster $issue_port_buffer]
  foreach port [get_ports {issue_* credit_ready}] {
    foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster $master
      }
    }
  }
}

# Later repair may rebuild an input's buffer into the logic behind it, which leaves the port
# without its buffer, so every input net outside the clocks is kept as it is.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk txf_clk scan_clk}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# The skew schedule's offsets as ideal latency, where the settings ask for them
source flow/skew_schedule.tcl
if {$ideal_schedule_latency} {
  apply_planned_latency
}

# Electrical repair, scan_enable's tree included
estimate_parasitics -placement
repair_design

# Setup repair
repair_timing -setup -setup_margin $setup_margin

detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_placement 5_detail_place

write_db $::env(RESULTS_DIR)/5_detail_place.odb
write_def $::env(RESULTS_DIR)/5_detail_place.def
write_verilog -remove_cells $tap_master $::env(RESULTS_DIR)/5_detail_place.v
