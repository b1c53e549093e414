# Long bus plan

# Find each bus register's own inverter, which drives the bus to the tile pair's pins
set block_db [ord::get_db_block]
set bus_nets {}
set bus_drivers {}
foreach inst [$block_db getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set bus ""
  foreach {group pattern} $planned_buses {
    if {[string match $pattern $name] && [regexp $scan_flop [[$inst getMaster] getName]]} {
      set bus $group
    }
  }
  if {$bus eq ""} {
    continue
  }
  set loads {}
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
      lappend loads $load
    }
  }
  set driver [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match INV* [[$driver getMaster] getName]]} {
    error "$name drives [llength $loads] loads, not one inverter"
  }
  lappend bus_nets [[$driver findITerm Y] getNet]
  lappend bus_drivers $driver
  dict incr bus_bits $bus
}
dict for {bus bits} $bus_bits {
  puts "buses: $bus, $bits bits"
}

# Size each driver for its bus on the upper layers' wire values, one size a round, until its far pin is under
# the aim. A bus still over the aim at the largest driver is left to the repairs, which buffer it as any other
# net. The planned drivers and nets are kept out of later repair.
proc plan_buses {} {
  set_wire_rc -signal -layer $::bus_wire_layer
  foreach driver $::bus_drivers net $::bus_nets {
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster [lindex $::bus_driver_sizes 0]]
  }
  for {set round 1} {$round < [llength $::bus_driver_sizes]} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach driver $::bus_drivers net $::bus_nets {
      set size [lsearch -exact $::bus_driver_sizes [[$driver getMaster] getName]]
      if {$size < [llength $::bus_driver_sizes] - 1 && [net_slew $net] > $::bus_slew_aim} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $::bus_driver_sizes [expr {$size + 1}]]]
        incr upsized
      }
    }
    if {!$upsized} {
      break
    }
  }

  # Keep the buses under the aim, and report their drivers by size
  set drivers {}
  set nets {}
  set sizes {}
  foreach driver $::bus_drivers net $::bus_nets {
    if {[net_slew $net] <= $::bus_slew_aim} {
      lappend drivers $driver
      lappend nets $net
      dict incr sizes [[$driver getMaster] getName]
      $driver setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
  puts "buses: [expr {[llength $::bus_nets] - [llength $nets]}] bits left to the repairs, drivers\
    [join [lmap {size count} $sizes {string cat $count " " $size}] {, }]"
  set ::bus_drivers $drivers
  set ::bus_nets $nets

  source $::kit/setRC.tcl
  set_wire_rc -clock -layer M5
}
plan_buses
