# Endpoints of a routed database against a release's constraints, in one mode at one corner, as
# sign-off times them: one corner a session, parasitics read before the constraints, clocks
# propagated. Writes OUTPUT (tab-separated): check, slack_ps, startpoint, endpoint, start_clock,
# end_clock and the path's point count, for every endpoint whose worst path has less than LIMIT_PS
# of slack (default 100), and beside it (OUTPUT.paths) the worst path of each check and of the port
# classes in full.

foreach name {DATABASE SPEF SDC MODE CORNER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_analysis: $name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "grade_analysis: cannot read $file"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "grade_analysis: MODE must be func or shift and CORNER SS, TT or FF, not $mode $corner"
}
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 100}]

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : 3}]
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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# The instance of a pin, or the port's own name
proc owner {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return $name
  }
  return [get_full_name [get_property $pin instance]]
}

set out [open $::env(OUTPUT) w]
puts $out "check\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock\tpoints"
set counts {}
foreach {check delay} {setup max hold min} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$limit}]] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [llength [get_property $path points]]
    puts $out [join [list $check [format %.2f $slack] [get_full_name $start] [get_full_name $end] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] $points] "\t"]
    incr count
  }
  lappend counts "$check $count"
}
close $out
puts "grade_analysis $mode $corner: [join $counts {, }] endpoints under $limit ps"

# Worst paths in full: each check, then the east outputs, the west and credit inputs and the resets
set paths_file $::env(OUTPUT).paths
close [open $paths_file w]
foreach {title options} [list \
    "worst setup" {-path_delay max} \
    "worst hold" {-path_delay min} \
    "east outputs, setup" [list -path_delay max -to [get_ports {issue_* credit_ready}]] \
    "frame inputs, setup" [list -path_delay max -from [get_ports frame_*]] \
    "frame inputs, hold" [list -path_delay min -from [get_ports frame_*]] \
    "credit inputs, setup" [list -path_delay max -from [get_ports {credit_posted* credit_nonposted* credit_completion*}]] \
    "resets, setup" [list -path_delay max -from [get_ports {core_reset_n txf_reset_n}]]] {
  set paths [open $paths_file a]
  puts $paths "== $title"
  close $paths
  report_checks {*}$options -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $paths_file
}
