proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    return "SDF${edge}x$drive$flavor"
  }
  return ""
}

# each plain flop becomes its scan twin in place, with the enable on the scan
# enable port; scan-in is tied low until the chains are stitched by location,
# one tie cell for every group of flops in name order, so that the tie nets
# stay local; they are kept from repair, which would otherwise give every pin
# a tie cell of its own
proc swap_scan_flops {enable_port tie_master group_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan: port $enable_port has no net"
  }
  set tie [$db findMaster $tie_master]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }

  set count 0
  set tie_net NULL
  set tie_nets {}
  foreach name [lsort $flops] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      error "scan: $name is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: $twin_name is not in the libraries"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net

    if {$count % $group_size == 0} {
      set index [expr {$count / $group_size}]
      set tie_net [odb::dbNet_create $block "scan_tie_net_$index"]
      lappend tie_nets $tie_net
      set tie_inst [odb::dbInst_create $block $tie "scan_tie_$index"]
      [$tie_inst findITerm L] connect $tie_net
    }
    [$inst findITerm SI] connect $tie_net
    incr count
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] is still a plain flop"
    }
  }
  return $count
}

# chains by location

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# a serpentine over bands of the die, left to right in even bands and right to
# left in odd ones, so that neighbours in the order stand near each other
proc serpentine_key {x y band} {
  set index [expr {$y / $band}]
  set along [expr {$index % 2 ? -$x : $x}]
  return [list $index $along]
}

proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lassign [serpentine_key $x $y $band] index along
    lappend keyed [list $index $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach entry $sorted {
    lappend order [lindex $entry 3]
  }
  return $order
}

# a synchronizer's first stage is kept just ahead of its second, so that no
# chain ends on it and its output still reaches only the second stage
proc keep_stages_together {order} {
  set block [ord::get_db_block]
  set seconds [dict create]
  foreach inst $order {
    set name [$inst getName]
    if {[string match *sync_stage1* $name]} {
      set second [$block findInst [string map {sync_stage1 sync_stage2} $name]]
      if {$second eq "NULL"} {
        error "scan: no second stage for $name"
      }
      dict set seconds [$second getName] $inst
    }
  }
  set firsts [dict values $seconds]
  set result {}
  foreach inst $order {
    if {$inst in $firsts} continue
    if {[dict exists $seconds [$inst getName]]} {
      lappend result [dict get $seconds [$inst getName]]
    }
    lappend result $inst
  }
  return $result
}

# split into parts whose sizes differ by one at most; a cut never falls
# between the two stages of a synchronizer
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    if {$end < $count && [string match *sync_stage1* [[lindex $items [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# a port's net loses the port; the cells that drove only that port, such as the
# tie and buffer behind a scan output that the RTL held low, go with it
proc detach_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  $bterm disconnect

  # a net that keeps other pins loses the port's name, which the netlist and the
  # parasitics would otherwise each give to a different net
  if {$net ne "NULL" && [string map {\\ {}} [$net getName]] eq $name} {
    $net rename "scan_link_[string map {[ _ ] {}} $name]"
  }
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isBlock]} break
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  return $bterm
}

proc attach_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  $bterm connect $net
}

# tie cells whose nets no scan input reads any more
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {![string match scan_tie_net_* [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# a lockup latch, open while its clock is low, holds the last bit of one clock
# tree for half a cycle where the chain passes to another tree
proc lockup_latch {name clock_net data_net near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [setting LOCKUP_CELL DLLx1_ASAP7_75t_R]]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# flops in shift order from the net that feeds the first; returns the net that
# the last one drives
proc stitch_flops {flops in_net} {
  set net $in_net
  foreach inst $flops {
    connect_input $inst SI $net
    set net [output_net $inst QN]
  }
  return $net
}

proc chain_elements {flops} {
  set elements {}
  foreach inst $flops {
    lappend elements [dict create kind flop name [$inst getName]]
  }
  return $elements
}

proc json_string {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_value {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {$value in {true false}} {
    return $value
  }
  return [json_string $value]
}

# the chain report that the scan shift simulation reads
proc write_chain_report {path level clock chains} {
  set out [open $path w]
  puts $out "\{\"level\": [json_string $level], \"clock_port\": [json_string $clock], \"chains\": \["
  set first_chain 1
  foreach chain $chains {
    if {!$first_chain} { puts $out "," }
    set first_chain 0
    puts -nonewline $out "  \{"
    foreach key {index scan_in scan_out length inverting} {
      puts -nonewline $out "[json_string $key]: [json_value [dict get $chain $key]], "
    }
    puts $out "\"elements\": \["
    set items {}
    foreach element [dict get $chain elements] {
      set fields {}
      dict for {key value} $element {
        lappend fields "[json_string $key]: [json_value $value]"
      }
      lappend items "    \{[join $fields {, }]\}"
    }
    puts $out [join $items ",\n"]
    puts -nonewline $out "  \]\}"
  }
  puts $out "\n\]\}"
  close $out
}

proc chain_balance {chains} {
  set lengths {}
  foreach chain $chains {
    lappend lengths [dict get $chain length]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  return [list $shortest $longest [expr {double($longest - $shortest) / $longest}]]
}
