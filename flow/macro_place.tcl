# Macro placement, by instance path and connectivity

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc width_of {master_name} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getWidth]
}

proc height_of {master_name} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]
}

# Two macros belong to one slice when they share their write data nets.
proc write_nets {inst_name} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc place_at {inst_name x y orient} {
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
}

# SRAM slices
# Every macro has its pins on its west edge (M4), so the west macro of a slice is placed MY and
# the two face each other across the slice's pin channel.
set srams [macros_of fakeram_256x128]
if {[llength $srams] != 16} {
  error "expected 16 fakeram_256x128 macros, found [llength $srams]"
}

set slices {}
set unpaired $srams
while {[llength $unpaired]} {
  set first [lindex $unpaired 0]
  set unpaired [lrange $unpaired 1 end]
  set first_nets [write_nets $first]
  set partner ""
  set best 0
  foreach other $unpaired {
    set shared [llength [lmap net [write_nets $other] {expr {$net in $first_nets ? $net : [continue]}}]]
    if {$shared > $best} {
      set best $shared
      set partner $other
    }
  }
  if {$partner eq ""} {
    error "no SRAM shares write data with $first"
  }
  lappend slices [list $first $partner]
  set unpaired [lsearch -all -inline -not -exact $unpaired $partner]
}

set sram_width [width_of fakeram_256x128]
set sram_height [height_of fakeram_256x128]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set field_width [expr {3 * $pair_width + 2 * $sram_pair_gap}]
set field_x0 [snap [expr {($core_x0 + $core_x1 - $field_width) / 2}] $macro_grid_x]

# Rows 0 and 1 take three slices each; row 2 takes two, leaving its middle place to the
# release engine.
set places {{0 0} {0 1} {0 2} {1 0} {1 1} {1 2} {2 0} {2 2}}
set field_y1 $core_y0
foreach slice $slices place $places {
  lassign $place row column
  set x [snap [expr {$field_x0 + $column * ($pair_width + $sram_pair_gap)}] $macro_grid_x]
  set y [snap [expr {$core_y0 + $row * ($sram_height + $sram_row_gap)}] $macro_grid_y]
  lassign $slice west east
  place_at $west $x $y MY
  place_at $east [snap [expr {$x + $sram_width + $sram_channel}] $macro_grid_x] $y R0
  set field_y1 [expr {max($field_y1, $y + $sram_height)}]
}

# Register files in the north band
set descriptor_files [macros_of fakeregfile_128x64]
set queue_files [macros_of fakeregfile_64x64]
if {[llength $descriptor_files] != 4 || [llength $queue_files] != 3} {
  error "expected 4 fakeregfile_128x64 and 3 fakeregfile_64x64 macros"
}
set north_y [snap [expr {$field_y1 + $regfile_gap}] $macro_grid_y]
if {$north_y + [height_of fakeregfile_128x64] > $core_y1} {
  error "the register files do not fit between the SRAM rows and the north edge of the core"
}

# Descriptor register files, two facing pairs at the west end of the band
set regfile_width [width_of fakeregfile_128x64]
set x $field_x0
foreach {west east} $descriptor_files {
  place_at $west [snap $x $macro_grid_x] $north_y MY
  place_at $east [expr {[snap [expr {$x + $regfile_width + $regfile_channel}] $macro_grid_x] + $descriptor_pin_shift}] $north_y R0
  set x [expr {$x + 2 * $regfile_width + $regfile_channel + $regfile_gap}]
}

# Queue register files at the east end of the band, pins west towards the ordering engine
set queue_width [width_of fakeregfile_64x64]
set x [expr {$field_x0 + $field_width - [llength $queue_files] * ($queue_width + $regfile_channel) + $regfile_channel}]
foreach queue $queue_files {
  place_at $queue [snap $x $macro_grid_x] $north_y R0
  set x [expr {$x + $queue_width + $regfile_channel}]
}
