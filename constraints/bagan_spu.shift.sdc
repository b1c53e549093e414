# Bagan-SPU top, scan shift mode
source /opt/signoff/sdc.tcl

# both clocks at the tester's 200 MHz
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 150 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Limit clock-path slew to 65 ps, which at SS keeps every clock pin below 60 ps at TT
set_max_transition 65 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan_en high: every flop shifts.
set_case_analysis 1 [get_ports scan_en]

# tester drives every input and captures every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set outside_share [expr {0.2 * $shift_period}]

# scan chains, the last one on the fabric clock
set scan_count [llength [get_ports scan_in*]]
set fab_chain [expr {$scan_count - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fab_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

# The tester drives and samples the chains a fifth of the period from its clock edge.
set_input_delay {*}$core_outside -max $outside_share [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $outside_share [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fab_outside -max $outside_share [get_ports "scan_in\[$fab_chain\]"]
set_input_delay {*}$fab_outside -min 0 [get_ports "scan_in\[$fab_chain\]"]
set_output_delay {*}$fab_outside -max $outside_share [get_ports "scan_out\[$fab_chain\]"]
set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$fab_chain\]"]

# The functional ports hold still while the chains shift. They take the scan ports' budget on their own
# clock, so that no path is left untimed.
set core_inputs [get_ports {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*] m_axis_tready core_rst_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata[*]}]
set fab_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fab_rst_n}]
set fab_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$core_outside -max $outside_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $outside_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fab_outside -max $outside_share $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max $outside_share $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Each chain stays in one clock domain, so no shift path crosses. The functional crossings keep the
# functional mode's bound of one core period, which the layout is built for.
set crossing_bound 714
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $crossing_bound

# The tester's two clocks are not balanced against each other, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The same bound the other way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $crossing_bound

# No hold check the other way either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
