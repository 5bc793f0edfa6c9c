# laypnr: failing paths by register, with the time that logic, wire and skew take of each
report_failing_paths -format tsv -max_count 500 -file $::env(RESULTS_DIR)/reports/$::report_stage.failing.tsv
