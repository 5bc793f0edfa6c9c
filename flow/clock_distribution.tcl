# Clock distribution: compact groups of loads, each driven by one cell at its centre

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a group at the median of its longer side
proc halve_loads {loads} {
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[pin_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end] [expr {$width + $height}]]
}

# Halves a group until each part has at most $limit loads and spans at most $span (width plus
# height, in database units; 0 for no bound)
proc split_loads {loads limit {span 0}} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  lassign [halve_loads $loads] first second extent
  if {[llength $loads] <= $limit && ($span == 0 || $extent <= $span)} {
    return [list $loads]
  }
  return [concat [split_loads $first $limit $span] [split_loads $second $limit $span]]
}

proc load_centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc place_cell_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {block master name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# One level: a buffer for each group of at most $limit loads; returns the buffers' inputs
proc clock_level {block loads limit master prefix {span 0}} {
  set inputs {}
  set index 0
  foreach group [split_loads $loads $limit [ord::microns_to_dbu $span]] {
    set buffer [clock_buffer $block $master ${prefix}_$index]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_cell_at $buffer {*}[load_centre $group]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  puts "clock distribution: $prefix [llength $inputs] buffers for [llength $loads] loads"
  return $inputs
}

proc is_clock_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc is_macro_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}
