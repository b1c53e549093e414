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
# them this much (ps) sooner; the other paths into the same registers keep the margin above. The top's taps
# are padded to slice 3's, 13 ps past the tiles' aim, and flat timing read -13.1 ps of hold on the output's
# TREADY at SS and -3.4 ps on a scan input at FF, which take the same repair now.
set input_hold_extra 25
set core_data_inputs {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tdata[*] core_rst_n m_axis_tready
  scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37]}

# Lead (ps) on the core registers' mean clock arrival beyond which a port register gets a delay buffer, inside
# sign-off's port skew limit of 35.7 ps, and beyond which any other register does, inside half the skew bar of
# 64.6 ps. Routed, the host's tree left a leaf 46 ps ahead of the mean, and the port registers alone behind a
# buffer left the skew at 71.7 ps.
set port_register_lead 20
set register_lead 30

# Upsize each planned bus driver whose far pin is over this slew (ps) on the extracted wires, one size a round.
# The plan sizes them on the upper layers' values, and some buses route lower.
set bus_slew_aim_routed 250
set bus_routed_sizes [concat $bus_driver_sizes INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L]
proc upsize_bus_drivers {} {
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [net_slew $net] <= $::bus_slew_aim_routed} {
      continue
    }
    set driver [net_driver $net]
    set size [lsearch -exact $::bus_routed_sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $::bus_routed_sizes] - 1} {
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [lindex $::bus_routed_sizes [expr {$size + 1}]]]
      $driver setDoNotTouch 1
      incr upsized
    }
  }
  puts "eco: upsized $upsized bus drivers"
}

# Split the far loads of each signal net over this slew (ps) on the extracted wires onto a buffer of their own
# among them, clock nets and planned buses aside. The tree stage keeps the scan enable's buffers from setup
# repair, and some long nets, the enable's among them, route longer than the placement estimated.
set slew_aim_routed 280
set slew_split_buffer BUFx8_ASAP7_75t_L
proc mend_routed_slew {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set over {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $::slew_aim_routed} {
        lappend over $pin
      }
    }
    if {![llength $over]} {
      continue
    }

    # Free the driver and the loads that the tree stage keeps, for the time of the split
    set held {}
    set driver [net_driver $net]
    foreach cell [concat [list $driver] [lmap pin $over {[sta::sta_to_db_pin $pin] getInst}]] {
      if {$cell ne "" && [$cell isDoNotTouch]} {
        lappend held $cell
        $cell setDoNotTouch 0
      }
    }
    set x 0
    set y 0
    foreach pin $over {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      incr x $px
      incr y $py
    }
    insert_buffer -buffer_cell $::slew_split_buffer -load_pins $over -buffer_name slewbuf_split \
      -net_name slewnet_split -location [list [ord::dbu_to_microns [expr {$x / [llength $over]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $over]}]]]
    foreach cell $held {
      $cell setDoNotTouch 1
    }
    [net_driver [[sta::sta_to_db_pin [lindex $over 0]] getNet]] setDoNotTouch 1
    incr split
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]
  puts "eco: split $split nets over the slew aim"
}

# Each round's detailed route writes its own violation report, and the stage lists the reports that it wrote, in
# order, for the flow gate.
proc eco_round {mend_clock report} {
  global_route -start_incremental
  if {$mend_clock} {
    mend_routed_clock_slew $::clock_slew_aim_routed
    delay_early_registers $::port_register_lead $::register_lead
    upsize_bus_drivers
  }
  read_top_constraints extracted 1
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::input_hold_extra}] \
    [get_ports $::core_data_inputs]
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_hold
  mend_routed_slew
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/reports/$report -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
  lappend ::route_reports $report
  read_top_constraints extracted 1
}

# Mend the clock nets over the slew aim in the first round. A resized or added clock cell is timed on its new
# wires only once they are routed, so a second round repairs what the first left below the margin.
set route_reports {}
file delete $build/reports/6_eco.2.drc $build/reports/6_eco.routes
eco_round 1 6_eco.drc
if {[sta::worst_slack -min] < $hold_margin || [sta::worst_slack -max] < $eco_setup_margin} {
  puts "eco: second round for setup [format %.1f [sta::worst_slack -max]] ps, hold\
    [format %.1f [sta::worst_slack -min]] ps"
  eco_round 0 6_eco.2.drc
}
set file [open $build/reports/6_eco.routes w]
puts $file [join $route_reports \n]
close $file

# The last setup misses: a hold buffer on the late path of an end under the margin takes its twin of the super-low
# threshold, which has the same footprint and pins, so that no wire changes, wherever every end that the buffer
# drives keeps the hold margin with the core inputs' extra. The repairs keep the hold buffers as they are, and
# m_axis_tready's paths into the stream output's counter stopped 2 ps under the setup floor on one.
proc speed_hold_buffers {setup_margin hold_margin} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::input_hold_extra}] [get_ports $::core_data_inputs]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(hold\d+)/Y$} $name -> buffer] || $buffer in $swapped} {
        continue
      }
      set inst [[ord::get_db_block] findInst $buffer]
      set master [[$inst getMaster] getName]
      if {![regsub {_L$} $master _SL twin]} {
        continue
      }
      replace_cell $buffer $twin
      set ends [get_fanout -from [get_pins $buffer/Y] -endpoints_only]
      set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack_min}]]
      if {$worst < $hold_margin} {
        replace_cell $buffer $master
        continue
      }
      lappend swapped $buffer
      puts [format "eco: %s to %s, hold %.1f ps at its ends" $buffer $twin $worst]
    }
  }
  read_top_constraints extracted 1
  puts "eco: [llength $swapped] hold buffers on late paths took their super-low threshold twins, setup\
    [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
speed_hold_buffers $eco_setup_margin $hold_margin
save_stage 6_eco

# time the result
report_stage 6_eco
