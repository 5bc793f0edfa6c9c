# Spare cells of release 2.1 on release 2.0's routed database
# Each cluster of flow/spare_cluster.csv goes to its target point of flow/spare_clusters.csv: its
# cells, widest first, take the free sites nearest the point, where free means no cell but filler,
# inside a row, west of the east issue band and clear of the M5 supply straps and their via stacks.
# A place is taken only where release 2.0's M2 wiring leaves the cell's own M2 shapes clear and
# each pin that is to be connected free M2 track lengths over it, so that the router reaches the
# spares without moving a wire of release 2.0 out of the way.
# Fillers under a spare are removed; nothing else of release 2.0 is touched. Every input of a
# spare is tied to the cluster's TIELO cell, every output is left open, and the tie nets are routed
# in the router's incremental session. The gaps are filled again after routing.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/spare_settings.tcl
if {[info exists ::env(SPARE_TRIAL_SETTINGS)]} { source $::env(SPARE_TRIAL_SETTINGS) }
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

# Occupied stretches of each row: every placed cell but filler, and the fillers apart; read anew
# in each round of the stage below
set filler_masters {}
foreach master $filler_cells { dict set filler_masters $master 1 }
proc scan_rows {} {
  set ::occupied {}
  set ::fillers {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { continue }
    set box [$inst getBBox]
    set is_filler [dict exists $::filler_masters [[$inst getMaster] getName]]
    for {set y [expr {[$box yMin] - ([$box yMin] % $::row_height)}]} {$y < [$box yMax]} {incr y $::row_height} {
      if {![dict exists $::rows $y]} { continue }
      if {$is_filler} {
        dict lappend ::fillers $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
      }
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

# Release 2.0's M2 use, track by track: its signal wires on M2 and the M2 pads of its V1 and V2
# vias, as merged x stretches of each M2 track that they come within a pad and a spacing of
set m2_layer [[$db getTech] findLayer M2]
set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2_layer] getGridY]]
set m2_reach [dbu $spare_m2_reach]
set m2_use {}
proc m2_tracks_near {y0 y1 reach} {
  set index [lsearch -bisect -integer $::m2_tracks [expr {$y0 - $reach}]]
  if {$index < 0 || [lindex $::m2_tracks $index] <= $y0 - $reach} { incr index }
  set near {}
  foreach track [lrange $::m2_tracks $index end] {
    if {$track >= $y1 + $reach} { break }
    lappend near $track
  }
  return $near
}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m2_shapes 0
# Release 2.0's M2 and M3 wire length over bins of two sites across and a row up, each net weighted
# by how often it switches without a workload (the quiet points below)
set quiet_bin_x [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set quiet_bin_y $row_height
proc quiet_add {shape weight} {
  set layer [[$shape getTechLayer] getName]
  if {$layer eq "M2"} {
    set iy [expr {(([$shape yMin] + [$shape yMax]) / 2) / $::quiet_bin_y}]
    set a [$shape xMin]
    set b [$shape xMax]
    for {set ix [expr {$a / $::quiet_bin_x}]} {$ix * $::quiet_bin_x < $b} {incr ix} {
      set overlap [expr {min($b, ($ix + 1) * $::quiet_bin_x) - max($a, $ix * $::quiet_bin_x)}]
      set ::quiet($ix,$iy) [expr {[info exists ::quiet($ix,$iy)] ? $::quiet($ix,$iy) + $overlap * $weight : $overlap * $weight}]
    }
  } elseif {$layer eq "M3"} {
    set ix [expr {(([$shape xMin] + [$shape xMax]) / 2) / $::quiet_bin_x}]
    set a [$shape yMin]
    set b [$shape yMax]
    for {set iy [expr {$a / $::quiet_bin_y}]} {$iy * $::quiet_bin_y < $b} {incr iy} {
      set overlap [expr {min($b, ($iy + 1) * $::quiet_bin_y) - max($a, $iy * $::quiet_bin_y)}]
      set ::quiet($ix,$iy) [expr {[info exists ::quiet($ix,$iy)] ? $::quiet($ix,$iy) + $overlap * $weight : $overlap * $weight}]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set weight [expr {[$net getSigType] eq "CLOCK" ? $spare_clock_weight : 1}]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {![$shape isVia]} { quiet_add $shape $weight }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "spare cells: a via of [$net getName] is not a technology via" }
      if {[[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2"} { continue }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    foreach track [m2_tracks_near [$shape yMin] [$shape yMax] $m2_reach] {
      dict lappend m2_use $track [list [$shape xMin] [$shape xMax]]
    }
    incr m2_shapes
  }
}
# Merged and sorted: the starts and ends of each track's stretches, for a search by halves
set m2_free {}
dict for {track stretches} $m2_use {
  set starts {}
  set ends {}
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch a b
    if {$ends ne "" && $a <= [lindex $ends end]} {
      lset ends end [expr {max([lindex $ends end], $b)}]
    } else {
      lappend starts $a
      lappend ends $b
    }
  }
  dict set m2_free $track [list $starts $ends]
}
unset m2_use
puts "spare cells: $m2_shapes M2 shapes of release 2.0 on [dict size $m2_free] M2 tracks"

# True if release 2.0 has no M2 within the spacing of the stretch x0..x1 of the track
proc m2_clear {track x0 x1} {
  if {![dict exists $::m2_free $track]} { return 1 }
  lassign [dict get $::m2_free $track] starts ends
  set index [lsearch -bisect -integer $starts [expr {$x1 + $::m2_spacing}]]
  if {$index < 0} { return 1 }
  return [expr {[lindex $ends $index] <= $x0 - $::m2_spacing}]
}
set m2_spacing [dbu $spare_m2_spacing]

# Each master's M2 shapes (pins and obstructions) and the M1 shapes of the pins that the stage
# connects (inputs, and the tie cell's output), in the master's own frame
set masters {}
proc master_shapes {master} {
  set name [$master getName]
  if {[dict exists $::masters $name]} { return [dict get $::masters $name] }
  set m2 {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set connected [expr {[$mterm getIoType] eq "INPUT" || $name eq $::tie_lo_master}]
    set m1 {}
    set on_m2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M2"} { lappend m2 $rect; set on_m2 1 }
        if {$layer eq "M1"} { lappend m1 $rect }
      }
    }
    # A pin with an M2 shape is reached on that shape, which must be clear itself.
    if {$connected && !$on_m2} { lappend pins [list [$mterm getName] $m1] }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes [list [$master getHeight] $m2 $pins]
  dict set ::masters $name $shapes
  return $shapes
}

# A rectangle of the master's frame at x0 in the row at row_y, by the row's orientation
proc placed_rect {rect x0 row_y height orient} {
  lassign $rect a b c d
  switch -- $orient {
    R0 { return [list [expr {$x0 + $a}] [expr {$row_y + $b}] [expr {$x0 + $c}] [expr {$row_y + $d}]] }
    MX { return [list [expr {$x0 + $a}] [expr {$row_y + $height - $d}] [expr {$x0 + $c}] [expr {$row_y + $height - $b}]] }
    default { error "spare cells: rows of orientation $orient are not handled" }
  }
}

# True if the master at x0 in the row leaves release 2.0's M2 clear of its own M2 shapes and each
# connected pin has a V1 place on at least spare_access_tracks M2 tracks with free M2 around it
proc access_ok {master x0 row_y orient} {
  lassign [master_shapes $master] height m2 pins
  foreach rect $m2 {
    lassign [placed_rect $rect $x0 $row_y $height $orient] a b c d
    foreach track [m2_tracks_near $b $d $::m2_reach] {
      if {![m2_clear $track $a $c]} { return 0 }
    }
  }
  foreach pin $pins {
    lassign $pin name m1
    set free {}
    set places {}
    foreach rect $m1 {
      lassign [placed_rect $rect $x0 $row_y $height $orient] a b c d
      if {$c - $a < $::via_width} { continue }
      foreach track [m2_tracks_near $b $d 0] {
        if {$track - $::via_height / 2 < $b || $track + $::via_height / 2 > $d} { continue }
        dict set places $track 1
        if {[m2_clear $track [expr {$a - $::via_pad}] [expr {$c + $::via_pad}]]} { dict set free $track 1 }
      }
    }
    if {[dict size $free] < min($::spare_access_tracks, [dict size $places])} { return 0 }
  }
  return 1
}
set via_width [dbu $spare_via_width]
set via_height [dbu $spare_via_height]
set via_pad [dbu $spare_via_pad]

# The nearest free place for the master to the point (x, y), within the window: the cost is the
# distance from the cell's middle to the point across plus spare_row_weight times the distance up
# or down
proc free_place {x y master window_x window_y} {
  set width [$master getWidth]
  set best {}
  set low [expr {$x - $window_x}]
  set high [expr {$x + $window_x}]
  dict for {row_y segments} $::rows {
    set dy [expr {abs($row_y + $::row_height / 2.0 - $y)}]
    if {$dy > $window_y} { continue }
    set dy [expr {$dy * $::spare_row_weight}]
    if {$best ne "" && $dy >= [lindex $best 0]} { continue }
    foreach segment $segments {
      set place [segment_place $segment $row_y $x $master $width $low $high $dy [lindex $best 0]]
      if {$place ne "" && ($best eq "" || [lindex $place 0] < [lindex $best 0])} {
        set best $place
      }
    }
  }
  return $best
}

# The best place in one row segment: the free gaps between cells, straps and the band's edge, and
# in each gap the site nearest the point where the master's pins can be reached
proc segment_place {segment row_y x master width low high dy bound} {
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
      set first $g0
      set last [expr {$row_x0 + int(floor(double($g1 - $width - $row_x0) / $site_width)) * $site_width}]
      set start [expr {min(max($want, $first), $last)}]
      # Outward from the site nearest the point, while the cost can still beat the best so far
      for {set step 0} {1} {incr step} {
        set left [expr {$start - $step * $site_width}]
        set right [expr {$start + $step * $site_width}]
        if {$left < $first && $right > $last} { break }
        set limit [expr {min($step == 0 ? 0 : abs($left + $width / 2.0 - $x), abs($right + $width / 2.0 - $x)) + $dy}]
        if {$step > 0 && (($best ne "" && $limit >= [lindex $best 0]) || ($bound ne "" && $limit >= $bound))} { break }
        set found {}
        foreach x0 [expr {$step == 0 ? [list $start] : [list $left $right]}] {
          if {$x0 < $first || $x0 > $last} { continue }
          if {![access_ok $master $x0 $row_y $orient]} { continue }
          set cost [expr {abs($x0 + $width / 2.0 - $x) + $dy}]
          if {$found eq "" || $cost < [lindex $found 0]} { set found [list $cost $x0 $row_y $orient] }
        }
        if {$found ne ""} {
          if {$best eq "" || [lindex $found 0] < [lindex $best 0]} { set best $found }
          break
        }
      }
    }
    set cursor [expr {max($cursor, $b1)}]
  }
  return $best
}

set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Each cluster's cells, widest first, at the free places nearest its point, with their inputs tied
proc place_clusters {} {
  global clusters cluster_cells db block spare_window_scales spare_window_x spare_window_y tie_lo_master
  global occupied fillers
  set placed [open $::reports/spare_cells.tsv w]
  puts $placed "cluster\tinstance\tmaster\tx_um\ty_um\torient\tdistance_um"
  set created 0
  set tied 0
  set removed_fillers {}
  foreach cluster $clusters {
    set name [dict get $cluster cluster]
    lassign [dict get $::quiet_points $name] x y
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
        set place [free_place $x $y $master [dbu [expr {$spare_window_x * $scale}]] [dbu [expr {$spare_window_y * $scale}]]]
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
      set distance [expr {abs($x0 + $width / 2.0 - $x) + abs($row_y + $::row_height / 2.0 - $y)}]
      puts $placed [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f" $name $inst_name [$master getName] \
        [microns $x0] [microns $row_y] $orient [microns $distance]]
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
  set channel [open $::reports/removed_fillers.txt w]
  puts $channel [join [lsort $removed_fillers] \n]
  close $channel
  puts "spare cells: $created cells in [llength $clusters] clusters, $tied inputs tied, [llength $removed_fillers] fillers removed"

}

# Release 2.0's wiring, net by net, as its shapes: what the rounds below compare against
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  $itr -delete
  $shape -delete
  return $shapes
}
set old_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  dict set old_wires [$net getName] [wire_shapes $net]
}
puts "spare cells: [dict size $old_wires] routed nets of release 2.0 held"

# Quiet points (flow/spare_settings.tcl): each cluster's point moves, within the radius, to the box
# with the least weighted M2 and M3 wiring of release 2.0 that holds enough fillers; ties go to the
# point nearer the plan's
scan_rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {row_y stretches} $fillers {
  set iy [expr {$row_y / $quiet_bin_y}]
  foreach filler $stretches {
    lassign $filler a b
    for {set ix [expr {$a / $quiet_bin_x}]} {$ix * $quiet_bin_x < $b} {incr ix} {
      set overlap [expr {double(min($b, ($ix + 1) * $quiet_bin_x) - max($a, $ix * $quiet_bin_x)) / $site_width}]
      set free($ix,$iy) [expr {[info exists free($ix,$iy)] ? $free($ix,$iy) + $overlap : $overlap}]
    }
  }
}
set cluster_sites 0
foreach cell $cluster_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "spare cells: no master [dict get $cell master]" }
  incr cluster_sites [expr {[dict get $cell count] * [$master getWidth] / $site_width}]
}
set quiet_need [expr {$spare_quiet_free * $cluster_sites}]
lassign $spare_quiet_box box_w box_h
set half_x [expr {[dbu $box_w] / 2}]
set half_y [expr {[dbu $box_h] / 2}]
set radius [dbu $spare_quiet_radius]
proc quiet_box {cx cy} {
  set wiring 0.0
  set sites 0.0
  for {set ix [expr {($cx - $::half_x) / $::quiet_bin_x}]} {$ix * $::quiet_bin_x < $cx + $::half_x} {incr ix} {
    for {set iy [expr {($cy - $::half_y) / $::quiet_bin_y}]} {$iy * $::quiet_bin_y < $cy + $::half_y} {incr iy} {
      if {[info exists ::quiet($ix,$iy)]} { set wiring [expr {$wiring + $::quiet($ix,$iy)}] }
      if {[info exists ::free($ix,$iy)]} { set sites [expr {$sites + $::free($ix,$iy)}] }
    }
  }
  return [list [expr {$wiring / [$::block getDbUnitsPerMicron]}] $sites]
}
set quiet_points {}
set points_report [open $reports/spare_points.tsv w]
puts $points_report "cluster\tplan_x_um\tplan_y_um\tx_um\ty_um\tmoved_um\tplan_wiring_um\twiring_um\tfree_sites"
set wiring_plan_total 0.0
set wiring_total 0.0
foreach cluster $clusters {
  set name [dict get $cluster cluster]
  set px [dbu [dict get $cluster x_um]]
  set py [dbu [dict get $cluster y_um]]
  lassign [quiet_box $px $py] plan_wiring plan_sites
  set best {}
  set steps_x [expr {$radius / $quiet_bin_x}]
  set steps_y [expr {$radius / $quiet_bin_y}]
  for {set j -$steps_y} {$j <= $steps_y} {incr j} {
    for {set i -$steps_x} {$i <= $steps_x} {incr i} {
      set moved [expr {abs($i) * $quiet_bin_x + abs($j) * $quiet_bin_y}]
      if {$moved > $radius} { continue }
      set cx [expr {$px + $i * $quiet_bin_x}]
      set cy [expr {$py + $j * $quiet_bin_y}]
      if {$cx + $half_x > $band_x || $cx - $half_x < [$core xMin] || $cy - $half_y < [$core yMin] || $cy + $half_y > [$core yMax]} { continue }
      lassign [quiet_box $cx $cy] wiring sites
      if {$sites < $quiet_need} { continue }
      if {$best eq "" || $wiring < [lindex $best 0] || ($wiring == [lindex $best 0] && $moved < [lindex $best 1])} {
        set best [list $wiring $moved $cx $cy $sites]
      }
    }
  }
  if {$best eq ""} { set best [list $plan_wiring 0 $px $py $plan_sites] }
  lassign $best wiring moved cx cy sites
  dict set quiet_points $name [list $cx $cy]
  set wiring_plan_total [expr {$wiring_plan_total + $plan_wiring}]
  set wiring_total [expr {$wiring_total + $wiring}]
  puts $points_report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f\t%.1f\t%.0f" $name [microns $px] [microns $py] \
    [microns $cx] [microns $cy] [microns $moved] $plan_wiring $wiring $sites]
}
close $points_report
puts [format "spare cells: quiet points, weighted M2 and M3 wiring over the boxes %.0f um at the plan's points, %.0f um at the quiet points" \
  $wiring_plan_total $wiring_total]
array unset quiet
array unset free

# Rounds: place, tie and route; where the router moved a wire of release 2.0 to reach a spare,
# the round is taken back, the stretch of row around the moved wire's changed shapes is kept free
# of spares, and the next round places again. The last round's result stays in any case. Taking a
# round back, and holding release 2.0's nets in the route, are the router's own (hooks).
set spare_held_nets [dict keys $old_wires]
for {set round 1} {$round <= $spare_rounds} {incr round} {
  run_hook spare_round_begin
  scan_rows
  global_route -start_incremental
  place_clusters
  global_connect
  check_placement -verbose
  pin_access
  global_route -end_incremental
  set spare_route_args [list -output_drc $reports/spare_cells_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0]
  run_hook spare_route
  detailed_route {*}$spare_route_args
  set moved {}
  set changed {}
  dict for {name shapes} $old_wires {
    set now [wire_shapes [$block findNet $name]]
    if {$now eq $shapes} { continue }
    lappend moved $name
    foreach shape $shapes {
      if {$shape ni $now} { lappend changed [lrange $shape 1 end] }
    }
    foreach shape $now {
      if {$shape ni $shapes} { lappend changed [lrange $shape 1 end] }
    }
  }
  puts "spare cells: round $round, [llength $moved] nets of release 2.0 moved[expr {$moved eq {} ? {} : ": [join $moved {, }]"}]"
  if {$moved eq "" || $round == $spare_rounds} {
    run_hook spare_round_keep
    break
  }
  set spare_round_taken_back 0
  run_hook spare_round_undo
  if {!$spare_round_taken_back} {
    error "spare cells: round $round moved [llength $moved] nets of release 2.0, and no hook takes a round back"
  }
  foreach rect $changed {
    lassign $rect x0 y0 x1 y1
    set margin [dbu $spare_moved_margin]
    lappend forbidden [list [expr {$x0 - $margin}] [expr {$x1 + $margin}] [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
  }
}
set channel [open $reports/moved_nets.txt w]
puts $channel [join $moved \n]
close $channel

filler_placement $filler_cells
global_connect
check_placement

write_db $::env(SPARE_DIR)/18_spare_cells.odb
