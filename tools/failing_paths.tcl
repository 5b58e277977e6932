# Causes of the late paths of a placed block

source flow/lib/common.tcl

open_stage $::env(STAGE)
estimate_parasitics -placement
# List paths within 50 ps of failing too, so the logic owners see them early
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $build_dir/$::env(STAGE)/late_paths.tsv
