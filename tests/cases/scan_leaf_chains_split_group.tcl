# Leaf chains against a skew schedule whose early group is narrower than the stitch's
set scan_leaf_chains 1
set skew_schedule_file tests/cases/skew_schedule_credit_ready.csv
