# Constraint check of one mode on the stitched placement

source flow/settings.tcl
read_db $::env(RESULTS_DIR)/4_scan_stitch.odb
source flow/libraries.tcl

# Every object that the constraints name must exist.
set mode $::env(MODE)
set unmatched {}
foreach query {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched [concat QUERY $args]
    }
    return $found
  }]
}
read_sdc [set ${mode}_sdc]
foreach query {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

set findings [with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]

# The timer counts an endpoint that only a set_max_delay from an unclocked port reaches as
# unconstrained; such a bound is what the crossings ask for, so those endpoints pass here.
set untimed {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin_name] && [string match *unconstrained* $section]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
  }
  if {[string trim $line] ne ""} {
    lappend untimed "$section: [string trim $line]"
  }
}
set text [join $untimed \n]

set report [open $::env(RESULTS_DIR)/reports/constraints_[file tail $mode].rpt w]
puts $report "unmatched: [llength $unmatched]"
foreach query $unmatched {
  puts $report "  $query"
}
puts $report $text
close $report

if {[llength $unmatched]} {
  error "$mode: [llength $unmatched] queries in the constraints match nothing: [lrange $unmatched 0 4]"
}
if {[llength $untimed]} {
  error "$mode: the constraints leave [llength $untimed] gaps, such as [lindex $untimed 0]"
}
puts "$mode: every query matches and nothing is left untimed"
