# Hold buffers and SLVT cells of the routed layout

set hold_area_limit 10.0
set slvt_limit 28.0

if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  error "check_cells: DATABASE is not set"
}
if {![file readable $::env(DATABASE)]} {
  error "check_cells: cannot read $::env(DATABASE)"
}
set_thread_count 4
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_cells: $::env(DATABASE) holds no block"
}

# Standard cells without taps, fillers and decaps
# repair_timing -hold names each buffer that it adds holdN, and the name stays when a later
# step resizes the buffer. A cell of that name that is no buffer would make the count
# unreliable, so it stops the check.
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $master_name]} {
      error "check_cells: [$inst getName] is named like a hold buffer but is a $master_name"
    }
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}
if {!$cells} {
  error "check_cells: $::env(DATABASE) holds no standard cells"
}

# Verdicts
set failures 0
proc verdict {pass} {
  if {$pass} {
    return PASS
  }
  incr ::failures
  return FAIL
}

set hold_percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 standard-cell area (%.2f%%), limit under %.0f%%: %s" \
  $hold $hold_area $cell_area $hold_percent $hold_area_limit [verdict [expr {$hold_percent < $hold_area_limit}]]]

set slvt_percent [expr {100.0 * $slvt / $cells}]
puts [format "SLVT cells: %d of %d standard cells (%.2f%%), limit %.0f%%: %s" \
  $slvt $cells $slvt_percent $slvt_limit [verdict [expr {$slvt_percent <= $slvt_limit}]]]

if {$failures} {
  puts "check_cells: $failures of 2 figures failed"
  exit 1
}
puts "check_cells: both figures pass"
