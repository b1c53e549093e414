# Bagan tile, functional mode
source /opt/signoff/sdc.tcl

# core clock, 1.40 GHz
set period 714
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Limit clock-path slew to 65 ps, which at SS keeps every clock pin below 60 ps at TT
set_max_transition 65 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low: functional mode. The flow lifts this so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# the top's buffers and registers drive every input, clock too, and its registers capture every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set outside [at_mean_arrival core_clk]

# The top's copy registers and their wires hold each input bit for at least 71 ps after the clock edge.
set held 71

# window column bus
set column_ports [get_ports {col_valid col_out col_first col_last col_sof col_pix[*]}]

# The top's column copy registers sit in the south band, up to 200 um of channel wire away: they take 60% of
# the stage, and the tile keeps 40% for its port buffer and the wire to its input register.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $column_ports
set_input_delay {*}$outside -min $held $column_ports

# coefficient load port
set load_ports [get_ports {load_en load_set[*] load_period[*] load_coef[*]}]

# The loader's per-column registers sit beside the bank under the tile column, as far as the column copies.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $load_ports
set_input_delay {*}$outside -min $held $load_ports

# stall, reset and lane
set control_ports [get_ports {hold core_rst_n lane}]

# The hold and reset copies come from the same south-band rows as the column bus, so they share its split.
# The lane input is tied at the top and is timed like the rest.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $control_ports
set_input_delay {*}$outside -min $held $control_ports

# results
set result_ports [get_ports {res_valid res_sof res_last res_pix[*]}]

# The result gather in the south band collects all eight tiles over up to 250 um of wire, so it takes 60% of
# the stage; the tile has 40% for clock-to-output and the way to its south-edge pins.
set_output_delay {*}$outside -max [expr {0.60 * $period}] $result_ports

# The gather register only needs the result to stay until the clock edge at the top.
set_output_delay {*}$outside -min 0 $result_ports

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]

# Scan inputs come through the top's own buffer trees from the west edge, which take the same share as the
# column bus; scan outputs go to the top's chain ports like results.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $scan_inputs
set_input_delay {*}$outside -min $held $scan_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Report the phase register through the coefficient select as a group of its own.
group_path -name phase -from [get_cells -hierarchical *phase_q*]

# Report the paths from the broadcast ports into the tile's input registers as a group of their own.
group_path -name broadcast -from [concat $column_ports $load_ports]
