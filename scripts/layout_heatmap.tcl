# Placement density or global-route congestion of a DEF, dumped from the GUI's heat map

foreach name {HEATMAP LAYOUT_DEF VALUES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_heatmap: $name is not set"
  }
}
set heatmap $::env(HEATMAP)
if {$heatmap ni {density congestion}} {
  error "layout_heatmap: HEATMAP is $heatmap, not density or congestion"
}

source flow/settings.tcl
source flow/route_settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Stored global routes
# The guides load as routes only once the router's grid exists, and an incremental pass with
# no changed net builds it without rerouting anything.
if {$heatmap eq "congestion"} {
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_global_routing_layer_adjustment $routing_layers $routing_adjustment
  read_guides $::env(GUIDES)
  global_route -start_incremental
  global_route -end_incremental
}

# The heat maps are computed only in a GUI session, which runs here without a window.
proc dump {} {
  if {$::heatmap eq "density"} {
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::dump_heatmap Placement $::env(VALUES)
  } else {
    gui::dump_heatmap Routing $::env(VALUES)
  }
}
file delete $::env(VALUES)
gui::show dump false
if {![file exists $::env(VALUES)]} {
  error "layout_heatmap: no heat map written to $::env(VALUES)"
}
puts "layout_heatmap: $heatmap of $::env(LAYOUT_DEF) in $::env(VALUES)"
