# Failing and nearly failing paths by register, with the share of logic, wire and skew
report_failing_paths -format tsv -slack_max 300 -max_count 40 -file $build/reports/place_paths.tsv
