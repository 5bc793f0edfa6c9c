# Global placement, timing-driven at the slow corner

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/2_scan_swap.odb
source flow/libraries.tcl
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
run_hook global_place

# Issue-port band
# The issue bus and credit_ready leave 650 ps of the cycle to the crossbar, so their registers
# must sit beside their east-edge pins. Placed freely, about 90 of them were pulled up to 110 um
# west towards the staging rows, which put two buffer stages on their outputs and stretched the
# clock branch that serves them. They are held in a band along the east edge of the core during
# global placement.
source flow/skew_schedule.tcl
set issue_band_width 30
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [odb::dbRegion_create $block issue_band]
odb::dbBox_create $band [expr {[$core xMax] - [ord::microns_to_dbu $issue_band_width]}] [$core yMin] [$core xMax] [$core yMax]
set registers {}
foreach row [read_skew_targets] {
  if {[dict get $row group] in $clock_issue_groups} {
    lappend registers {*}[schedule_members $row]
  }
}
if {$ideal_schedule_latency} {
  apply_planned_latency
}
foreach name $registers {
  $band addInst [$block findInst $name]
}
puts "issue band: [llength $registers] registers within $issue_band_width um of the east edge"

# A grade that keeps another release's issue pins puts each issue and credit_ready register at
# its pin's height in the band, fixed while the rest is placed around it, since the pin order no
# longer follows this placement.
set seeded {}
if {$issue_registers_at_pins} {
  set band_x [expr {[$core xMax] - [ord::microns_to_dbu [expr {$issue_band_width / 2.0}]]}]
  foreach port [get_ports {issue_* credit_ready}] {
    set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    if {[llength $registers] != 1} {
      error "[get_name $port] is driven by [llength $registers] registers"
    }
    set register [sta::sta_to_db_inst [lindex $registers 0]]
    set box [[$block findBTerm [get_name $port]] getBBox]
    set row_height [[$register getMaster] getHeight]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
    set x [expr {$band_x - ([llength $seeded] % 4 + 1) * [[$register getMaster] getWidth]}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend seeded $register
  }
  puts "issue band: [llength $seeded] issue port registers seeded at their pins' heights"
}

global_placement -timing_driven -density $placement_density
foreach register $seeded {
  $register setPlacementStatus PLACED
}

# The band has done its work once the registers are placed; kept, it would fence every other
# cell (the clock mux and the port buffers among them) out of the east edge.
odb::dbRegion_destroy $band

estimate_parasitics -placement
report_placement 3_global_place

write_db $::env(RESULTS_DIR)/3_global_place.odb
write_def $::env(RESULTS_DIR)/3_global_place.def
