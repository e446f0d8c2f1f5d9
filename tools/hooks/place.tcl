# Placement reports of the layout tool

# List the failing paths by register, with what logic, wire and skew take
report_failing_paths -format tsv -max_count 40 -file $::report_dir/place.failing.tsv
