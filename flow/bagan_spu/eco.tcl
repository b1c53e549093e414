# Top timing ECO
source flow/lib/setup.tcl
restore_stage 5_route
read_top_constraints extracted 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
run_hook eco

# Repair on the extracted wires, and route again only what the repair touched. Setup and hold are repaired to
# margins, since sign-off's extraction read 16 ps less setup than the flow's on the broadcast paths to the far
# tiles, and flat timing across the tiles read 8 ps less hold on a reset input path, whose budget there counts
# from the mean over the tiles' registers too.
set eco_setup_margin 20
set hold_margin 10

# Flat timing counts the core clock's input budgets from the mean clock arrival over the tiles' registers too,
# which run ahead of the top's by the tiles' lead: at SS its reference came 22 ps before sign-off's, and it read
# 20 ps less hold on the reset input paths. Repair the hold of the core data inputs' paths as if the SoC drove
# them this much (ps) sooner; the other paths into the same registers keep the margin above. The output's
# TREADY stays out, since its paths are the stall, which sets the top's setup slack (a hold buffer there cost it
# 9 ps), and flat timing reads their hold at 1.4 ps or more at both corners.
set input_hold_extra 15
set core_data_inputs {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*] core_rst_n}

# Lead (ps) on the core registers' mean clock arrival beyond which a port register gets a delay buffer, inside
# sign-off's port skew limit of 35.7 ps
set port_register_lead 20

proc eco_round {mend_clock} {
  global_route -start_incremental
  if {$mend_clock} {
    mend_routed_clock_slew $::clock_slew_aim_routed
    delay_early_port_registers $::port_register_lead
  }
  read_top_constraints extracted 1
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::input_hold_extra}] \
    [get_ports $::core_data_inputs]
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_hold
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/6_eco.drc -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
  read_top_constraints extracted 1
}

# Mend the clock nets over the slew aim in the first round. A resized or added clock cell is timed on its new
# wires only once they are routed, so a second round repairs what the first left below the margin.
eco_round 1
if {[sta::worst_slack -min] < $hold_margin || [sta::worst_slack -max] < $eco_setup_margin} {
  puts "eco: second round for setup [format %.1f [sta::worst_slack -max]] ps, hold\
    [format %.1f [sta::worst_slack -min]] ps"
  eco_round 0
}
save_stage 6_eco

# time the result
report_stage 6_eco
