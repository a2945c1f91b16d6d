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
