# buffers between scan_clk and the APB multiplexer, nearest the multiplexer first
proc scan_clock_chain {} {
  set chain {}
  set pin [get_pins u_west_apb_clock_mux.u_ao/B1]
  while 1 {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return $chain
    }
    set cell [get_cells -of_objects $driver]
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# midway between early and late, as the port budgets count
proc scan_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(scan_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no scan_clk arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# {scene {offset share}}: the APB registers' mean less that of all registers,
# and the APB registers' share of them
proc scan_clock_offsets {scenes} {
  set apb {}
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $cell]
    foreach scene $scenes {
      set time [scan_clock_arrival $pin $scene]
      dict lappend all $scene $time
      if {[string match u_west_apb.* $name] || [string match u_west_reset_apb.* $name]} {
        dict lappend apb $scene $time
      }
    }
  }
  set offsets {}
  foreach scene $scenes {
    set apb_times [dict get $apb $scene]
    set all_times [dict get $all $scene]
    set apb_mean [expr {[tcl::mathop::+ {*}$apb_times] / [llength $apb_times]}]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    dict set offsets $scene [list [expr {$apb_mean - $all_mean}] \
      [expr {double([llength $apb_times]) / [llength $all_times]}]]
  }
  return $offsets
}

# threshold swaps on the chain, one at a time, while the larger offset of the
# scenes shrinks; the chain moves every APB register alike, so one pin is
# timed for each try
proc balance_scan_clock {scenes} {
  set chain [scan_clock_chain]
  set mux_out [get_pins u_west_apb_clock_mux.u_ao/Y]
  set offsets [scan_clock_offsets $scenes]
  set start {}
  foreach scene $scenes {
    dict set start $scene [scan_clock_arrival $mux_out $scene]
  }
  set worst [tcl::mathfunc::max {*}[lmap scene $scenes {expr {abs([lindex [dict get $offsets $scene] 0])}}]]
  puts [format "scan clock: %d chain cells, APB registers %s from the mean" [llength $chain] \
    [join [lmap scene $scenes {format "%s %+.1f" $scene [lindex [dict get $offsets $scene] 0]}] ", "]]
  while 1 {
    set best {}
    foreach cell $chain {
      set master [get_property $cell ref_name]
      regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavor
      foreach other {R L SL} {
        if {$other eq $flavor} continue
        replace_cell $cell $stem$other
        set gap 0
        foreach scene $scenes {
          lassign [dict get $offsets $scene] offset share
          set moved [expr {[scan_clock_arrival $mux_out $scene] - [dict get $start $scene]}]
          set gap [expr {max($gap, abs($offset + $moved * (1 - $share)))}]
        }
        replace_cell $cell $master
        if {$gap < $worst - 0.5} {
          set worst $gap
          set best [list $cell $stem$other]
        }
      }
    }
    if {![llength $best]} {
      break
    }
    replace_cell {*}$best
  }
  set result {}
  foreach scene $scenes {
    lassign [dict get $offsets $scene] offset share
    set moved [expr {[scan_clock_arrival $mux_out $scene] - [dict get $start $scene]}]
    lappend result [format "%s %+.1f" $scene [expr {$offset + $moved * (1 - $share)}]]
  }
  puts "scan clock: APB registers now [join $result {, }] from the mean"
}
