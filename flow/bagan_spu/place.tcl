# Top placement
source flow/lib/setup.tcl
restore_stage 2_floorplan
read_top_constraints none 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
run_hook place

# Fence the host's bank request registers with their clock gate
set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set region [odb::dbRegion_create $block_db host_bank]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $host_bank_fence {expr {round($value * $units)}}]
set group [odb::dbGroup_create $region host_bank]
foreach inst [$block_db getInsts] {
  foreach pattern $host_bank_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}
puts "place: [llength [$group getInsts]] cells fenced for the host's bank requests"

# Place on wire length first, to give the flops the places that the chains follow
global_placement -density $place_density
source flow/lib/scan_stitch.tcl
source flow/bagan_spu/buses.tcl

# Buffer the ports, then place again for timing and routes
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Plan the buses again on the settled places, where timing moved some of their registers far from the tiles
plan_buses
estimate_parasitics -placement

# Free scan_en while the design rules are repaired: the timer gives a held net no slew, and the enable's tree
# must keep its slew all the same
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
