# Top hand-off constraints
source flow/lib/setup.tcl
restore_stage $::env(HANDOFF_STAGE)

# Read one mode's constraints on the extracted final layout with the clocks propagated
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them as the timer resolved them. The port budgets then name their reference clock pins, and the file
# needs none of the procedures that the project's constraints source.
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -digits 4 $::env(HANDOFF_OUT)

# Drop the library from each driving cell. The timer names the first corner's, so the file would give the slow
# buffer at the fast corner too.
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $::env(HANDOFF_OUT) from $::env(HANDOFF_SDC), $dropped driving cells without their library"
