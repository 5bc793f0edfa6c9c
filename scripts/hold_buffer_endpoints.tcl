# Endpoints behind functional hold buffers: the hold slack of each endpoint's worst path, and
# what it would be without the hold buffers on that path, in the functional mode at one corner

foreach name {DATABASE SPEF CORNER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_buffer_endpoints: $name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF)] {
  if {![file readable $file]} {
    error "hold_buffer_endpoints: cannot read $file"
  }
}
set corner $::env(CORNER)

source flow/settings.tcl
set_thread_count 3
read_db $::env(DATABASE)
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Each endpoint's worst hold path, and the delay that hold buffers add on it. The path lists
# its pins from the endpoint back, so each buffer is met output first.
set output [open $::env(OUTPUT) w]
puts $output [join {endpoint hold_slack_ps hold_buffers buffer_delay_ps} \t]
set count 0
foreach pin [sta::endpoints] {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set path [lindex $paths 0]
  set slack [$path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    continue
  }
  set buffers 0
  set delay 0.0
  set previous ""
  foreach point [[$path path] pins] {
    set name [get_full_name $point]
    set instance [file dirname $name]
    if {$previous ne "" && $instance eq [file dirname $previous] && [regexp {^(eco_)?hold[0-9]+$} $instance]} {
      incr buffers
      set rise [expr {[get_property [get_pins $name] arrival_min_rise] - [get_property [get_pins $previous] arrival_min_rise]}]
      set fall [expr {[get_property [get_pins $name] arrival_min_fall] - [get_property [get_pins $previous] arrival_min_fall]}]
      set delay [expr {$delay + abs($rise + $fall) / 2}]
    }
    set previous $name
  }
  puts $output [join [list [get_full_name $pin] [format %.2f [expr {$slack * 1e12}]] $buffers [format %.2f $delay]] \t]
  incr count
}
close $output
puts "hold_buffer_endpoints: $count endpoints at $corner"
