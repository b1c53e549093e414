# Flow gate figures of a finished layout. The router's violations come from the reports of the routes that made
# it, which scripts/flow_gate.py reads.
source flow/lib/setup.tcl
set stage $::env(GATE_STAGE)
restore_stage $stage

# Count signal nets that join two or more pins without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Count macros outside the die or off the grid, and cells that are not placed legally
set illegal 0
set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  }
  if {![$inst isFixed]} {
    incr illegal
  }
}
with_output_to_variable placement {
  catch {check_placement -verbose} status
}
set placement_errors [regexp -all -line {^\[ERROR} $placement]

# Check each supply net as one connected grid
set supply_errors 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: $net: $message"
    incr supply_errors
  }
}

# Read the constraints, counting names that match nothing
with_output_to_variable constraint_log {
  read_constraints extracted 1
}
puts $constraint_log
set unmatched [regexp -all -line {(STA-0(35[0-9]|36[0-9])|not found)} $constraint_log]

# Count unconstrained endpoints with scan held off, as sign-off times the functional mode
set_case_analysis 0 [get_ports $::scan_enable_port]
with_output_to_variable setup_log {
  check_setup -verbose
}
puts $setup_log
# The spare flops' and gate's clock pins are tied low on purpose and are counted apart
set unconstrained [regexp -all -line {^\s+(?!spare_g)\S} $setup_log]
set spare_unclocked [regexp -all -line {^\s+spare_g\S*} $setup_log]
set setup_slack [format %.1f [worst_slack -max -scene ss]]
set hold_slack [format %.1f [worst_slack -min -scene ff]]
unset_case_analysis [get_ports $::scan_enable_port]

set file [open $::build/reports/gate.rpt w]
foreach {key value} [list stage $stage unrouted_nets $unrouted illegal_macros $illegal placement_errors $placement_errors \
    unconnected_supplies $supply_errors unmatched_constraints $unmatched unconstrained_endpoints $unconstrained \
    spare_unclocked_pins $spare_unclocked setup_wns_ss_ps $setup_slack hold_wns_ff_ps $hold_slack] {
  puts $file [format "%-24s %s" $key $value]
  puts [format "gate %-24s %s" $key $value]
}
close $file
