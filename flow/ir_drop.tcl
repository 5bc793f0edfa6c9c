# Static IR drop estimate of the detailed placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/5_detail_place.odb
source flow/libraries.tcl
read_sdc $func_sdc
source $platform/setRC.tcl

# The macros draw the specification's power, the cells their power at the default activity, and
# the grid is fed all along the M7 supply pins.
set macro_power {fakeram_256x128 5.0e-3 fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(RESULTS_DIR)/reports/ir_drop.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(RESULTS_DIR)/reports/ir_$net.csv
  set worst 0.0
  set channel [open $::env(RESULTS_DIR)/reports/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $report
