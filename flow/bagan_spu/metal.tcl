# Top metal-only change
source flow/lib/setup.tcl
restore_stage 7_final
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

set block_db [ord::get_db_block]
set changes_file $::env(ECO_CHANGES)

# A new flop must join registers of its own clock, and take their ungated leaf
set eco_clock_peers {u_host.u_registers.*}

proc eco_fail {message} {
  puts "metal: FAIL, $message"
  error "metal: $message"
}

proc net_driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

# Follow a net back through buffers and inverters alone to a port, and return the port or ""
proc buffered_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set input [single_input [$driver getInst]]
    if {$input eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [single_input $inst]
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Walk a chain back from its scan output: flops, inversions and clock roots, or "" where it leaves the level
proc walk_chain {port} {
  set net [$port getNet]
  set flops 0
  set inversions 0
  set roots {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $flops [expr {$inversions % 2}] [lsort -unique $roots] [$bterm getName]]
      }
    }
    set driver [net_driver_pin $net]
    if {$driver eq ""} {
      eco_fail "scan path at net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return ""
    }
    if {[regexp $::scan_flop [$master getName]]} {
      incr flops
      incr inversions
      lappend roots [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      eco_fail "scan path through [$inst getName] ([$master getName]) is not a buffer or an inverter"
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
}

# Report every chain of the level in the stitch form, and fail on one of several clocks or over the limit
proc report_chains {label} {
  set chains {}
  foreach port [$::block_db getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
      continue
    }
    set walked [walk_chain $port]
    if {$walked eq ""} {
      continue
    }
    lassign $walked flops inverted roots start
    if {[llength $roots] != 1} {
      eco_fail "chain $index holds flops of clocks [join $roots {, }]"
    }
    if {$flops > $::scan_chain_limit} {
      eco_fail "chain $index has $flops flops, over the limit of $::scan_chain_limit"
    }
    if {$label eq "changed"} {
      puts "scan stitch: chain $index on $roots, $flops flops"
    }
    puts "metal: $label chain $index from $start on $roots, $flops flops,\
      [expr {$inverted ? {inverted} : {upright}}]"
    dict set chains $index [list $flops $inverted]
  }
  return $chains
}

# Read the change list
set rows {}
set line_number 0
foreach line [split [read [set handle [open $changes_file]]] \n] {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line] || [string match instance\t* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    eco_fail "$changes_file line $line_number has [llength $fields] fields, not 4"
  }
  lappend rows $fields
}
close $handle
puts "metal: [llength $rows] pin moves in $changes_file"

# Check every row against the base: the cell, the pin, an existing net, or a new one with one driver
set new_drivers {}
foreach row $rows {
  lassign $row name cell pin net
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name is not in the database"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    eco_fail "$name is [[$inst getMaster] getName], not $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "$cell has no pin $pin"
  }
  if {[string match eco_* $net]} {
    if {[$block_db findNet $net] ne "NULL"} {
      eco_fail "new net $net is already in the database"
    }
    if {[$iterm isOutputSignal]} {
      dict lappend new_drivers $net $name/$pin
    }
  } elseif {[$block_db findNet $net] eq "NULL"} {
    eco_fail "net $net is not in the database"
  }
}
foreach row $rows {
  set net [lindex $row 3]
  if {[string match eco_* $net] && (![dict exists $new_drivers $net] || [llength [dict get $new_drivers $net]] != 1)} {
    eco_fail "new net $net needs one driver in the list"
  }
}

# A spare of the list must be unused: every input on its group's tie net and every output open
set spares {}
foreach row $rows {
  set name [lindex $row 0]
  if {[string match spare_g* $name] && $name ni $spares} {
    lappend spares $name
  }
}
foreach name $spares {
  set inst [$block_db findInst $name]
  regexp {^spare_g(\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      eco_fail "spare $name is in use: [[$iterm getMTerm] getName] drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_g${group}_low")} {
      eco_fail "spare $name is in use: [[$iterm getMTerm] getName] is off its tie net"
    }
  }
}
puts "metal: [llength $spares] spares, each unused"

# Clock pins take a leaf that reaches its port through buffers alone and already clocks the peers
foreach row $rows {
  lassign $row name cell pin net
  if {$pin ne "CLK"} {
    continue
  }
  set clock_net [$block_db findNet $net]
  set root [buffered_port $clock_net]
  if {$root eq ""} {
    eco_fail "clock net $net is not reached from a port through buffers alone"
  }
  set peers 0
  foreach iterm [$clock_net getITerms] {
    if {[string match $eco_clock_peers [[$iterm getInst] getName]]} {
      incr peers
    }
  }
  if {$peers == 0} {
    eco_fail "clock net $net clocks none of $eco_clock_peers"
  }
  puts "metal: $name clocked by $net, ungated from $root, beside $peers of $eco_clock_peers"
}

# Scan enables come from the scan enable port through buffers alone
foreach row $rows {
  lassign $row name cell pin net
  if {$pin eq "SE" && [buffered_port [$block_db findNet $net]] ne $scan_enable_port} {
    eco_fail "$name/SE net $net is not a $scan_enable_port buffer"
  }
}

set base_chains [report_chains base]

# Move the pins, with the spares and tie nets let go for the change and held again after it
global_route -start_incremental
set touched {}
set held {}
foreach row $rows {
  lassign $row name cell pin net
  set inst [$block_db findInst $name]
  set iterm [$inst findITerm $pin]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set target [$block_db findNet $net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block_db $net]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held $old
    }
    lappend touched [$old getName]
    $iterm disconnect
  }
  if {[$target isDoNotTouch]} {
    $target setDoNotTouch 0
    lappend held $target
  }
  $iterm connect $target
  lappend touched $net
  puts "metal: $name/$pin [expr {$old eq "NULL" ? {open} : [$old getName]}] -> $net"
}
global_route -end_incremental
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "metal: [llength $touched] nets touched"

# Route the touched nets on the change's layers
detailed_route -output_drc $build/reports/8_metal.drc -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

set changed_chains [report_chains changed]
dict for {index figures} $changed_chains {
  lassign $figures flops inverted
  lassign [dict get $base_chains $index] base_flops base_inverted
  if {$flops != $base_flops || $inverted != $base_inverted} {
    puts "metal: chain $index from $base_flops to $flops flops,\
      parity [expr {$inverted == $base_inverted ? {kept} : {changed}}]"
  }
}

# List the touched nets and what each used spare now drives
set report [open $build/reports/8_metal.nets.txt w]
puts $report [join $touched \n]
close $report
set report [open $build/reports/8_metal.spares.tsv w]
puts $report "instance\tcell\tgroup\tdrives"
foreach name $spares {
  set inst [$block_db findInst $name]
  regexp {^spare_g(\d+)_} $name -> group
  set driven {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend driven [[$iterm getNet] getName]
    }
  }
  puts $report "$name\t[[$inst getMaster] getName]\t$group\t[join $driven ,]"
}
close $report

save_stage 8_metal

# time the changed top on extracted wires
read_top_constraints extracted 1
report_stage 8_metal
report_clock_skew > $build/reports/8_metal.skew.rpt
