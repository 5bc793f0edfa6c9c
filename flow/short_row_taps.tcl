# Taps for short rows
# The tap step can leave a row under about 14 um beside a macro without a tap, such as one in an
# SRAM pin channel, so every row that has none gets one at its middle.

set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $row_y]} {
    foreach tap_x [dict get $taps_by_row $row_y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set middle [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap getWidth]) / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $middle $row_y
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Added $added taps in short rows"
