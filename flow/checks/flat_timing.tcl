# Flat timing across the hierarchy
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

# read the cells and macros of one corner
foreach file $::env(CHECK_LIB) {
  read_liberty $file
}

# Link the top on the blocks' netlists, which stand in for their timing views
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $top
set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
puts "flat timing: $top at $corner, [llength $blocks] instances of $::env(FLAT_BLOCK)"
if {[llength $blocks] == 0} {
  error "flat timing: no instance of $::env(FLAT_BLOCK)"
}

# parasitics of the top, then of each block instance
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# Count the loaded drivers left without parasitics, whose wires would time as ideal. Unused SRAM outputs and
# carries drive no load and need none.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no parasitic annotation counts to read"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_pins $name]
  }
  set instance [string range $name 0 [string last / $name]]
  foreach point [get_fanout -from $driver -pin_levels 1] {
    set point_name [get_full_name $point]
    if {$point_name ne $name && ($instance eq "" || [string first $instance $point_name] != 0)} {
      lappend loaded $name
      break
    }
  }
}
puts "flat timing: $unannotated drivers without parasitics, [llength $loaded] of them loaded,\
  $partial in part"

# Read the top's constraints on the built tree, without their path groups: those name the blocks' pins as
# endpoints, which they are not once the blocks are flat. Port budgets count from the mean clock arrival,
# which here takes the blocks' registers too.
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  set source [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*group_path}]
  close $source
  set copy [file dirname $report]/[file tail $file]
  set target [open $copy w]
  puts $target [join $lines \n]
  close $target
  read_sdc $copy
}
set_propagated_clock [all_clocks]

# Group the broadcast: top registers through the blocks' column and load inputs
set patterns {}
foreach block $blocks {
  lappend patterns [get_full_name $block]/col_* [get_full_name $block]/load_*
}
set broadcast_pins [get_pins $patterns]
group_path -name broadcast -through $broadcast_pins

# Group the stall: from the output ready pin along the hold registers to every clock-gate enable
set stall_registers [get_cells -hierarchical -filter "ref_name =~ SDFH* && full_name =~ *hold*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
group_path -name stall -from [concat [get_ports m_axis_tready] $stall_registers] -to [concat $stall_registers $enables]

# Group each block's phase register through the coefficient select
set phase_registers [get_cells -hierarchical -filter "ref_name =~ SDFH* && full_name =~ u_tile*phase_q*"]
group_path -name phase -from $phase_registers

# Group the port paths by clock: inputs to registers, registers to outputs
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]
set groups {broadcast stall phase}
foreach clock [all_clocks] {
  set name [get_name $clock]
  group_path -name inputs_$name -from $data_inputs -to $clock
  group_path -name outputs_$name -from $clock -to [all_outputs]
  lappend groups inputs_$name outputs_$name
}
puts "flat timing: groups of [llength $broadcast_pins] broadcast pins, [llength $stall_registers] hold registers,\
  [llength $enables] clock-gate enables, [llength $phase_registers] phase registers, [llength $data_inputs] data inputs"

# Name a path's start or end pin, with a star where it is an SRAM's, whose model is typical only
proc point_name {pin} {
  set name [get_full_name $pin]
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] && [get_property $cell ref_name] in {
      fakeram_256x128 fakeram7_64x256}} {
    append name *
  }
  return $name
}

# Worst path and total negative slack of a group on one side, in ps
proc group_figures {group side} {
  set worst [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set end [lindex $worst 0]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
    incr failing
  }
  return [list [get_property $end slack] $total $failing [point_name [get_property $end startpoint]] \
    [point_name [get_property $end endpoint]]]
}

# Tabulate setup and hold of each group, then the worst path of each
set table [list [format "%-18s %10s %12s %10s %12s" group setup_ps setup_tns_ps hold_ps hold_tns_ps]]
set worst_paths [list [format "%-18s %-6s %10s  %s" group check slack_ps "startpoint -> endpoint"]]
set failed {}
foreach group $groups {
  set row [list $group]
  foreach side {max min} check {setup hold} {
    set figures [group_figures $group $side]
    if {[llength $figures] == 0} {
      lappend row none none
      lappend failed "$group $check has no path"
      continue
    }
    lassign $figures slack total failing start end
    lappend row [format %.2f $slack] [format %.2f $total]
    lappend worst_paths [format "%-18s %-6s %10.2f  %s -> %s" $group $check $slack $start $end]
    if {$slack < 0} {
      lappend failed "$group $check [format %.2f $slack] at $failing [expr {$failing == 1 ? "endpoint" : "endpoints"}]"
    }
  }
  lappend table [format "%-18s %10s %12s %10s %12s" {*}$row]
}

# Add the whole design
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
lappend table [format "%-18s %10.2f %12.2f %10.2f %12.2f" all $setup_worst [total_negative_slack -max] \
  $hold_worst [total_negative_slack -min]]
foreach check {setup hold} slack [list $setup_worst $hold_worst] {
  if {$slack < 0} {
    lappend failed "all $check [format %.2f $slack]"
  }
}
if {[llength $loaded] || $partial} {
  lappend failed "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]), $partial in part"
}

# Write the report: what was read, the table and the worst paths, then each worst path in full
set file [open $report w]
puts $file "Flat timing of $top at corner $corner, one corner loaded"
puts $file ""
puts $file "Netlists: $::env(FLAT_NETLISTS)"
puts $file "Parasitics: $::env(FLAT_TOP_SPEF) for the top, $::env(FLAT_BLOCK_SPEF) for each of [llength $blocks]\
  instances of $::env(FLAT_BLOCK)"
puts $file "Constraints: $::env(FLAT_SDC), without their path groups"
puts $file "Libraries: [llength $::env(CHECK_LIB)] files, the kit's cells at $corner and the SRAMs' typical views"
puts $file "Annotation: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
puts $file ""
puts $file "Slack and total negative slack in ps. A path can belong to more than one group. A point marked * is an"
puts $file "SRAM pin, timed on the SRAM's typical-only model with a 10% derate, so a figure whose path starts or ends"
puts $file "there is an estimate."
puts $file ""
puts $file [join $table \n]
puts $file ""
puts $file [join $worst_paths \n]
close $file
foreach line [concat $table [list ""] $worst_paths] {
  puts "flat timing: $line"
}
set paths [file rootname $report].paths.rpt
set output [open $paths w]
foreach group $groups {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_group $group -path_delay $side -group_path_count 1 -fields {fanout capacitance slew} \
        -no_line_splits
    }
    puts $output "Group $group, [dict get {max setup min hold} $side]"
    puts $output $text
  }
}
close $output
puts "flat timing: wrote $report and $paths"

# pass or fail
if {[llength $failed]} {
  puts "flat timing: FAIL at $corner, [join $failed {, }]"
  exit 1
}
puts "flat timing: PASS at $corner"
