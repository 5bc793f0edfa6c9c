# rx_deaggregator layout settings from the clock tree on, by stage

# Clock trees
# The root and tree buffers are SLVT, which takes about 40 ps off the insertion delay of a
# 50,000-cell LVT tree, for a few hundred cells.
set functional_clocks {core_clk txf_clk}
set clock_wire_layer M5
set clock_cluster_size 40
set clock_cluster_diameter 70
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30

# Designed leaf level of core_clk, and the issue branch
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_registers 24
set clock_leaf_registers 24
set clock_group_span 60
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_macro_buffer BUFx12f_ASAP7_75t_SL
set clock_issue_registers 32
set clock_issue_taps 2
set clock_issue_buffer BUFx24_ASAP7_75t_SL

# The tree builder's result moves by up to 40 ps of latency with its thread count, so it runs at
# a fixed count of its own.
set clock_tree_thread_count 5

# Repair
# The hold-buffer budget is 10% of the standard-cell area; the count limit only stops a runaway.
# The routed repair's extraction and sign-off's differ by up to 7 ps of hold at the fast corner
# (frame inputs, build of the designed clock tree), so hold is repaired with 10 ps in hand.
set hold_margin 10
set scan_enable_slew_margin 20
set eco_setup_margin 5
set hold_buffer_percent 15

# Routing
set routing_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M7
# Fillers come in both threshold flavours, because a gap takes the implant of its neighbours.
set filler_cells {}
foreach vt {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$vt
  }
}

# A speed grade's own settings come last (flow/settings.tcl).
source_grade_settings
