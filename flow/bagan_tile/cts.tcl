# Tile clock tree
source flow/lib/setup.tcl
restore_stage 3_place
read_constraints placement 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
run_hook cts

# Build the tree from the clock pin, with skew and slew that keep the port registers near the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Order each scan chain by clock leaf
source flow/lib/scan_order.tcl
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
read_constraints placement 1

# repair setup, then hold with a margin for flat timing at the top
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build/reports/4_cts.skew.rpt
