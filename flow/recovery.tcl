# Power and area recovery of release 1.2 on the routed database of release 1.1: the hold and scan
# padding that the plan removes, lockup latches at the chain tails, threshold swaps and smaller
# drives. Only the nets whose pins change or move are routed again.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/recovery_settings.tcl
source flow/reports.tcl
set_thread_count $thread_count
read_db $::env(START_DB)
source flow/corner_libraries.tcl
source $platform/setRC.tcl
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set recovery_dir $::env(RECOVERY_DIR)
set plan_dir $::env(PLAN_DIR)

proc master_of {inst} {
  [$inst getMaster] getName
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "recovery: [$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "recovery: [$inst getName] has no input"
}

# Start state
set start_place {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "recovery: start setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Cells that keep their master: the lockup latches, the synchronizers' flops, clock gates, every
# other cell on a clock net, cells on a port's net, and cells that the functional mode does not
# time, such as the scan_clk feed and the scan_enable tree. Scan flops may change, since a
# smaller or slower flop leaves the tree's cells as they are and only loads its leaf less.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

proc worst_setup {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {([$iterm isOutputSignal] || [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc worst_hold_beside {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slack [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# This session times the functional mode only. The shift mode's own paths, such as the reset
# pins straight into the logic while scan_mode is high, are held by the analysis of release 1.1:
# a cell with less shift-mode setup slack than that at SS keeps its master.
set shift_slack {}
set channel [open $::env(ANALYSIS_DIR)/shift_SS/cells.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master vt area clock setup hold
  dict set shift_slack $name $setup
}
close $channel

proc keeps_master {inst} {
  set name [$inst getName]
  if {([dict exists $::clock_cells $name] && ![string match SDFH* [master_of $inst]]) || [on_port $inst]
      || ![dict exists $::start_place $name]
      || [regexp {^(DFF|DLL|DHL|ICG|HB|TIE|TAPCELL|FILLER|DECAP)} [master_of $inst]]} {
    return 1
  }
  if {![dict exists $::shift_slack $name]} {
    error "recovery: $name has no row in the shift-mode analysis"
  }
  set shift [dict get $::shift_slack $name]
  expr {$shift ne "NA" && $shift < $::recovery_shift_slack}
}

# Padding that the plan removes
# Each delay cell goes, and its loads take its input net. The plan has checked every endpoint
# behind it in both modes at both corners; the live timing checks it again here, with the
# padding already removed, and puts the cell back where a load would lose the hold margin.
remove_fillers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental

proc worst_hold {pins} {
  set worst 1e30
  foreach name $pins {
    set slack [get_property [get_pins $name] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set removed {}
set restored {}
foreach name [read_lines $plan_dir/remove.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "recovery: the plan removes $name, which is not in the database"
  }
  set input [input_iterm $inst]
  set output [output_iterm $inst]
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]] || [llength [$input_net getBTerms]]} {
    error "recovery: the plan removes $name, which is next to a port"
  }
  set cell [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$input getMTerm] getName] [[$output getMTerm] getName] [$output_net getName]]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  if {[worst_hold $load_pins] >= $recovery_hold_margin} {
    lappend removed $name
    continue
  }

  # Put the cell back as it was
  lassign $cell master location orient status input_pin output_pin output_name
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  set output_net [odb::dbNet_create $block $output_name]
  [$inst findITerm $input_pin] connect $input_net
  [$inst findITerm $output_pin] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  lappend restored $name
}
puts [format "recovery: %d delay cells removed, %d kept on the live timing, setup %.1f ps, hold %.1f ps" \
  [llength $removed] [llength $restored] [worst_slack -max] [worst_slack -min]]

# Lockup latches
# Each chain ends on a latch that is open while the clock of its last flop is low, so scan_out
# changes half a period after that flop's edge. The latch goes where the path to scan_out leaves
# every functional load behind.
proc passes_on {inst} {
  regexp {^(BUF|HB|INV)} [master_of $inst]
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [passes_on [$iterm getInst]]
        && [reaches_port [[output_iterm [$iterm getInst]] getNet] $port]} {
      return 1
    }
  }
  return 0
}

proc only_to_port {net port} {
  if {[llength [$net getBTerms]]} {
    return [expr {[llength [$net getITerms]] == 1}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![passes_on [$iterm getInst]] || ![only_to_port [[output_iterm [$iterm getInst]] getNet] $port]} {
      return 0
    }
  }
  return 1
}

set latches 0
foreach line [read_lines $plan_dir/latches.txt] {
  lassign $line name flop port
  set flop_inst [$block findInst $flop]
  if {$flop_inst eq "NULL"} {
    error "recovery: the plan puts latch $name after $flop, which is not in the database"
  }
  set net [[$flop_inst findITerm QN] getNet]
  set load NULL
  while {$load eq "NULL"} {
    set next NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set load $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {$load eq "NULL" && [$iterm isInputSignal] && [passes_on [$iterm getInst]]} {
        set output_net [[output_iterm [$iterm getInst]] getNet]
        if {[only_to_port $output_net $port]} {
          set load $iterm
        } elseif {[reaches_port $output_net $port]} {
          set next $output_net
        }
      }
    }
    if {$load eq "NULL"} {
      if {$next eq "NULL"} {
        error "recovery: no path from $flop to $port"
      }
      set net $next
    }
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $name]
  $latch setLocation {*}[$flop_inst getLocation]
  $latch setPlacementStatus PLACED
  set latch_net [odb::dbNet_create $block ${name}_q]
  $load disconnect
  $load connect $latch_net
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm CLK] connect [[$flop_inst findITerm CLK] getNet]
  incr latches
}
puts "recovery: $latches lockup latches"

# Threshold swaps
# An SLVT cell becomes its LVT twin, of the same footprint, where every path through it keeps
# the setup margin and the other loads of its input nets lose no hold below the hold margin.
# For a flop, the paths through it are those that its output launches.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match *_ASAP7_75t_SL [master_of $inst]] || [keeps_master $inst]} {
    continue
  }
  set slack [worst_setup $inst]
  if {$slack >= $recovery_setup_margin && $slack < 1e29} {
    lappend candidates [list $slack $inst]
  }
}
set swapped {}
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  set inst [lindex $entry 1]
  set master [master_of $inst]
  set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
  set hold_before [worst_hold_beside $inst]
  $inst swapMaster $twin
  set hold_after [worst_hold_beside $inst]
  if {[worst_setup $inst] < $recovery_setup_margin || ($hold_after < $hold_before && $hold_after < $recovery_hold_margin)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  } else {
    lappend swapped [$inst getName]
  }
}
puts [format "recovery: %d of %d SLVT candidates swapped to LVT, setup %.1f ps, hold %.1f ps" \
  [llength $swapped] [llength $candidates] [worst_slack -max] [worst_slack -min]]

# Down-sizing
# A logic cell takes the next smaller drive of its family and flavour where every path through it
# keeps the setup margin and the other loads of its input nets keep the hold margin, since a
# smaller input speeds up their driver. The weak xp sizes stay barred, as in the rest of the flow.
proc drive_of {master} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?([a-z]*)_ASAP7_75t_(L|SL)$} $master -> family whole fraction suffix vt]} {
    return {}
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  return [list "$family $suffix $vt" $drive]
}

set smaller {}
set sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set key [drive_of $name]
    if {$key eq {} || [string match *xp* $name] || [string match *x1p* $name]} {
      continue
    }
    dict lappend sizes [lindex $key 0] [list [lindex $key 1] $master]
  }
}
dict for {family entries} $sizes {
  set entries [lsort -real -index 0 $entries]
  for {set index 1} {$index < [llength $entries]} {incr index} {
    set master [lindex $entries $index 1]
    set below [lindex $entries [expr {$index - 1}] 1]
    if {[$below getWidth] < [$master getWidth]} {
      dict set smaller [$master getName] $below
    }
  }
}

# A smaller drive must also keep its output's slew within bounds, or the routed repair would
# buffer the net again.
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Each pass takes every cell one drive down where it keeps the margins, so a cell with slack to
# spare can go down further in the next pass.
set resized {}
set tried 0
for {set pass 1} {$pass <= $recovery_downsize_passes} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $smaller [master_of $inst]] || [keeps_master $inst]} {
      continue
    }
    set slack [worst_setup $inst]
    if {$slack >= $recovery_downsize_slack && $slack < 1e29} {
      lappend candidates [list $slack $inst]
    }
  }
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set location [$inst getLocation]
    set hold_before [worst_hold_beside $inst]
    # A swap keeps the cell's origin, which a mirrored cell has on its right edge, so the placed
    # corner is set back to keep the cell where release 1.1 placed it.
    $inst swapMaster [dict get $smaller [$master getName]]
    $inst setLocation {*}$location
    set hold_after [worst_hold_beside $inst]
    if {[worst_setup $inst] < $recovery_setup_margin || ($hold_after < $hold_before && $hold_after < $recovery_hold_margin)
        || [output_slew $inst] > $recovery_downsize_slew} {
      $inst swapMaster $master
      $inst setLocation {*}$location
    } else {
      lappend resized [$inst getName]
      incr count
    }
  }
  incr tried [llength $candidates]
  puts "recovery: pass $pass down-sized $count of [llength $candidates] logic cells"
  if {!$count} {
    break
  }
}
set resized [lsort -unique $resized]

# Hold buffer sizes
# A hold buffer takes the next shorter delay cell where the endpoints behind it keep the hold
# margin at both corners. The shift mode is not timed here, so only a buffer that the shift
# mode would not need at all (its slack there above the margin by its whole delay, or no shift
# path) is shortened.
set shift_room {}
foreach corner {FF SS} {
  set channel [open $::env(ANALYSIS_DIR)/shift_$corner/padding.tsv]
  set header [split [gets $channel] \t]
  set name_at [lsearch $header name]
  set delay_at [lsearch $header delay_ps]
  set slack_at [lsearch $header hold_slack_ps]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set slack [lindex $fields $slack_at]
    set delay [lindex $fields $delay_at]
    set room [expr {$slack eq "NA" ? 1e30 : ($delay eq "NA" ? -1e30 : $slack - $delay)}]
    set name [lindex $fields $name_at]
    if {![dict exists $shift_room $name] || $room < [dict get $shift_room $name]} {
      dict set shift_room $name $room
    }
  }
  close $channel
}
set shorter {}
foreach {from to} {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67} {
  foreach vt {L SL} {
    set master [[ord::get_db] findMaster ${to}_ASAP7_75t_$vt]
    if {$master ne "NULL"} {
      dict set shorter ${from}_ASAP7_75t_$vt $master
    }
  }
}
set shortened {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || ![dict exists $shorter [master_of $inst]]
      || ![dict exists $shift_room $name] || [dict get $shift_room $name] < $recovery_hold_margin} {
    continue
  }
  set master [$inst getMaster]
  set location [$inst getLocation]
  set hold_before [worst_hold_beside $inst]
  $inst swapMaster [dict get $shorter [$master getName]]
  $inst setLocation {*}$location
  set output [get_pins "$name/[[[output_iterm $inst] getMTerm] getName]"]
  set own [get_property $output slack_min]
  set hold_after [worst_hold_beside $inst]
  if {![string is double -strict $own] || $own < $recovery_hold_margin
      || ($hold_after < $hold_before && $hold_after < $recovery_hold_margin)} {
    $inst swapMaster $master
    $inst setLocation {*}$location
  } else {
    lappend shortened $name
  }
}
puts [format "recovery: %d hold buffers shortened, setup %.1f ps, hold %.1f ps" \
  [llength $shortened] [worst_slack -max] [worst_slack -min]]
set resized [lsort -unique [concat $resized $shortened]]
puts [format "recovery: %d logic cells down-sized, setup %.1f ps, hold %.1f ps" \
  [llength $resized] [worst_slack -max] [worst_slack -min]]

# Placement
# Every cell of release 1.1 is locked while the latches are legalized around them.
set locked [open $recovery_dir/locked_cells.txt w]
set start_names [open $recovery_dir/start_cells.txt w]
foreach name [dict keys $start_place] {
  puts $start_names $name
}
close $start_names
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && [lindex [dict get $start_place $name] 3] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    puts $locked $name
  }
}
close $locked
detailed_placement
check_placement -verbose

# Routing of the nets whose pins changed, and of every net of a down-sized cell, whose pins moved
set moved_pins {}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set moved_pins [[$iterm getNet] getName] 1
    }
  }
}
set changed 0
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne $pins
      || [dict exists $moved_pins [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "recovery: $changed nets with other pins"
global_route -end_incremental
detailed_route -output_drc $recovery_dir/reports/recovery_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 0

set kept [open $recovery_dir/reports/kept_delay_cells.txt w]
puts $kept [join $restored \n]
close $kept
set swaps [open $recovery_dir/reports/swapped_cells.txt w]
puts $swaps [join $swapped \n]
close $swaps
set sizes [open $recovery_dir/reports/resized_cells.txt w]
puts $sizes [join $resized \n]
close $sizes
write_db $recovery_dir/15_recovery.odb
