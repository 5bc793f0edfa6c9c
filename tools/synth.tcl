# Synthesis of rx_deaggregator at the slow corner
# Words: output folder, then the RTL files in compile order.

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 8

source flow/settings.tcl
source flow/libraries.tcl

# The clock gates are instantiated in clock_gate and may be used there.
unset_dont_use ICGx1_ASAP7_75t_L

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
if {[info exists env(STARTS_PER_BEAT)]} {
  lappend parameters -parameter STARTS_PER_BEAT=$env(STARTS_PER_BEAT)
}
read_rtl -top rx_deaggregator {*}$parameters $sources
link_design rx_deaggregator

read_sdc -read_dir /opt/signoff $func_sdc

# Clock gates are instantiated in clock_gate, and each must stay even where its enable folds.
set_dont_touch [get_cells *u_icg]

# Wrappers whose test-mode muxes keep their own gates, so that the mode's case analysis holds
# them (kept_wrappers, in a grade's settings)
if {[info exists kept_wrappers] && [llength $kept_wrappers]} {
  set_dont_touch [get_cells $kept_wrappers]
}

synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv
write_netlist $out_dir/rx_deaggregator.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

# SLVT share of the standard cells
set standard_cells 0
set slvt_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    incr standard_cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt_cells
    }
  }
}
set share [expr {100.0 * $slvt_cells / $standard_cells}]
set report [open $out_dir/vt_share.rpt w]
puts $report [format "standard cells %d, SLVT %d (%.1f%%)" $standard_cells $slvt_cells $share]
close $report
if {$share > 28.0} {
  error [format "SLVT is %.1f%% of the cells, over the 28%% allowed" $share]
}
