# Scan stitching by location after global placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(RESULTS_DIR)/3_global_place.odb
source flow/libraries.tcl
read_sdc $func_sdc
source flow/skew_schedule.tcl
run_hook scan_stitch

set block [ord::get_db_block]

proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units (name list, x, y) in bands of rising y, alternating in x.
proc snake {units direction} {
  set band_height 4.0
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 2] / $band_height)}] $unit
  }
  set order [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set result {}
  set east 1
  foreach band $order {
    set sorted [lsort -real -index 1 [dict get $bands $band]]
    lappend result {*}[expr {$east ? $sorted : [lreverse $sorted]}]
    set east [expr {!$east}]
  }
  return $result
}

proc split_even {units parts index} {
  set sorted [lsort -real -index $index $units]
  set groups {}
  for {set i 0} {$i < $parts} {incr i} {
    set from [expr {$i * [llength $sorted] / $parts}]
    set to [expr {($i + 1) * [llength $sorted] / $parts - 1}]
    lappend groups [lrange $sorted $from $to]
  }
  return $groups
}

proc net_of {inst_name pin} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${inst_name}_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes a net that drives nothing, with the buffers and tie cells behind it.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# Scan flops by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] ""
  }
}
foreach clock {core_clk txf_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      if {[dict get $scan_flops $name] ne ""} {
        error "scan flop $name is clocked by both functional clocks"
      }
      dict set scan_flops $name $clock
    }
  }
}
dict for {name clock} $scan_flops {
  if {$clock eq ""} {
    error "scan flop $name has no functional clock"
  }
}

# The registers that the skew schedule clocks apart (the issue registers and credit_ready,
# tapped near the clock root) form an offset group that enters each chain through a lockup latch.
set early [schedule_offset_registers]
puts "[dict size $early] issue port registers form the early group"

# Units: a synchronizer's first stage always goes with its second, so that the first stage
# feeds nothing else and no chain ends on it.
set units {core {} txf {}}
dict for {name clock} $scan_flops {
  if {[string match *.u_second $name]} {
    continue
  }
  set members [list $name]
  if {[string match *.u_first $name]} {
    set second [regsub {u_first$} $name u_second]
    if {![dict exists $scan_flops $second]} {
      error "synchronizer stage $name has no second stage in the chains"
    }
    lappend members $second
  }
  dict lappend units [expr {$clock eq "txf_clk" ? "txf" : "core"}] [list $members {*}[location $name]]
}

# Regions of equal count, four columns each cut into four rows. The early flops of a region
# lead its chain, and the rest run up one half of the region and back down the other, so that
# both ends of the chain lie to the south, where the scan pins are.
set chains {}
foreach column [split_even [dict get $units core] 4 1] {
  foreach region [split_even $column [expr {$scan_chains / 4}] 2] {
    set early_units {}
    set other_units {}
    foreach unit $region {
      if {[dict exists $early [lindex $unit 0 0]]} {
        lappend early_units $unit
      } else {
        lappend other_units $unit
      }
    }
    set segments {}
    if {[llength $early_units]} {
      lappend segments [snake $early_units up]
    }
    set halves [split_even $other_units 2 1]
    lappend segments [concat [snake [lindex $halves 0] up] [snake [lindex $halves 1] down]]
    lappend chains $segments
  }
}

# The transmit framer flops lead the chain whose region lies nearest them.
set txf_units [dict get $units txf]
if {[llength $txf_units]} {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap unit $txf_units {lindex $unit 1}]] / [llength $txf_units]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap unit $txf_units {lindex $unit 2}]] / [llength $txf_units]}]
  set best 1e9
  for {set i 0} {$i < [llength $chains]} {incr i} {
    lassign [lrange [lindex $chains $i end 0] 1 2] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set txf_chain $i
    }
  }
  lset chains $txf_chain [linsert [lindex $chains $txf_chain] 0 [snake $txf_units up]]
}

# Stitching
# Between two segments a lockup latch, open while the launching clock is low, holds the last
# bit of the first segment for half a scan clock, whatever the skew between the two trees.
set scan_in_ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]]
set scan_out_ports [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain_index 0
set latches 0
set tail_latches 0
foreach chain $chains scan_in $scan_in_ports scan_out $scan_out_ports {
  set previous [[$block findBTerm $scan_in] getNet]
  set length 0
  set lengths {}
  foreach segment $chain {
    if {$length} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_${chain_index}_[llength $lengths]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[[$block findInst $last_flop] findITerm CLK] getNet]
      $latch setLocation {*}[[$block findInst $last_flop] getLocation]
      $latch setPlacementStatus PLACED
      set previous [odb::dbNet_create $block "scan_lockup_${chain_index}_[llength $lengths]_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    set segment_length 0
    foreach unit $segment {
      foreach member [lindex $unit 0] {
        connect_pin $member SI $previous
        set previous [net_of $member QN]
        set last_flop $member
        incr segment_length
      }
    }
    lappend lengths $segment_length
    incr length $segment_length
  }

  # Tail latch
  # Open while the last flop's clock is low, it moves scan_out to the falling edge. The clock
  # tree may hang it on another leaf; the reorder after the tree puts it back on its flop's.
  if {$scan_tail_latches} {
    set name scan_lockup_tail_$chain_index
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[[$block findInst $last_flop] findITerm CLK] getNet]
    $latch setLocation {*}[[$block findInst $last_flop] getLocation]
    $latch setPlacementStatus PLACED
    set previous [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $previous
    incr tail_latches
  }

  # scan_out is tied low in the RTL until the chain takes it over.
  set port [$block findBTerm $scan_out]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead $tie_net

  puts $report "$scan_in $scan_out $length segments $lengths"
  incr chain_index
}
close $report
puts "Stitched $chain_index chains with $latches lockup latches and $tail_latches tail latches;\
  [llength $txf_units] transmit framer units lead chain $txf_chain"

global_connect
write_db $::env(RESULTS_DIR)/4_scan_stitch.odb
write_def $::env(RESULTS_DIR)/4_scan_stitch.def
write_verilog -remove_cells $tap_master $::env(RESULTS_DIR)/4_scan_stitch.v
