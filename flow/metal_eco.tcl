# Release 2.2 on release 2.1's routed database, first of three sessions: the netlist edit of
# flow/metal_eco_change.csv, with the changed nets' wires taken off. flow/metal_eco_route.tcl
# routes the changed and new nets with every other wire held, and flow/metal_eco_splice.tcl takes
# their wiring into this session's database. No cell or filler is added, removed or moved, so only
# the metal and via layers change.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/metal_eco_settings.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
set block [ord::get_db_block]
set reports $::env(METAL_ECO_DIR)/reports
file mkdir $reports

# Release 2.1's wiring, net by net
source flow/metal_eco_wires.tcl
set old_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  dict set old_wires [$net getName] [wire_shapes $net]
}
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# Edit
# A pin that leaves a net would keep that net's old wire on it, so the changed nets lose their
# wires and are routed again whole, in a session of their own (flow/metal_eco_route.tcl).
global_route -start_incremental
source flow/metal_eco_edit.tcl
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set displaced 0
foreach inst [$block getInsts] {
  if {[dict get $placements [$inst getName]] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr displaced
  }
}
if {[llength $placements] != [llength [$block getInsts]] * 2 || $displaced} {
  error "metal ECO: $displaced cells changed master, place or orientation"
}

# The nets to route, and the old wires of the changed ones for the report of changed layers
set channel [open $reports/route_nets.txt w]
puts $channel [join [concat $changed_nets $new_nets] \n]
close $channel
set channel [open $reports/changed_nets_old_wires.txt w]
foreach name $changed_nets {
  puts $channel [list $name [dict get $old_wires $name]]
}
close $channel
set channel [open $reports/spare_used.txt w]
puts $channel [join $used_spares \n]
close $channel

write_db $::env(METAL_ECO_DIR)/18_metal_eco_edit.odb
write_def $::env(METAL_ECO_DIR)/18_metal_eco_edit.def
