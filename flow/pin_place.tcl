# Pin placement by side

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Spreads ports evenly along one edge between two coordinates, on the layer's track grid.
proc spread_pins {names side layer from to} {
  global die_x1 die_y1
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$side in {west east} ? [$tracks getGridY] : [$tracks getGridX]}]
  set offset [ord::dbu_to_microns [lindex $lines 0]]
  set pitch [expr {[ord::dbu_to_microns [lindex $lines 1]] - $offset}]
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on $side between $from and $to um"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set on_track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $side {
      west  { set location [list 0.120 $on_track] }
      east  { set location [list [expr {$die_x1 - 0.120}] $on_track] }
      south { set location [list $on_track 0.120] }
      north { set location [list $on_track [expr {$die_y1 - 0.120}]] }
    }
    set size [expr {$side in {west east} ? {0.240 0.024} : {0.024 0.240}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

set middle_y [expr {($core_y0 + $core_y1) / 2}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]

# West: frame data bits rise from south to north, with the beat controls at mid-height
set frame_low [port_names {frame_data[*]}]
set frame_high [lrange $frame_low 512 end]
set frame_low [lrange $frame_low 0 511]
spread_pins $frame_low west $pin_layer_we $core_y0 [expr {$middle_y - 1.0}]
spread_pins [port_names {frame_valid frame_first frame_last frame_error}] west $pin_layer_we \
  [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]
spread_pins $frame_high west $pin_layer_we [expr {$middle_y + 1.0}] $core_y1

# East: core_clk at mid-height between the issue controls and the credit return
place_pin -pin_name core_clk -layer $pin_layer_we -location [list [expr {$die_x1 - 0.120}] $middle_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary
set issue_low [port_names {issue_data[*]}]
set issue_high [lrange $issue_low 512 end]
set issue_low [lrange $issue_low 0 511]
spread_pins $issue_low east $pin_layer_we $core_y0 [expr {$middle_y - 3.0}]
spread_pins [port_names {issue_valid issue_start[*] issue_end[*] issue_class[*]}] east $pin_layer_we \
  [expr {$middle_y - 3.0}] [expr {$middle_y - 0.5}]
spread_pins [port_names {credit_ready credit_posted[*] credit_nonposted[*] credit_completion[*]}] east $pin_layer_we \
  [expr {$middle_y + 0.5}] [expr {$middle_y + 3.0}]
spread_pins $issue_high east $pin_layer_we [expr {$middle_y + 3.0}] $core_y1

# North: register port over the west half, txf_clk and the acknowledgements over the east half
spread_pins [port_names {reg_request reg_write reg_address[*] reg_write_data[*] reg_acknowledge reg_read_data[*]}] \
  north $pin_layer_ns [expr {$middle_x - 60.0}] [expr {$middle_x - 2.0}]
spread_pins [port_names {txf_clk txf_reset_n}] north $pin_layer_ns [expr {$middle_x - 2.0}] [expr {$middle_x + 2.0}]
spread_pins [port_names {ack_valid ack_source[*] ack_sequence[*] ack_nonposted_grant[*] ack_completion_grant[*]}] \
  north $pin_layer_ns [expr {$middle_x + 2.0}] [expr {$middle_x + 40.0}]

# South: resets and scan controls in the west band, chains interleaved in and out below the field
spread_pins [port_names {core_reset_n scan_clk scan_mode scan_enable}] south $pin_layer_ns \
  $core_x0 [expr {$core_x0 + 10.0}]
set chain_pins {}
foreach chain_in [port_names {scan_in[*]}] chain_out [port_names {scan_out[*]}] {
  lappend chain_pins $chain_in $chain_out
}
spread_pins $chain_pins south $pin_layer_ns [expr {$core_x0 + 10.0}] [expr {$core_x1 - 10.0}]

# A grade that drops into the same top keeps the issue data pins of the release whose abstract
# the settings name, since the order of those pins follows that release's placement.
if {$issue_pin_abstract ne ""} {
  set channel [open $issue_pin_abstract]
  set pin ""
  set placed 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*PIN (issue_data\[[0-9]+\])} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      place_pin -pin_name $pin -layer $pin_layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      set pin ""
      incr placed
    }
  }
  close $channel
  if {$placed != [llength [get_ports issue_data*]]} {
    error "$issue_pin_abstract places $placed issue data pins, not [llength [get_ports issue_data*]]"
  }
}
