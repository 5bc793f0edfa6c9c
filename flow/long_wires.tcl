# Drivers of long routed nets: a net routed longer than long_wire_um from a buffer weaker than
# x6 gets the x12f buffer of the same threshold voltage, and is routed again

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
source flow/libraries.tcl
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
file mkdir $::env(RESULTS_DIR)/reports

# Nets and drivers
# The router's timing reads a slew at the far end of such a net from its own model of the wire,
# which sign-off's reads higher: 176 ps against 321 ps, over the 320 ps limit, for a BUFx3 that
# drove 298 um in release 2.4's first build with the turn mend. A stronger driver leaves only the
# wire's own share of the slew.
set long_wire_um 250
set long_wire_drive 6
set resized {}
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental
remove_fillers
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set length [ord::dbu_to_microns [[$net getWire] getLength]]
  set driver [$net getFirstDriverInst]
  if {$length <= $long_wire_um || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> size vt] || $size >= $long_wire_drive} {
    continue
  }
  set stronger BUFx12f_ASAP7_75t_$vt
  replace_cell [$driver getName] $stronger
  puts [format "long wires: %s, %.1f um, driver %s from %s to %s" [$net getName] $length [$driver getName] \
    $master $stronger]
  lappend resized $net
}
puts "long wires: [llength $resized] drivers resized"

# Legal places, the fillers back, and the changed nets routed again, with the nets of any cell
# that the legalizer moved, inside the router's incremental session
if {[llength $resized]} {
  detailed_placement -max_displacement $max_displacement
}
filler_placement $filler_cells
global_connect
check_placement
foreach net $resized {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/long_wires_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0

write_db $::env(RESULTS_DIR)/13_long_wires.odb
