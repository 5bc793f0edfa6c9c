include = ["signoff/rx_deaggregator.limits.toml", "signoff/rx_deaggregator_common.toml"]
design = "build/eco/design.json"

# make signoff runs these beside the grade's run, whose load slows the exception audits.
patience = 3

# Release 1.2: power and area recovery on the routed database of release 1.1, with release 1.1's
# function. make eco_source writes the patched copy and its design description under build/eco.
[vars]
func_constraints = "constraints/func.sdc"
shift_constraints = "constraints/release_1.2/shift.sdc"
flow = "build/recovery"

[files]
synth = "build/eco/synth/rx_deaggregator.v"
def = "$flow/final/rx_deaggregator.def"
gds = "$flow/final/rx_deaggregator.gds"

[power]
workload = "test=workload,cases="
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# What the recovery may change in the routed database of release 1.1: threshold flavours and
# drives of logic cells, delay cells that hold no longer needs, and a lockup latch at each chain
# tail
[frozen]
start = "build/eco/final/rx_deaggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = [
  # Lockup latches at the chain tails: new latches on the clock leaf of each chain's last flop,
  # which now drive the scan outputs
  "scan_lockup_tail_*", "scan_out*",
  # Delay cells that the recovery removed, as listed in build/recovery/reports/removed_cells.txt
  # (scripts/recovery_frozen.py writes the names below from it)
  # removed cells begin
  "hold16879", "hold16881", "hold16883", "hold16887", "hold16907", "hold16909", "hold16912", "hold16916",
  "hold16917", "hold16919", "hold16924", "hold17199", "hold17200", "hold17203", "hold17204", "hold17207",
  "hold17224", "hold17226", "hold18022", "hold18026", "hold18027", "hold18029", "hold18036", "hold18037",
  "hold18039", "hold18040", "hold18041", "hold18042", "hold18044", "hold18521", "hold18529", "hold18534",
  "hold18537", "hold18540", "hold18545", "hold18547", "hold18549", "hold18550", "hold18552", "hold18553",
  "hold18559", "hold18561", "hold18563", "hold18564", "hold18568", "hold18571", "hold18572", "hold18574",
  "hold18576", "hold18578", "hold18579", "hold18582", "hold18584", "hold18586", "hold18587", "hold18589",
  "hold18591", "hold18594", "hold18595", "hold18596", "hold18599", "hold18603", "hold18604", "hold18605",
  "hold18607", "hold18608", "hold18611", "hold18612", "hold18615", "hold18616", "hold19116", "hold19122",
  "hold19263", "hold19274", "hold20199", "hold20200", "hold20201", "hold20202", "hold20203", "hold20204",
  "hold20205", "hold20206", "hold20207", "hold20208", "hold20209", "hold20210", "hold20211", "hold20212",
  "hold20213", "hold20214", "hold20215", "hold20216", "hold20217", "hold20218", "hold20219", "hold20220",
  "hold20221", "hold20222", "hold20223", "hold20224", "hold20225", "hold20226", "hold20227", "hold20228",
  "hold20229", "hold20230", "hold20231", "hold20232", "hold20233", "hold20234", "hold20235", "hold20236",
  "hold20237", "hold20238", "hold20239", "hold20241", "hold20244", "hold20245", "hold20246", "hold20247",
  "hold20252", "hold20253", "hold20254", "hold20255", "hold20256", "hold20257", "hold20258", "hold20259",
  "hold20260", "hold20262", "hold20265", "hold20266", "hold20268", "hold21154", "hold21861", "hold21864",
  "hold21866", "hold21867", "hold21868", "hold21872", "hold21873", "hold21874", "hold21875", "hold21877",
  "hold21878", "hold21880", "hold21881", "hold21882", "hold21883", "hold21884", "hold21885", "hold21886",
  "hold22222", "hold22227", "hold22228", "hold22229", "hold22230", "hold22231", "hold22235", "hold22236",
  "hold22238", "hold22250", "hold22283", "hold22286", "hold22295", "hold22312", "hold22315", "hold22317",
  "hold22319", "hold22321", "hold22463", "hold22466", "hold22484", "hold22492", "hold22726", "hold22829",
  "hold22847", "hold22871", "hold22972", "hold23034", "hold23169", "hold23173", "hold23177", "hold23198",
  "hold23208", "hold23245", "hold23260", "hold23274", "hold23294", "hold23326", "hold23344", "hold23361",
  "hold23367", "hold23375", "hold23382", "hold23395", "hold23402", "hold23409", "hold23425", "hold23436",
  "hold23442", "hold23445", "hold23458", "hold23556", "hold23582", "hold23645", "hold23911", "hold23930",
  "hold23932", "hold23933", "hold23934", "hold23939", "hold23948", "hold23949", "hold23950", "hold23955",
  "hold23960", "hold23964", "hold23968", "hold24046", "hold24214", "hold24338", "hold24584", "hold24586",
  "hold24589",
  # removed cells end
]
reason = "The recovery swaps logic cells of release 1.1 to the LVT twin of the same footprint or one drive smaller, removes functional hold buffers and scan-path delay cells whose hold keeps the recovery's margin without them, and puts a lockup latch on the clock leaf of each chain's last flop; every other cell of release 1.1 stays in place, and the clock tree keeps its cells."

# Goals of the recovery, set from the analysis of release 1.1 before the first recovery run
# (runs/power_recovery.rst)
[[goal]]
figure = "power_mw"
max = 229.03

[[goal]]
figure = "cell_area_um2"
max = 10154

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 13000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25000

# Planted faults of release 1.1's change, on the same patched copy
[[fault]]
patch = "eco/faults/caps_without_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/caps_applied_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/idle_cap_for_every_source.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/caps_clamped_from_six_bits.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/cap_compare_by_equality.patch"
fails = "bench"

# Hand-off views of release 1.2 (make recovery_views recovery_views_commit)
[[rebuilt]]
committed = "views/1.2/rx_deaggregator.lef"
built = "build/views_1.2/rx_deaggregator.lef"

[[rebuilt]]
committed = "views/1.2/rx_deaggregator_SS.lib"
built = "build/views_1.2/rx_deaggregator_SS.lib"

[[rebuilt]]
committed = "views/1.2/rx_deaggregator_TT.lib"
built = "build/views_1.2/rx_deaggregator_TT.lib"

[[rebuilt]]
committed = "views/1.2/rx_deaggregator_FF.lib"
built = "build/views_1.2/rx_deaggregator_FF.lib"

[[rebuilt]]
committed = "views/1.2/rx_deaggregator_func.sdc"
built = "build/views_1.2/rx_deaggregator_func.sdc"

[[rebuilt]]
committed = "views/1.2/rx_deaggregator_shift.sdc"
built = "build/views_1.2/rx_deaggregator_shift.sdc"

[[rebuilt]]
committed = "views/1.2/skew_schedule.csv"
built = "build/views_1.2/skew_schedule.csv"

[[rebuilt]]
committed = "views/1.2/scan_chains.txt"
built = "build/views_1.2/scan_chains.txt"
