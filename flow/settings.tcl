# rx_deaggregator layout settings, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set thread_count 8

# Constraints by mode, and the skew schedule
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set skew_schedule_file flow/skew_schedule.csv

# Tool hooks
# A hook holds commands that only one tool knows, and lies in the folder that FLOW_HOOKS names.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Floorplan
# The core is sized for 52% utilization of the placed scan netlist with its taps and macros,
# at 2:3 width to height, and every edge lies on a multiple of 2.16 um so that rows, sites
# and the M4 and M5 tracks line up with the macro pins.
set core_width 207.360
set core_height 308.880
set core_margin 4.320
set site asap7sc7p5t
set target_utilization 52.0

# Macro placement
# Macro origins sit on multiples of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks), so that every macro pin lies on a track.
set macro_grid_x 0.432
set macro_grid_y 2.160
set macro_halo 1.080
set sram_channel 10.000
set sram_pair_gap 2.160
set sram_row_gap 2.160
set regfile_channel 8.640
set regfile_gap 4.320

# A descriptor register file has a pin on every M4 track of its edge, and its ground straps
# start 48 nm inside. Where an M5 track crosses the pins, the router reaches them by a via whose
# M4 end runs into the strap, so the east file of each pair moves three sites to keep the
# M5 tracks off its pin column. The west files, mirrored, already have them off.
set descriptor_pin_shift 0.162

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_pitch 5.400
set m5_macro_pitch 2.160
set m6_strap_width 0.288
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_pitch 10.800

# Pins
set pin_layer_we M4
set pin_layer_ns M5

# Issue branch
# The schedule's groups that the issue registers' early clock branch serves, and that global
# placement holds along the east edge
set clock_issue_groups {issue_ports}
set ideal_schedule_latency 0
set issue_registers_at_pins 0

# Global placement
set placement_density 0.60
set routing_layers M2-M7
set clock_routing_layers M4-M7

# Scan
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L

# A lockup latch at each chain's tail (release 1.2's scan interface), and chains rebuilt from
# whole clock leaves after the tree; release 1.0 has neither, and a grade's settings turn them on.
set scan_tail_latches 0
set scan_leaf_chains 0

# Port buffers, and the abstract whose issue data pins a grade keeps
set issue_port_buffer ""
set issue_pin_abstract ""

# Repair and detailed placement
set setup_margin 0
set max_displacement {20 4}

# Speed grade
# A grade of the block (release 2.0 runs at 1.1 GHz) keeps these stage scripts and changes only
# settings: its own file, which GRADE_SETTINGS names, comes last here and in route_settings.tcl.
proc source_grade_settings {} {
  if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(GRADE_SETTINGS)]
  }
}
source_grade_settings
