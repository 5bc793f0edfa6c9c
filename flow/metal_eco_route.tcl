# Route of release 2.2's changed and new nets with every other wire of release 2.1 held
# (doc/specification.rst, Floorplan, Metal-only changes).
#
# The router moves wires that are already in the design to make way, whatever their wire type, so
# the route runs in a scratch session read from the edited DEF, in which every other net with a
# wire becomes a special net whose shapes are special wires: the router neither routes nor moves
# those, and keeps its wires clear of them. Only the changed and new nets are routed here; the
# stage that follows takes their wiring back into the edited database.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/metal_eco_settings.tcl
set_thread_count $thread_count
set dir $::env(METAL_ECO_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $dir/18_metal_eco_edit.def
set block [ord::get_db_block]

set channel [open $dir/reports/route_nets.txt]
set route_nets [split [string trim [read $channel]] \n]
close $channel
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "metal ECO route: no net $name in the edited DEF" }
  if {[$net getWire] ne "NULL"} { error "metal ECO route: $name still has a wire" }
}

# Every other routed net becomes special, its wire shapes special boxes of the same layers and
# vias at the same places
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_nets} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        if {$via eq "NULL"} { error "metal ECO route: a via of [$net getName] has no definition" }
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $itr -delete
  $shape -delete
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal ECO route: $held nets held as special wires ($held_shapes shapes), [llength $route_nets] nets to route"

set metal_eco_route_args [list -output_drc $dir/reports/metal_eco_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -guide_file $dir/reports/metal_eco_route.guide
run_hook metal_eco_route
detailed_route {*}$metal_eco_route_args

foreach name $route_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "metal ECO route: $name was not routed" }
}
write_def $dir/18_metal_eco_route.def
