# Final views of the recovery: cells of release 1.1 free again, new cells named apart, and the
# database, DEF, netlist and parasitics written

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(RECOVERY_DIR)/17_recovery_shift.odb
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set channel [open $path]
  while {[gets $channel name] >= 0} {
    dict set names $name 1
  }
  close $channel
  return $names
}

set locked [read_names $::env(RECOVERY_DIR)/locked_cells.txt]
set start [read_names $::env(RECOVERY_DIR)/start_cells.txt]
set freed 0
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locked $name]} {
    $inst setPlacementStatus PLACED
    incr freed
  } elseif {![dict exists $start $name] && ![string match FILLER_* $name] && ![string match scan_lockup_* $name]
            && ![regexp {^hold[0-9]+$} $name]} {
    # Cells that the repairs added take the recovery's prefix, so that they are told from the
    # release's.
    $inst rename recovery_$name
    incr renamed
  }
}
puts "recovery: $freed cells of release 1.1 freed, $renamed repair cells renamed"

# Cells of release 1.1 that the recovery removed, for the sign-off's list of allowed changes
set removed [open $::env(RECOVERY_DIR)/reports/removed_cells.txt w]
set count 0
foreach name [lsort [dict keys $start]] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    puts $removed [string map {\\ ""} $name]
    incr count
  }
}
close $removed
puts "recovery: $count cells of release 1.1 removed"

set final $::env(RECOVERY_DIR)/final
file mkdir $final
write_db $final/rx_deaggregator.odb
write_def $final/rx_deaggregator.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final/rx_deaggregator.v

# The kit has one set of extraction rules, which the slow and the fast corner share.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/rx_deaggregator.spef

report_placement final
