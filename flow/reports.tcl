# Placement reports: slack at the slow corner, worst paths by unit, area and Vt share

proc unit_of {pin_name} {
  set name [string trimleft $pin_name \\]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

proc report_placement {stage} {
  set out $::env(RESULTS_DIR)/reports/$stage
  file mkdir $::env(RESULTS_DIR)/reports

  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out.ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

  # Worst path of each pair of units
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 150] {
    set from [unit_of [get_full_name [$path startpoint]]]
    set to [unit_of [get_full_name [$path endpoint]]]
    set key "$from -> $to"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
  set channel [open $out.units.rpt w]
  puts $channel [format "%-48s %10s  %s" "units" "slack ps" "start -> end"]
  foreach {key value} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $value slack start end
    puts $channel [format "%-48s %10.1f  %s -> %s" $key $slack $start $end]
  }
  close $channel

  # Area and Vt share of the standard cells
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set channel [open $out.summary.rpt w]
  puts $channel [format "wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $channel [format "hold_ps %.1f" [worst_slack -min]]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $channel
  puts [read [set summary [open $out.summary.rpt]]]
  close $summary

  set ::report_stage $stage
  run_hook reports
}
