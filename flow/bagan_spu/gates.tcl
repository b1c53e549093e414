# Clock gate report of a finished top stage that did not write its own, timed as the final stage times its report
source flow/lib/setup.tcl
set stage $::env(GATES_STAGE)
restore_stage $stage
read_top_constraints extracted 1
report_clock_gates $build/reports/$stage.gates.tsv
