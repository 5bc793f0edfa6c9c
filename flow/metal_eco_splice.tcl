# Release 2.2, third session: the wiring of the changed and new nets, routed with every other wire
# held (flow/metal_eco_route.tcl), read into the edited database (flow/metal_eco.tcl). Reports the
# nets whose wiring changed, the layers that changed and the router's check of the whole design.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/metal_eco_settings.tcl
source flow/metal_eco_wires.tcl
set_thread_count $thread_count
set dir $::env(METAL_ECO_DIR)
set reports $dir/reports
read_db $dir/18_metal_eco_edit.odb
set block [ord::get_db_block]

set channel [open $reports/route_nets.txt]
set route_nets [split [string trim [read $channel]] \n]
close $channel
set channel [open $reports/changed_nets_old_wires.txt]
set changed_old_wires {}
while {[gets $channel line] >= 0} { dict set changed_old_wires {*}$line }
close $channel

set base_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set base_wires [$net getName] [wire_shapes $net]
}
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# The routed nets' wiring, path by path, from their DEF entries (plain paths, vias of the library
# and RECT patches, which is all that the router writes); read_def -incremental reads no wiring.
proc read_net_wiring {path block} {
  set tech [[$block getDataBase] getTech]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} { error "metal ECO splice: $path has no NETS section" }
  set entries [regexp -all -inline {\n\s*- [^;]*;} [string range $text $start $end]]
  set count 0
  foreach entry $entries {
    set tokens [regexp -all -inline {\S+} $entry]
    set name [string map {\\ {}} [lindex $tokens 1]]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO splice: no net $name" }
    if {[$net getWire] ne "NULL"} { error "metal ECO splice: $name has a wire already" }
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 0} { error "metal ECO splice: $name has no wiring" }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x {}
    set y {}
    set index $at
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED NEW}} {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} { error "metal ECO splice: $name: no layer [lindex $tokens $index]" }
        $encoder newPath $layer ROUTED
        incr index
      } elseif {$token eq "("} {
        set point [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]]
        if {[lindex $point 2] ne ")"} { error "metal ECO splice: $name: a point that does not parse: $point" }
        if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
        if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
        $encoder addPoint $x $y
        incr index 4
      } elseif {$token eq "RECT"} {
        set box [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]]
        if {[lindex $box 0] ne "(" || [lindex $box 5] ne ")"} { error "metal ECO splice: $name: a patch that does not parse" }
        $encoder addRect {*}[lrange $box 1 4]
        incr index 7
      } elseif {$token in {";" "+"}} {
        break
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} { error "metal ECO splice: $name: $token is neither a library via nor a known word" }
        $encoder addTechVia $via
        incr index
      }
    }
    $encoder end
    $encoder -delete
    incr count
  }
  return $count
}
set read_nets [read_net_wiring $dir/18_metal_eco_nets.def $block]
puts "metal ECO splice: wiring of $read_nets nets read"

# Every routed net has its wire; every other net and every cell is as it was
foreach name $route_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "metal ECO splice: $name has no wire" }
}
set moved {}
dict for {name shapes} $base_wires {
  if {$name in $route_nets} { continue }
  if {[wire_shapes [$block findNet $name]] ne $shapes} { lappend moved $name }
}
set displaced 0
foreach inst [$block getInsts] {
  if {[dict get $placements [$inst getName]] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr displaced
  }
}
if {[llength $placements] != [llength [$block getInsts]] * 2 || $displaced} {
  error "metal ECO splice: $displaced cells changed master, place or orientation"
}
set changed_layers {}
foreach name $route_nets {
  set before [expr {[dict exists $changed_old_wires $name] ? [dict get $changed_old_wires $name] : {}}]
  set after [wire_shapes [$block findNet $name]]
  foreach shape [concat $before $after] {
    if {($shape ni $before || $shape ni $after) && [lindex $shape 0] ni $changed_layers} {
      lappend changed_layers [lindex $shape 0]
    }
  }
}
set new_count [expr {[llength $route_nets] - [dict size $changed_old_wires]}]
puts "metal ECO: [dict size $changed_old_wires] nets of release 2.1 and $new_count new nets routed,\
  [llength $moved] other nets moved[expr {$moved eq {} ? {} : ": [join $moved {, }]"}]"
puts "metal ECO: layers changed: [join [lsort $changed_layers] {, }]"
set channel [open $reports/rerouted_nets.txt w]
puts $channel [join [concat $route_nets $moved] \n]
close $channel

# The router's own check of the spliced wiring, and the wiring's connectivity
detailed_route -check_only -output_drc $reports/metal_eco_check_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
set faults [check_wiring]
puts "metal ECO: wiring check: $faults faults"

check_placement
write_db $dir/19_metal_eco.odb
