# Spare cells of release 2.1 on release 2.0's routed database
# Each cluster of flow/spare_cluster.csv goes to its target point of flow/spare_clusters.csv: its
# cells, widest first, take the free sites nearest the point, where free means no cell but filler,
# inside a row, west of the east issue band and clear of the M5 supply straps and their via stacks.
# Fillers under a spare are removed; nothing else of release 2.0 is touched. Every input of a
# spare is tied to the cluster's TIELO cell, every output is left open, and the tie nets are routed
# in the router's incremental session. The gaps are filled again after routing.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/spare_settings.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(SPARE_DIR)/reports
file mkdir $reports

proc microns {dbu} { return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}] }
proc dbu {um} { return [expr {round($um * [$::block getDbUnitsPerMicron])}] }

proc read_table {path} {
  set channel [open $path]
  set header {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $channel
  if {$rows eq ""} { error "spare cells: $path holds no rows" }
  return $rows
}

set cluster_cells [read_table $spare_cluster_file]
set clusters [read_table $spare_clusters_file]

# Rows, by their lower edge: the stretches between macros
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Occupied stretches of each row: every placed cell but filler, and the fillers apart
set occupied {}
set fillers {}
set filler_masters {}
foreach master $filler_cells { dict set filler_masters $master 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
  set box [$inst getBBox]
  set is_filler [dict exists $filler_masters [[$inst getMaster] getName]]
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} { continue }
    if {$is_filler} {
      dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Stretches that no spare may take: the M5 supply straps and their via stacks, widened by the
# keep-out, and everything east of the issue band's edge
set forbidden {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne "M5"} { continue }
      if {[$box getDY] < [dbu $strap_min_length]} { continue }
      lappend forbidden [list [expr {[$box xMin] - [dbu $strap_keepout]}] [expr {[$box xMax] + [dbu $strap_keepout]}] \
        [$box yMin] [$box yMax]]
    }
  }
}
set core [$block getCoreArea]
set band_x [expr {[$core xMax] - [dbu $issue_band_width]}]
set forbidden [lsort -unique $forbidden]
puts "spare cells: [llength $forbidden] M5 strap stretches kept clear, band from x [microns $band_x] um"

# The nearest free place for a cell of the given width to the point (x, y), within the window:
# the cost is the Manhattan distance from the cell's middle to the point
proc free_place {x y width window_x window_y} {
  set best {}
  set low [expr {$x - $window_x}]
  set high [expr {$x + $window_x}]
  dict for {row_y segments} $::rows {
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$dy > $window_y || ($best ne "" && $dy >= [lindex $best 0])} { continue }
    foreach segment $segments {
      set place [segment_place $segment $row_y $x $width $low $high $dy]
      if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
        set best $place
      }
    }
  }
  return $best
}

# The best place in one row segment: the free gaps between cells, straps and the band's edge
proc segment_place {segment row_y x width low high dy} {
  lassign $segment row_x0 row_x1 site_width orient
  set a0 [expr {max($row_x0, $low)}]
  set a1 [expr {min($row_x1, $high, $::band_x)}]
  if {$a1 - $a0 < $width} { return {} }
  set blocked [list [list $a1 $a1]]
  if {[dict exists $::occupied $row_y]} {
    foreach stretch [dict get $::occupied $row_y] {
      lassign $stretch b0 b1
      if {$b1 > $a0 && $b0 < $a1} { lappend blocked $stretch }
    }
  }
  foreach strap $::forbidden {
    lassign $strap b0 b1 s0 s1
    if {$b1 > $a0 && $b0 < $a1 && $s1 > $row_y && $s0 < $row_y + $::row_height} { lappend blocked [list $b0 $b1] }
  }
  set want [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $site_width) * $site_width}]
  set best {}
  set cursor $a0
  foreach stretch [lsort -integer -index 0 $blocked] {
    lassign $stretch b0 b1
    set g0 [expr {$row_x0 + int(ceil(double($cursor - $row_x0) / $site_width)) * $site_width}]
    set g1 [expr {min($b0, $a1)}]
    if {$g1 - $g0 >= $width} {
      set x0 [expr {min(max($want, $g0), $g1 - $width)}]
      set x0 [expr {$row_x0 + int(floor(double($x0 - $row_x0) / $site_width)) * $site_width}]
      if {$x0 >= $g0 && $x0 + $width <= $g1} {
        set cost [expr {abs($x0 + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $row_y $orient]
        }
      }
    }
    set cursor [expr {max($cursor, $b1)}]
  }
  return $best
}

set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental

set placed [open $reports/spare_cells.tsv w]
puts $placed "cluster\tinstance\tmaster\tx_um\ty_um\torient\tdistance_um"
set created 0
set tied 0
set removed_fillers {}
foreach cluster $clusters {
  set name [dict get $cluster cluster]
  set x [dbu [dict get $cluster x_um]]
  set y [dbu [dict get $cluster y_um]]
  # Widest first, so that the flops take the places nearest the point
  set cells {}
  foreach cell $cluster_cells {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "spare cells: no master [dict get $cell master]" }
    for {set index 0} {$index < [dict get $cell count]} {incr index} {
      set suffix [expr {[dict get $cell count] > 1 ? "_$index" : ""}]
      lappend cells [list [$master getWidth] $master spare_${name}_[dict get $cell cell]$suffix [dict get $cell tie]]
    }
  }
  set tie_net [odb::dbNet_create $block spare_${name}_lo]
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    lassign $cell width master inst_name tie
    set place {}
    foreach scale $spare_window_scales {
      set place [free_place $x $y $width [dbu [expr {$spare_window_x * $scale}]] [dbu [expr {$spare_window_y * $scale}]]]
      if {$place ne ""} { break }
    }
    if {$place eq ""} { error "spare cells: no free place for $inst_name near [microns $x] [microns $y] um" }
    lassign $place cost x0 row_y orient
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} { error "spare cells: $inst_name could not be made" }
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED
    dict lappend occupied $row_y [list $x0 [expr {$x0 + $width}]]
    # Fillers under the new cell go
    if {[dict exists $fillers $row_y]} {
      set kept {}
      foreach filler [dict get $fillers $row_y] {
        lassign $filler f0 f1 filler_inst
        if {$f0 < $x0 + $width && $x0 < $f1} {
          lappend removed_fillers [$filler_inst getName]
          odb::dbInst_destroy $filler_inst
        } else {
          lappend kept $filler
        }
      }
      dict set fillers $row_y $kept
    }
    incr created
    puts $placed [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f" $name $inst_name [$master getName] \
      [microns $x0] [microns $row_y] $orient [microns $cost]]
    if {$tie eq "-"} {
      if {[$master getName] eq $tie_lo_master} {
        [$inst findITerm L] connect $tie_net
      }
      continue
    }
    foreach mterm [$master getMTerms] {
      # The flop's clock pin is of type CLOCK, and is tied as well.
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tied
      }
    }
  }
}
close $placed
set channel [open $reports/removed_fillers.txt w]
puts $channel [join [lsort $removed_fillers] \n]
close $channel
puts "spare cells: $created cells in [llength $clusters] clusters, $tied inputs tied, [llength $removed_fillers] fillers removed"

global_connect
check_placement -verbose
pin_access
global_route -end_incremental
detailed_route -output_drc $reports/spare_cells_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0

filler_placement $filler_cells
global_connect
check_placement

write_db $::env(SPARE_DIR)/18_spare_cells.odb
