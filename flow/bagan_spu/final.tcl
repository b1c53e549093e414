# Top fill and final database
source flow/lib/setup.tcl
restore_stage 6_eco
run_hook final

# Fill the free sites of every row with both thresholds' fillers, and join their rails to the supply
filler_placement $fill_cells
global_connect
check_placement
save_stage 7_final

# time the final top on extracted wires
read_top_constraints extracted 1
report_stage 7_final
report_clock_skew > $build/reports/7_final.skew.rpt
report_clock_gates $build/reports/7_final.gates.tsv
