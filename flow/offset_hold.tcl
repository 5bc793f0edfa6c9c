# Hold on the paths into, within and out of each offset group of the skew schedule, in one mode
# at one corner, on the routed database with its final parasitics

source flow/settings.tcl
source flow/skew_schedule.tcl
source flow/views_common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set near_ps 20

read_corner_liberty $corner
read_db $database
read_final_parasitics
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

# Clock and data pins
proc data_pins {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set clocks [lmap iterm [clock_iterms $inst_name] {[$iterm getMTerm] getName}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $clocks} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc names {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# Every startpoint: register and macro clock pins, and the inputs
set all_starts [names [all_registers -clock_pins]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set all_starts [dict merge $all_starts [names [lmap iterm [clock_iterms [$inst getName]] {sta_pin $iterm}]]]
  }
}

# Delay and hold cells
# repair_timing -hold names its buffers holdN, whatever their later size, and the HB delay
# cells serve hold alone, under any name.
proc hold_cells {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
      dict set found [$inst getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $found
}

# Paths by group and direction
# Each endpoint counts once, with its worst path of that direction.
set channel [open $output w]
puts $channel [join {mode corner group members direction endpoints worst_ps worst_start worst_end near_ps near_endpoints hold_cells hold_area_um2} \t]
foreach row [read_skew_schedule] {
  set group [dict get $row group]
  set members [schedule_members $row]
  set member_starts {}
  set member_data {}
  foreach name $members {
    lappend member_starts {*}[lmap iterm [clock_iterms $name] {sta_pin $iterm}]
    lappend member_data {*}[data_pins $name]
  }
  set member_start_names [names $member_starts]
  set member_data_names [names $member_data]
  set outside_starts [all_inputs]
  dict for {name pin} $all_starts {
    if {![dict exists $member_start_names $name]} {
      lappend outside_starts $pin
    }
  }

  foreach direction {into within out} {
    switch $direction {
      into {set range [list -from $outside_starts -to $member_data]}
      within {set range [list -from $member_starts -to $member_data]}
      out {set range [list -from $member_starts]}
    }
    set worst {}
    set cells {}
    set ends {}
    foreach path [find_timing_paths -path_delay min {*}$range -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {$direction eq "out" && [dict exists $member_data_names $end]} {
        continue
      }
      set slack [get_property $path slack]
      if {[dict exists $ends $end] && [dict get $ends $end] <= $slack} {
        continue
      }
      dict set ends $end $slack
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
      }
      if {$slack <= $near_ps} {
        set cells [dict merge $cells [hold_cells $path]]
      }
    }
    set near [llength [lmap slack [dict values $ends] {expr {$slack <= $near_ps ? 1 : [continue]}}]]
    set area [tcl::mathop::+ 0.0 {*}[dict values $cells]]
    if {[llength $worst]} {
      lassign $worst slack start end
      set slack [format %.1f $slack]
    } else {
      lassign {- - -} slack start end
    }
    puts $channel [join [list $mode $corner $group [llength $members] $direction [dict size $ends] $slack \
      $start $end $near_ps $near [dict size $cells] [format %.2f $area]] \t]
    puts [format "%s %s %s %s: %d endpoints, worst %s ps (%s -> %s), %d within %d ps, %d hold cells (%.2f um2)" \
      $mode $corner $group $direction [dict size $ends] $slack $start $end $near $near_ps [dict size $cells] $area]
  }
}
close $channel
