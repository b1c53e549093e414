# Clock gates' trees of a final top on extracted wires, for a build whose final stage predates the report.
# Run from the checkout with BUILD_DIR at the build, GATES_OUT at the file to write and GATES_NOTE naming the build.
source flow/lib/setup.tcl
restore_stage 7_final
read_top_constraints extracted 1
report_clock_gates $::env(GATES_OUT) " through flow/bagan_spu/clock_gates.tcl, $::env(GATES_NOTE)"
