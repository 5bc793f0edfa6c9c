# Release 2.2 on release 2.1's routed database: the netlist edit of flow/metal_eco_change.csv,
# with the changed and new nets routed in the router's incremental session. No cell or filler is
# added, removed or moved, so only the metal and via layers change.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/metal_eco_settings.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
set block [ord::get_db_block]
set reports $::env(METAL_ECO_DIR)/reports
file mkdir $reports

# Release 2.1's wiring, net by net, to find what the route moves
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
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Edit and route
# A pin that leaves a net would keep that net's old wire on it, so the changed nets lose their
# wires and are routed again whole.
global_route -start_incremental
source flow/metal_eco_edit.tcl
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set metal_eco_held_nets [lmap name [dict keys $old_wires] {expr {$name in $changed_nets ? [continue] : $name}}]
set metal_eco_route_args [list -output_drc $reports/metal_eco_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0]
run_hook metal_eco_route
detailed_route {*}$metal_eco_route_args

# Nets rerouted, and every cell where it was
set moved {}
dict for {name shapes} $old_wires {
  if {$name in $changed_nets} { continue }
  if {[wire_shapes [$block findNet $name]] ne $shapes} { lappend moved $name }
}
set changed_layers {}
foreach name $changed_nets {
  set before [dict get $old_wires $name]
  set after [wire_shapes [$block findNet $name]]
  foreach shape [concat $before $after] {
    if {($shape ni $before || $shape ni $after) && [lindex $shape 0] ni $changed_layers} {
      lappend changed_layers [lindex $shape 0]
    }
  }
}
foreach name $new_nets {
  foreach shape [wire_shapes [$block findNet $name]] {
    if {[lindex $shape 0] ni $changed_layers} { lappend changed_layers [lindex $shape 0] }
  }
}
set displaced 0
foreach inst [$block getInsts] {
  if {[dict get $placements [$inst getName]] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr displaced
  }
}
if {[llength $placements] != [llength [$block getInsts]] * 2 || $displaced} {
  error "metal ECO: $displaced cells changed master, place or orientation"
}
puts "metal ECO: [llength $changed_nets] nets of release 2.1 and [llength $new_nets] new nets routed,\
  [llength $moved] other nets moved[expr {$moved eq {} ? {} : ": [join $moved {, }]"}]"
puts "metal ECO: layers changed: [join [lsort $changed_layers] {, }]"

set channel [open $reports/rerouted_nets.txt w]
puts $channel [join [concat $changed_nets $new_nets $moved] \n]
close $channel
set channel [open $reports/spare_used.txt w]
puts $channel [join $used_spares \n]
close $channel

check_placement
write_db $::env(METAL_ECO_DIR)/19_metal_eco.odb
