# Shared by the hand-off views and the offset hold report: sign-off corners and file headers

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  error "views: no readable DATABASE; set it to the routed database"
}
set database $::env(DATABASE)
set_thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : 3}]

# Sign-off corners
# The sign-off names the corners as the kit's Liberty files end, and reads every threshold flavour
# of the cells there with the macros' typical views. The dates pick the files that it reads, since
# the kit also holds a newer SIMPLE RVT view at FF alone.
set signoff_corners {SS TT FF}
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_corner_liberty {corner {scene ""}} {
  if {$corner ni $::signoff_corners} {
    error "views: no sign-off corner $corner; the corners are $::signoff_corners"
  }
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $::liberty_dates {
      set files [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} {
        error "views: [llength $files] Liberty files for $group $vt at $corner"
      }
      read_liberty {*}$options [lindex $files 0]
    }
  }
  foreach macro $::macro_masters {
    read_liberty {*}$options $::lib_dir/$macro.lib
  }
}

# Parasitics of the final extraction
# The kit has one set of extraction rules, which every corner shares.
proc read_final_parasitics {{scenes {}}} {
  if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    error "views: no readable SPEF; set SPEF to the final parasitics"
  }
  if {![llength $scenes]} {
    read_spef $::env(SPEF)
  }
  foreach scene $scenes {
    read_spef -corner $scene $::env(SPEF)
  }
}

# Header line
# The layout tool opens most files with a line of its own, which gives way to one that names the
# generator, in the comment syntax of the format.
proc mark_generated {path comment_start comment_end text} {
  set input [open $path]
  set first [gets $input]
  set output [open $path.part w]
  puts $output "$comment_start$text$comment_end"
  if {![string match *generated-by:* $first]} {
    puts $output $first
  }
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  fcopy $input $output
  close $input
  close $output
  file rename -force $path.part $path
}
