# Bagan tile, scan shift mode
source /opt/signoff/sdc.tcl

# core clock, 200 MHz in shift
set period 5000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Limit clock-path slew to 65 ps, which at SS keeps every clock pin below 60 ps at TT
set_max_transition 65 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en high: every flop shifts, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# the top's buffers and registers drive every input, clock too, and its registers capture every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set outside [at_mean_arrival core_clk]

# The top's copy registers and their wires hold each input bit for at least 71 ps after the clock edge.
set held 71

# scan chain ports
set scan_inputs [get_ports {scan_en scan_in[*]}]

# The top's scan buffers reach the tile in the same share of the stage as in functional mode.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $scan_inputs
set_input_delay {*}$outside -min $held $scan_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set data_inputs [get_ports {col_* load_* hold core_rst_n lane}]
set data_outputs [get_ports {res_*}]

# The top's registers shift with the tile's, so functional ports keep their functional split, on the shift clock.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $data_inputs
set_input_delay {*}$outside -min $held $data_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
