# Functional ECO on the routed database of release 1.0: the patched netlist's logic comes in,
# new registers join the clock leaves and scan chains, new cells are placed around locked ones,
# and only the changed nets are routed again

source flow/settings.tcl
source flow/route_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
source flow/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [master_of $inst]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# First cell before a clock pin that is not a buffer: a clock gate or the clock mux
proc clock_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Cells and places of the release
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
}

# A cell of the release keeps its name, master and place.
proc is_start_cell {inst} {
  set name [$inst getName]
  expr {[dict exists $::start_place $name]
        && [dict get $::start_place $name] eq [list [master_of $inst] {*}[$inst getLocation]]}
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Logic of the patched netlist
# The fillers go first, so that new cells can take their room.
remove_fillers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental
set ::eco_netlist $::env(ECO_NETLIST)
run_hook functional_eco

# New registers
# Each becomes the scan flop of its drive and threshold. It takes the clock leaf of the nearest
# flop on a leaf buffer of its own clock, and follows that flop in its scan chain, so the two
# shift on one clock net.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[is_start_cell $inst] && [string match SDFH* [master_of $inst]]} {
    set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock_driver ne "NULL" && [string match clock_leaf_* [[$clock_driver getInst] getName]]} {
      lappend leaf_flops $inst
    }
  }
}

# The scan load of a flop: the next scan input, lockup latch or scan output, through buffers and
# the inverter pairs of the hold repair
proc scan_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* [master_of $inst]] && $pin eq "SI") || ([string match DLL* [master_of $inst]] && $pin eq "D")} {
      return $iterm
    }
    if {[is_repeater $inst]} {
      set load [scan_load [[$inst findITerm Y] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

# Nearest flop on the same clock source whose scan load is a scan flop
proc nearest {inst candidates source} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    if {[clock_source [[$candidate findITerm CLK] getNet]] ne $source} {
      continue
    }
    set load [scan_load [[$candidate findITerm QN] getNet]]
    if {$load eq "NULL" || [string match *dbBTerm* $load] || ![string match SDFH* [master_of [$load getInst]]]} {
      continue
    }
    set best $candidate
    set best_distance $d
  }
  if {$best eq ""} {
    error "functional ECO: no flop near [$inst getName] on its clock that feeds a scan flop"
  }
  return $best
}

# Chains as the release built them: each flop's chain and segment, checked against the stitch plan
set chain_of {}
set plan {}
set channel [open $::env(SCAN_PLAN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^scan_in\[(\d+)\] scan_out\[\d+\] (\d+) segments (.*)$} $line -> chain length segments]} {
    dict set plan $chain $segments
  }
}
close $channel
foreach chain [lsort -integer [dict keys $plan]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {0}
  while 1 {
    set load [scan_load $net]
    if {$load eq "NULL"} {
      error "functional ECO: chain $chain breaks at [$net getName]"
    }
    if {[string match *dbBTerm* $load]} {
      break
    }
    set inst [$load getInst]
    if {[string match DLL* [master_of $inst]]} {
      lappend segments 0
      set net [[$inst findITerm Q] getNet]
    } else {
      lset segments end [expr {[lindex $segments end] + 1}]
      dict set chain_of [$inst getName] [list $chain [expr {[llength $segments] - 1}]]
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$segments ne [dict get $plan $chain]} {
    error "functional ECO: chain $chain has segments $segments, the plan [dict get $plan $chain]"
  }
}

set new_registers {}
foreach inst [$block getInsts] {
  if {![is_start_cell $inst] && [regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [master_of $inst] -> drive vt]} {
    lappend new_registers [list [$inst getName] $drive $vt]
  }
}
set stitched {}
foreach entry [lsort -index 0 $new_registers] {
  lassign $entry name drive vt
  set inst [$block findInst $name]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set clock [clock_source [dict get $nets CLK]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  set leaf_flop [nearest $flop $leaf_flops $clock]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [[$leaf_flop findITerm CLK] getNet]

  set load [scan_load [[$leaf_flop findITerm QN] getNet]]
  set scan_net [$load getNet]
  $load disconnect
  $load connect [dict get $nets QN]
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect [[$leaf_flop findITerm SE] getNet]
  lappend stitched [list $name [$leaf_flop getName] [[$load getInst] getName]]
  lassign [dict get $chain_of [$leaf_flop getName]] chain segment
  dict set chain_of $name [list $chain $segment]
  set segments [dict get $plan $chain]
  lset segments $segment [expr {[lindex $segments $segment] + 1}]
  dict set plan $chain $segments
}
puts "functional ECO: [llength $stitched] new registers"
set channel [open $eco_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $plan]] {
  set segments [dict get $plan $chain]
  puts $channel "scan_in\[$chain\] scan_out\[$chain\] [tcl::mathop::+ {*}$segments] segments $segments"
}
close $channel
foreach entry $stitched {
  lassign $entry name leaf before
  puts "  $name: clock leaf and chain of $leaf, before $before"
}

# New cells that drive nothing, such as a clock buffer of the new registers before they took
# their leaves
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {[is_start_cell $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} {
      continue
    }
    set loads 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      puts "functional ECO: [$inst getName] ([master_of $inst]) drives nothing and goes"
      odb::dbInst_destroy $inst
      set swept 1
    }
  }
}

# Placement
# Cells of the release are locked while the new ones are legalized around them, and stay locked
# through the repairs. The list lets the last stage free them again.
set locked [open $eco_dir/locked_cells.txt w]
set start_names [open $eco_dir/start_cells.txt w]
dict for {name status} $start_status {
  puts $start_names $name
}
close $start_names
foreach inst [$block getInsts] {
  if {[is_start_cell $inst] && [dict get $start_status [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    puts $locked [$inst getName]
  }
}
close $locked
detailed_placement
check_placement -verbose

# Routing of the nets whose pins changed
set changed 0
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "functional ECO: $changed nets with other pins"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/reports/functional_eco_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0

write_db $eco_dir/12_functional_eco.odb
