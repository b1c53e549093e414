# Bagan-SPU top, functional mode
source /opt/signoff/sdc.tcl

# core clock, 1.40 GHz
set core_period 714
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, 500 MHz
set fab_period 2000
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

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

# Hold scan_en low: functional mode. The scan inputs keep their hold checks, so the shift paths still get hold
# repair.
set_case_analysis 0 [get_ports scan_en]

# SoC registers drive every input and capture every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# input stream
set stream_inputs [get_ports {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*]}]
set_input_delay {*}$core_outside -max 300 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 300 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_outputs [get_ports {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata[*]}]
set_output_delay {*}$core_outside -max 285 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 320 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AHB-Lite slave
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fab_outside -max 1000 $host_inputs
set_input_delay {*}$fab_outside -min 0 $host_inputs
set_output_delay {*}$fab_outside -max 1000 $host_outputs
set_output_delay {*}$fab_outside -min 0 $host_outputs

# The interrupt is a register output of the fabric domain, read by the SoC like the host port's outputs.
set_output_delay {*}$fab_outside -max 1000 [get_ports irq]
set_output_delay {*}$fab_outside -min 0 [get_ports irq]

# The SoC releases each reset on its own clock from a register, as it drives that clock's data ports, so each
# reset takes the budget of its domain's inputs.
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max 1000 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# scan
set scan_count [llength [get_ports scan_in*]]
set fab_chain [expr {$scan_count - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fab_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]

# The scan ports carry data only in shift mode, and scan_en is held still in this one. They take a tenth of each
# clock's period outside, so that the top's wires from the west edge to the far tiles fit beside the tiles' own
# scan budgets. scan_en is timed on the core clock alone, which clocks all but a few of its flops and every
# tile; the fabric domain's flops see it as a crossing.
set scan_share 0.1
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# The last chain holds the fabric domain's flops.
set_input_delay {*}$fab_outside -max [expr {$scan_share * $fab_period}] [get_ports "scan_in\[$fab_chain\]"]
set_input_delay {*}$fab_outside -min 0 [get_ports "scan_in\[$fab_chain\]"]
set_output_delay {*}$fab_outside -max [expr {$scan_share * $fab_period}] [get_ports "scan_out\[$fab_chain\]"]
set_output_delay {*}$fab_outside -min 0 [get_ports "scan_out\[$fab_chain\]"]

# The clocks are asynchronous, and every crossing goes through a two-stage synchroniser or a handshake whose
# data registers hold still until the synchronised request arrives. Bound the wires between the domains to one
# core period, so that held data settles before the request clears the synchroniser.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period

# The same crossings have no common edge, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Acknowledges and event toggles back to the fabric domain get the same bound as the requests.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period

# No common edge either way.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Report the column and coefficient buses into the tiles as a group of their own.
group_path -name broadcast -to [get_pins {u_tile*/col_* u_tile*/load_*}]

# Report the stall as a group of its own, from the output TREADY pin
group_path -name stall -from [get_ports m_axis_tready]

# stall group: through the hold registers
group_path -name stall -from [get_pins u_hold.*/CLK]

# stall group: into the tiles' hold inputs
group_path -name stall -to [get_pins u_tile*/hold]

# stall group: to every clock-gate enable
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
group_path -name stall -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
