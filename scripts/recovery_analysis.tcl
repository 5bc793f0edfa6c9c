# Scan hops, hold buffers, endpoint slack and SLVT cells of a routed database, in one mode at one
# corner, as tables for the power and area recovery

foreach name {DATABASE SPEF MODE CORNER OUTPUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "recovery_analysis: $name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
  if {![file readable $file]} {
    error "recovery_analysis: cannot read $file"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "recovery_analysis: MODE must be func or shift and CORNER SS or FF, not $mode $corner"
}

source flow/settings.tcl
source flow/route_settings.tcl
set_thread_count 3
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$mode.sdc"}]
read_db $::env(DATABASE)

# One corner a session, as sign-off times it
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Parasitics before the constraints, since the port budgets count from clock arrivals that the
# constraints compute when they are read
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set output [file join $::env(OUTPUT_DIR) ${mode}_$corner]
file mkdir $output

# Times in ps, NA where the timer has none (an untimed or infinite value)
proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc ps {value} {
  if {![timed $value]} {
    return NA
  }
  return [format %.2f $value]
}

proc pin_value {name property} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "recovery_analysis: no pin or port $name"
  }
  return [get_property $pin $property]
}

proc earliest_arrival {name} {
  set rise [pin_value $name arrival_min_rise]
  set fall [pin_value $name arrival_min_fall]
  if {![timed $rise]} { return $fall }
  if {![timed $fall]} { return $rise }
  return [expr {min($rise, $fall)}]
}

# Cells that only pass a signal on: buffers, inverters and delay cells
proc passes_on {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB|INV)} $master]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net is scan-only when every load is a scan input, a lockup latch, a scan output or a cell
# that passes on to a scan-only net.
array set scan_only {}
proc is_scan_only {net} {
  set key [$net getName]
  if {[info exists ::scan_only($key)]} {
    return $::scan_only($key)
  }
  set ::scan_only($key) 0
  set result 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      set result 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      continue
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      continue
    }
    if {[passes_on $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && [is_scan_only [$out getNet]]} {
        continue
      }
    }
    set result 0
  }
  set ::scan_only($key) $result
  return $result
}

# Scan elements reached from a net through cells that pass on: {kind name cells}
proc scan_loads {net cells} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $cells]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch [$inst getName] $cells]
    } elseif {[passes_on $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$out getNet] [concat $cells [list [$inst getName]]]]
      }
    }
  }
  return $found
}

proc element_output_net {kind name} {
  if {$kind eq "port"} {
    return [[$::block findBTerm $name] getNet]
  }
  set inst [$::block findInst $name]
  set pin [expr {$kind eq "flop" ? "QN" : "Q"}]
  return [[$inst findITerm $pin] getNet]
}

proc element_clock_pin {kind name} {
  if {$kind eq "port"} {
    return ""
  }
  return "$name/CLK"
}

proc element_data_pin {kind name} {
  switch $kind {
    flop { return "$name/SI" }
    latch { return "$name/D" }
    port { return $name }
  }
}

# Scan hops
set hop_of {}
set hops [open $output/scan_hops.tsv w]
puts $hops [join {chain hop launch_kind launch capture_kind capture launch_clock_ps capture_clock_ps
  cells scan_only_cells scan_only_masters scan_only_delay_ps hold_slack_ps setup_slack_ps scan_only_names} \t]
set hop_count 0
for {set chain 0} {$chain < 16} {incr chain} {
  set kind port
  set name "scan_in\[$chain\]"
  set hop 0
  while {$kind ne "port" || $hop == 0} {
    set net [element_output_net $kind $name]
    set loads [scan_loads $net {}]
    if {[llength $loads] != 1} {
      error "recovery_analysis: chain $chain after $name reaches [llength $loads] scan elements, not one"
    }
    lassign [lindex $loads 0] next_kind next_name cells
    set only {}
    set masters {}
    foreach cell $cells {
      set inst [$block findInst $cell]
      set out [output_iterm $inst]
      if {[is_scan_only [$out getNet]]} {
        lappend only $cell
        lappend masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]
      }
    }
    set data_pin [element_data_pin $next_kind $next_name]
    set delay 0.0
    if {[llength $only]} {
      set first [$block findInst [lindex $only 0]]
      set from [earliest_arrival "[lindex $only 0]/[[[input_iterm $first] getMTerm] getName]"]
      set to [earliest_arrival $data_pin]
      set delay [expr {[timed $from] && [timed $to] ? $to - $from : "NA"}]
    }
    set launch_clock [element_clock_pin $kind $name]
    set capture_clock [element_clock_pin $next_kind $next_name]
    puts $hops [join [list $chain $hop $kind $name $next_kind $next_name \
      [expr {$launch_clock eq "" ? "NA" : [ps [pin_value $launch_clock arrival_min_rise]]}] \
      [expr {$capture_clock eq "" ? "NA" : [ps [pin_value $capture_clock arrival_max_rise]]}] \
      [llength $cells] [llength $only] [join $masters ,] [ps $delay] \
      [ps [pin_value $data_pin slack_min]] [ps [pin_value $data_pin slack_max]] [join $only ,]] \t]
    foreach cell $only {
      dict set ::hop_of $cell "$chain:$hop"
    }
    set kind $next_kind
    set name $next_name
    incr hop
    incr hop_count
  }
}
close $hops
puts "recovery_analysis: $hop_count scan hops in 16 chains"

# Hold buffers and scan padding
proc hold_delay {from to} {
  set from [earliest_arrival $from]
  set to [earliest_arrival $to]
  return [expr {[timed $from] && [timed $to] ? $to - $from : "NA"}]
}

# repair_timing -hold names its cells holdN; the functional ECO's copies carry its prefix.
proc is_padding {inst} {
  expr {[regexp {^(eco_)?hold[0-9]+$} [$inst getName]] || [dict exists $::hop_of [$inst getName]]}
}

# The padding cells that a net reaches directly or through buffers and inverters, so that
# padding stacked around an inverter pair counts as one path
proc padding_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_padding $inst]} {
      lappend found [$inst getName]
    } elseif {[passes_on $inst]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[padding_below $next]
      }
    }
  }
  return [lsort -unique $found]
}
set holds [open $output/padding.tsv w]
puts $holds [join {name master x_um y_um hold_named scan_only hop next_to_port drives_padding delay_ps hold_slack_ps setup_slack_ps} \t]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_padding $inst]} {
    continue
  }
  set out [output_iterm $inst]
  set in [input_iterm $inst]
  set out_name "[$inst getName]/[[$out getMTerm] getName]"
  set in_name "[$inst getName]/[[$in getMTerm] getName]"
  set drives_padding [padding_below [$out getNet]]
  lassign [$inst getLocation] x y
  puts $holds [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
    [regexp {^(eco_)?hold[0-9]+$} [$inst getName]] [is_scan_only [$out getNet]] \
    [expr {[dict exists $::hop_of [$inst getName]] ? [dict get $::hop_of [$inst getName]] : "NA"}] \
    [expr {[llength [[$out getNet] getBTerms]] + [llength [[$in getNet] getBTerms]] > 0}] \
    [expr {[llength $drives_padding] ? [join $drives_padding ,] : "NA"}] \
    [ps [hold_delay $in_name $out_name]] \
    [ps [pin_value $out_name slack_min]] [ps [pin_value $out_name slack_max]]] \t]
  incr hold_count
}
close $holds
puts "recovery_analysis: $hold_count hold buffers and scan padding cells"

# Endpoints
set ends [open $output/endpoints.tsv w]
puts $ends [join {endpoint setup_slack_ps hold_slack_ps} \t]
set end_count 0
foreach pin [sta::endpoints] {
  puts $ends [join [list [get_full_name $pin] [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]] \t]
  incr end_count
}
close $ends
puts "recovery_analysis: $end_count endpoints"

# Standard cells with their worst slack, threshold flavour and clock role
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}
set cells [open $output/cells.tsv w]
puts $cells [join {name master vt area_um2 clock setup_slack_ps hold_slack_ps} \t]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  regexp {_ASAP7_75t_(.*)$} $master_name -> vt
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set setup NA
  set hold NA
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {[timed $value] && ($setup eq "NA" || $value < $setup)} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {[timed $value] && ($hold eq "NA" || $value < $hold)} {
      set hold $value
    }
  }
  puts $cells [join [list [$inst getName] $master_name $vt [format %.5f $area] \
    [dict exists $clock_cells [$inst getName]] [ps $setup] [ps $hold]] \t]
  incr cell_count
}
close $cells
puts "recovery_analysis: $cell_count standard cells"
