# top chains
# chain k runs from its scan input through two chains of engine k/2, then
# through a share of the top's flops to its scan output. The RTL already joins
# the engine chains, so stitching starts at the second one's scan output

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the multiplexer at the root of a flop's clock, through any clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set name [$source getName]
    if {[string match *core_clock_mux* $name]} {
      return core
    }
    if {[string match *apb_clock_mux* $name]} {
      return apb
    }
    if {![string match ICG* [[$source getMaster] getName]]} break
    set net [[$source findITerm CLK] getNet]
  }
  error "scan: no clock multiplexer found behind [$inst getName]"
}

# the engine's chain report, as its place stage writes it
proc read_engine_chains {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set chains [dict create]
  set pattern {"index": (\d+), "scan_in": "[^"]*", "scan_out": "[^"]*", "length": (\d+), "inverting": (true|false)}
  foreach {match index length inverting} [regexp -all -inline $pattern $text] {
    dict set chains $index [dict create length $length inverting $inverting]
  }
  if {[dict size $chains] != 4} {
    error "scan: $path gives [dict size $chains] engine chains, not 4"
  }
  return $chains
}

proc stitch_top_chains {chain_count band engine_report report} {
  set block [ord::get_db_block]
  set engine_chains [read_engine_chains $engine_report]
  set engines [engine_instances]
  set per_engine [expr {$chain_count / [dict size $engines]}]

  # each chain ends on a core flop beside its scan output, since the output is
  # timed against the core clock in the functional mode; the flops nearest the
  # scan outputs' edge, synchronizers aside, are set apart for that
  set flops [scan_flops]
  set outputs {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend outputs [lrange [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] 1 2]
  }
  set candidates {}
  foreach inst $flops {
    if {[string match *sync_stage* [$inst getName]] || [clock_domain $inst] ne "core"} continue
    lassign [$inst getLocation] x y
    set distance [tcl::mathfunc::min {*}[lmap point $outputs {
      expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}}]]
    lappend candidates [list $distance [$inst getName] $inst]
  }
  set terminals {}
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$chain_count - 1}]] {
    lappend terminals [lindex $entry 2]
  }
  if {[llength $terminals] < $chain_count} {
    error "scan: [llength $terminals] core flops for $chain_count chain ends"
  }
  set terminal_names [lmap inst $terminals {$inst getName}]
  set flops [lmap inst $flops {expr {[$inst getName] in $terminal_names ? [continue] : $inst}}]

  # top flops in serpentine order, cut into even shares
  set order [keep_stages_together [serpentine_order $flops $band]]
  set parts [split_even $order $chain_count]

  # chains in the serpentine order of their engines, so that each share lies
  # near the engine whose chains it follows
  set keyed {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set engine [dict get $engines [expr {$index / $per_engine}]]
    lassign [$engine getLocation] x y
    lassign [serpentine_key $x $y $band] row along
    lappend keyed [list $row $along $index]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set chains {}
  set latches 0
  foreach entry $keyed part $parts {
    set index [lindex $entry 2]
    set engine_index [expr {$index / $per_engine}]
    set engine [dict get $engines $engine_index]
    set first [expr {2 * ($index % $per_engine)}]
    set last [expr {$first + 1}]
    set scan_out "scan_out\[$index\]"

    set elements {}
    set length 0
    set inverting 0
    foreach engine_chain [list $first $last] {
      set chain [dict get $engine_chains $engine_chain]
      lappend elements [dict create kind engine name [$engine getName] chain $engine_chain \
        length [dict get $chain length] inverting [dict get $chain inverting]]
      incr length [dict get $chain length]
      set inverting [expr {$inverting ^ ([dict get $chain inverting] eq "true")}]
    }

    set core {}
    set apb {}
    foreach inst $part {
      lappend [clock_domain $inst] $inst
    }

    # the chain's end, the set-apart flop nearest its scan output
    lassign [lrange [[$block findBTerm $scan_out] getFirstPinLocation] 1 2] port_x port_y
    set nearest ""
    foreach inst $terminals {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst]
      }
    }
    set terminal [lindex $nearest 1]
    set terminals [lsearch -all -inline -not -exact $terminals $terminal]
    lappend core $terminal

    # engine tree to the top's: a latch on the net of the engine's clock pin
    set net [[$engine findITerm "scan_out\[$last\]"] getNet]
    if {$net eq "NULL"} {
      error "scan: [$engine getName] scan_out\[$last\] is not connected"
    }
    detach_port $scan_out
    set name "scan_lockup_${index}_engine"
    set latch [lockup_latch $name [[$engine findITerm clk] getNet] $net [lindex [concat $apb $core] 0]]
    set net [output_net $latch Q]
    lappend elements [dict create kind latch name $name]
    incr latches

    # the APB flops come first and the core flops last, so that no chain ends
    # on the APB tree: the scan output is a port of the core clock
    set net [stitch_flops $apb $net]
    lappend elements {*}[chain_elements $apb]

    # APB tree to the core tree
    if {[llength $apb] > 0 && [llength $core] > 0} {
      set name "scan_lockup_${index}_apb"
      set last_apb [lindex $apb end]
      set latch [lockup_latch $name [[$last_apb findITerm CLK] getNet] $net [lindex $core 0]]
      set net [output_net $latch Q]
      lappend elements [dict create kind latch name $name]
      incr latches
    }
    set net [stitch_flops $core $net]
    lappend elements {*}[chain_elements $core]
    attach_port $scan_out $net

    incr length [expr {[llength $part] + 1}]
    set inverting [expr {$inverting ^ (([llength $part] + 1) % 2)}]
    lappend chains [dict create index $index scan_in "scan_in\[[expr {$index}]\]" scan_out $scan_out \
      length $length inverting [expr {$inverting ? "true" : "false"}] elements $elements]
  }

  set chains [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $chains]
  write_chain_report $report sawfly_bp scan_clk $chains
  return [list $chains $latches]
}
