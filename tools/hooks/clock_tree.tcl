# laypnr: build each skew-schedule pin latency as skew, and bound the tree's own skew.
lappend ::cts_args -latency_as_skew -max_skew $::clock_max_skew
