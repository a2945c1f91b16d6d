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

  # top flops in serpentine order, cut into even shares
  set order [keep_stages_together [serpentine_order [scan_flops] $band]]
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

    # engine tree to the top's: a latch on the net of the engine's clock pin
    set net [[$engine findITerm "scan_out\[$last\]"] getNet]
    if {$net eq "NULL"} {
      error "scan: [$engine getName] scan_out\[$last\] is not connected"
    }
    detach_port $scan_out
    if {[llength $part] > 0} {
      set name "scan_lockup_${index}_engine"
      set latch [lockup_latch $name [[$engine findITerm clk] getNet] $net [lindex $part 0]]
      set net [output_net $latch Q]
      lappend elements [dict create kind latch name $name]
      incr latches
    }

    set net [stitch_flops $core $net]
    lappend elements {*}[chain_elements $core]

    # core tree to the APB tree
    if {[llength $core] > 0 && [llength $apb] > 0} {
      set name "scan_lockup_${index}_apb"
      set last_core [lindex $core end]
      set latch [lockup_latch $name [[$last_core findITerm CLK] getNet] $net [lindex $apb 0]]
      set net [output_net $latch Q]
      lappend elements [dict create kind latch name $name]
      incr latches
    }
    set net [stitch_flops $apb $net]
    lappend elements {*}[chain_elements $apb]
    attach_port $scan_out $net

    incr length [llength $part]
    set inverting [expr {$inverting ^ ([llength $part] % 2)}]
    lappend chains [dict create index $index scan_in "scan_in\[[expr {$index}]\]" scan_out $scan_out \
      length $length inverting [expr {$inverting ? "true" : "false"}] elements $elements]
  }

  set chains [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $chains]
  write_chain_report $report sawfly_bp scan_clk $chains
  return [list $chains $latches]
}
