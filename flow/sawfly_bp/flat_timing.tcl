set design sawfly_bp
source [file join [file dirname [info script]] .. lib setup.tcl]
set started [clock milliseconds]

set design [setting FLAT_TOP $design]
set block [setting FLAT_BLOCK bp_engine]
if {$block eq "none"} {
  set block ""
}
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set run ${mode}_$corner

set out_dir [setting FLAT_DIR [file join $flow_root build flat_timing]]
file mkdir $out_dir
set run_json [file join $out_dir $run.json]
file delete $run_json
set report [open [file join $out_dir $run.rpt] w]
set faults {}
set failures {}
set figures [dict create mode $mode corner $corner check $check_name]

proc fault {text} {
  lappend ::faults $text
  puts $::report "FAULT: $text"
  puts "flat timing: $text"
}

proc section {title text} {
  puts $::report "\n$title\n[string trimright $text]"
  flush $::report
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t " "} $text]\""
}

# numbers as they are, objects and lists already written, anything else as text
proc json_value {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    if {[string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
      return null
    }
    return [format %.1f $value]
  }
  if {[string index $value 0] in [list "\{" "\["]} {
    return $value
  }
  return [json_string $value]
}

proc json_object {figures {depth 1}} {
  set indent [string repeat "  " $depth]
  set lines {}
  dict for {key value} $figures {
    lappend lines "$indent[json_string $key]: [json_value $value]"
  }
  if {![llength $lines]} {
    return "\{\}"
  }
  return "\{\n[join $lines ",\n"]\n[string repeat "  " [expr {$depth - 1}]]\}"
}

proc json_list {values} {
  return "\[[join [lmap value $values {json_value $value}] {, }]\]"
}

proc read_text {path} {
  set in [open $path]
  set text [string trim [read $in]]
  close $in
  return $text
}

proc nest {text} {
  return [string map {"\n" "\n    "} $text]
}

# the run's own figures, then a summary of every run present beside the
# levels' own final figures
proc finish {} {
  global figures faults failures pending report out_dir run_json started
  dict set figures run [expr {[llength $faults] ? "failed" : "complete"}]
  dict set figures faults [json_list $faults]
  dict set figures failures [json_list $failures]
  dict set figures runtime_s [expr {([clock milliseconds] - $started) / 1000.0}]
  set out [open $run_json w]
  puts $out [json_object $figures]
  close $out

  set runs {}
  foreach path [lsort [glob -nocomplain -directory $out_dir {*_slow.json} {*_fast.json}]] {
    dict set runs [file rootname [file tail $path]] [nest [read_text $path]]
  }
  set levels {}
  foreach {level path} [setting FLAT_LEVEL_METRICS {}] {
    if {[file readable $path]} {
      dict set levels $level [nest [read_text $path]]
    }
  }
  set out [open [file join $out_dir summary.json] w]
  puts $out [json_object [dict create flat [json_object $runs 2] levels [json_object $levels 2]]]
  close $out

  if {[llength $faults]} {
    puts $report "\n[llength $faults] fault(s), so the figures above do not stand"
    close $report
    exit 1
  }
  if {[llength $failures]} {
    puts $report "\nno faults, but [llength $failures] miss(es) that $pending does not list"
    close $report
    exit 1
  }
  puts $report "\nno faults"
  close $report
  exit 0
}

# count, least, mean and most of a list of times
proc spread {values} {
  set result [dict create count [llength $values]]
  if {[llength $values]} {
    dict set result min_ps [tcl::mathfunc::min {*}$values]
    dict set result mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set result max_ps [tcl::mathfunc::max {*}$values]
    dict set result skew_ps [expr {[dict get $result max_ps] - [dict get $result min_ps]}]
  }
  return $result
}

proc spread_line {label values} {
  set figures [spread $values]
  if {![dict get $figures count]} {
    return [format "  %-36s %6d" $label 0]
  }
  return [format "  %-36s %6d %8.1f %8.1f %8.1f %8.1f" $label [dict get $figures count] \
    [dict get $figures min_ps] [dict get $figures mean_ps] [dict get $figures max_ps] [dict get $figures skew_ps]]
}

# inputs
set top_netlist [setting FLAT_TOP_NETLIST [file join $flow_root build $design pnr final.v]]
set top_spef [setting FLAT_TOP_SPEF [file join $flow_root build $design pnr $design.$corner.spef]]
set block_netlist [setting FLAT_BLOCK_NETLIST [file join $flow_root build $block pnr final.v]]
set block_spef [setting FLAT_BLOCK_SPEF [file join $flow_root build $block pnr $block.$corner.spef]]
set block_sdc [setting FLAT_BLOCK_SDC [file join $flow_root constraints $block.func.sdc]]
set sdc [setting FLAT_SDC [file join $flow_root constraints $design.$mode.sdc]]
set libs [corner_libs $corner]
set pending [setting FLAT_PENDING [file join $flow_root signoff pending]]

puts $report "flat timing of $design, $mode mode, $corner corner ($check_name)"
set files [list "top netlist" $top_netlist "top parasitics" $top_spef]
if {$block ne ""} {
  lappend files "block netlist" $block_netlist "block parasitics" $block_spef "block constraints" $block_sdc
}
lappend files constraints $sdc
foreach lib $libs {
  lappend files liberty $lib
}
lappend files "pending rows" $pending
section inputs [join [lmap {label path} $files {format "  %-18s %s" $label $path}] \n]

foreach {label path} $files {
  if {![file readable $path]} {
    fault "$label $path is missing"
  }
}
if {![file readable $top_netlist] || ($block ne "" && ![file readable $block_netlist])} {
  finish
}

# pending rows
# the run stops on a list it can't read, since no verdict can be given without it
set pending_rows {}
if {![file readable $pending]} {
  finish
}
if {[catch {read_text $pending} text]} {
  fault "pending rows $pending do not read: $text"
  finish
}
set number 0
set unread 0
foreach line [split $text \n] {
  incr number
  if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} continue
  if {![regexp {^(\S+)  +(\S.*)$} $line -> key reason]} {
    fault "$pending line $number is not a key, two spaces and a reason"
    incr unread
  } elseif {[string match flat_timing_* $key] && [dict exists $pending_rows $key]} {
    fault "$pending lists $key twice"
    incr unread
  } else {
    dict set pending_rows $key $reason
  }
}
if {$unread} {
  finish
}

# design
# linked from Liberty alone for timing, with the block read as its routed
# netlist and never as its timing view
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
if {$block ne ""} {
  read_verilog $block_netlist
}
if {![link_design -no_black_boxes $design]} {
  fault "$design does not link, as a module or cell is missing (see the log)"
  finish
}
set instances {}
if {$block ne ""} {
  foreach inst [get_cells -quiet -filter "ref_name == $block" *] {
    if {![get_property $inst is_hierarchical]} {
      fault "[get_full_name $inst] is linked to a library cell, not to the $block netlist"
    }
    lappend instances [get_full_name $inst]
  }
  if {![llength $instances]} {
    fault "$design holds no instance of $block"
  }
}
dict set figures leaf_cells [sta::network_leaf_instance_count]
dict set figures block_instances [llength $instances]
section design "  [sta::network_leaf_instance_count] leaf cells, [llength $instances] of $block: $instances"

# parasitics, the top's own and then the block's under each instance
set spefs [list $top_spef {}]
foreach inst $instances {
  lappend spefs $block_spef $inst
}
# a net of the file whose pins or nodes the netlist lacks is named alike in both
# but is not the same net, so its parasitics land in part or nowhere
set mismatched {}
foreach {path inst} $spefs {
  if {![file readable $path]} continue
  set command [list read_spef]
  if {$inst ne ""} {
    lappend command -path $inst
  }
  if {[catch {with_output_to_variable text {{*}$command $path}} message]} {
    fault "$path does not read[expr {$inst eq "" ? "" : " under $inst"}]: $message"
    continue
  }
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {: net (\S+) has no (?:pin|node) } $line -> net]} {
      dict set mismatched [string trimleft "$inst/$net" /] 1
    }
  }
}
set known_nets [setting FLAT_KNOWN_NETS {}]
set unknown {}
set lines {}
foreach net [dict keys $mismatched] {
  set known 0
  foreach pattern $known_nets {
    if {[string match $pattern $net]} {
      set known 1
    }
  }
  lappend lines "    [expr {$known ? "known" : "unknown"}]: $net"
  if {!$known} {
    lappend unknown $net
  }
}
section "parasitics against the netlist" [join [concat [list "  [dict size $mismatched] nets of the parasitics unlike those of the netlist, [llength $unknown] of them not known"] $lines] \n]
dict set figures mismatched_nets [dict size $mismatched]
if {[llength $unknown]} {
  fault "[llength $unknown] nets of the parasitics are unlike those of the netlist, such as [lindex $unknown 0]"
}

# annotation
# a driver whose net has no load has no wire to extract. Other drivers left
# without parasitics, wholly or in part, fail the run beyond the allowed count
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set group ""
foreach line [split $text \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set group partial
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set group missing
  } elseif {$group ne "" && [string match " *" $line]} {
    lappend $group [string trim $line]
  }
}
set unloaded {}
set unannotated {}
foreach name $missing {
  set pin [get_pins -quiet $name]
  set loads {}
  if {[llength $pin] == 1} {
    set driver [get_full_name [get_property $pin instance]]
    foreach reached [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
      if {[get_full_name [get_property $reached instance]] ne $driver} {
        lappend loads $reached
      }
    }
  }
  if {[llength $pin] == 1 && ![llength $loads]} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
set limit [setting FLAT_UNANNOTATED_LIMIT 0]
set lines [list "  [llength $missing] drivers without parasitics, [llength $unloaded] of them with no load" \
  "  [llength $partial] drivers with parasitics in part" \
  "  [expr {[llength $unannotated] + [llength $partial]}] at fault, of $limit allowed"]
foreach {label names} [list "without parasitics" $unannotated "in part" $partial "no load" $unloaded] {
  foreach name [lrange $names 0 199] {
    lappend lines "    $label: $name"
  }
  if {[llength $names] > 200} {
    lappend lines "    $label: [expr {[llength $names] - 200}] more"
  }
}
section annotation [join $lines \n]
dict set figures unannotated_drivers [llength $unannotated]
dict set figures partly_annotated_drivers [llength $partial]
dict set figures unloaded_drivers [llength $unloaded]
if {[llength $unannotated] + [llength $partial] > $limit} {
  fault "[llength $unannotated] drivers without parasitics and [llength $partial] in part"
}

source [file join [file dirname [info script]] .. lib arrivals.tcl]

# constraints
# read with the tree built, so that the port budgets follow its mean arrival.
# An object that is not found is only a warning there, so every message of the
# read fails the run, but those of the parasitics that the first timing brings
#
# The port budgets are the top's interface, and sign-off times the top with the
# engines as macros, so its budgets count from the register nearest the mean
# arrival over the top's own registers. Read flat, the same constraints would
# count the engines' registers into that mean too and move every port budget.
# The constraints are therefore read from a copy in which each at_mean_arrival
# is flat_top_arrival below: the same rule over the registers outside the
# block instances (rising-edge flops; macros, clock gates and latches left out)
proc flat_top_arrival {clock} {
  global instances
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![get_property $other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set times {}
  dict for {name time} [top_flop_arrivals $clock "" $instances] {
    if {$time ne ""} {
      dict set times $name $time
    }
  }
  if {![dict size $times]} {
    error "flat_top_arrival: $clock reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
  set ranked [lmap {name time} $times {list [expr {abs($time - $mean)}] $name}]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set ::flat_top_reference($clock) [list $best $mean [dict size $times]]
  return [list -clock $clock -reference_pin [get_pins $best]]
}

set ::clock_tree_built 1
set flat_sdc [file join $out_dir $run.in.sdc]
set replaced [regsub -all {\mat_mean_arrival\M} [read_text $sdc] flat_top_arrival text]
if {!$replaced} {
  fault "$sdc calls no at_mean_arrival, so its port budgets can't be set as sign-off sets them"
  finish
}
set output [open $flat_sdc w]
puts $output $text
close $output
section "constraints copied" "  $sdc, with $replaced at_mean_arrival replaced by flat_top_arrival, in $flat_sdc"
if {[catch {with_output_to_variable text {read_sdc $flat_sdc}} message]} {
  fault "$sdc does not read: $message"
  finish
}
puts -nonewline $text
set messages {}
foreach line [split $text \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line] && ![regexp -nocase {spef|parasitic} $line]} {
    lappend messages $line
  }
}
section "constraints read" [expr {[llength $messages] ? [join [lmap line $messages {string cat "  " $line}] \n] : "  no messages"}]
if {[llength $messages]} {
  fault "$sdc does not read cleanly: [llength $messages] messages, the first: [lindex $messages 0]"
}
if {![llength [all_clocks]]} {
  fault "$sdc defines no clock"
  finish
}
set_propagated_clock [all_clocks]

# the top's constraints lack the derate of the SRAM's typical view, which the
# block's constraints give and its timing views include, so flat timing takes
# those lines over from the block
set taken {}
if {$block ne "" && [file readable $block_sdc]} {
  foreach line [split [read_text $block_sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      if {[catch {eval $line} message]} {
        fault "$block_sdc: $line: $message"
      }
      lappend taken "  $line"
    }
  }
}
section "taken from the block's constraints" [expr {[llength $taken] ? [join $taken \n] : "  nothing"}]

# a single gap is worded in the singular ("There is 1 unconstrained endpoint"),
# so that one is keyed as the plural to keep a lone endpoint from reading as none
with_output_to_variable text {check_setup -verbose}
set gaps {}
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count what]} {
    set listing [regexp {^unconstrained endpoints?$} $what]
    if {$listing} {
      set what "unconstrained endpoints"
    }
    dict set gaps [string map {" " _ - _} $what] $count
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    lappend unconstrained $name
  }
}
section "constraint gaps" [expr {[string trim $text] eq "" ? "  none" : $text}]
dict set figures constraint_gaps [json_object $gaps 2]
set unconstrained_count [expr {[dict exists $gaps unconstrained_endpoints] ? [dict get $gaps unconstrained_endpoints] : 0}]
dict set figures unconstrained_endpoints $unconstrained_count

# slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set violators [sta::endpoint_violation_count $check]
dict set figures worst_slack_ps $worst
dict set figures tns_ps $total
dict set figures violating_endpoints $violators
dict set figures met [expr {$violators == 0 ? "yes" : "no"}]
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures capacitance_violations [sta::max_capacitance_violation_count]
dict set figures fanout_violations [sta::max_fanout_violation_count]
section slack [format "  %s worst %.1f ps, total %.1f ps, %d endpoints failing\n  limits: %d slew, %d capacitance, %d fanout" \
  $check_name $worst $total $violators [dict get $figures slew_violations] \
  [dict get $figures capacitance_violations] [dict get $figures fanout_violations]]

# verdict
# violating or unconstrained endpoints fail the run unless the pending rows
# hold the key flat_timing_MODE_CORNER (flat_timing_shift_fast, say) whose
# reason gives each figure that misses, the worst slack as "-8.0 ps" and the
# count as "3 unconstrained endpoints". Only that exact key counts
set pending_key flat_timing_$run
set misses {}
if {$violators} {
  set figure [format %.1f $worst]
  lappend misses [format "%s misses on %d endpoints, worst %s ps" $check_name $violators $figure] \
    "$figure ps" "(?:^|\[^0-9.\])[string map {. \\.} $figure] ps\\M"
}
if {$unconstrained_count} {
  set figure "$unconstrained_count unconstrained endpoint[expr {$unconstrained_count == 1 ? "" : "s"}]"
  lappend misses [expr {[llength $unconstrained] ? "$figure, such as [lindex $unconstrained 0]" : $figure}] \
    $figure "(?:^|\[^0-9.\])$unconstrained_count unconstrained endpoints?\\M"
}
set lines {}
foreach {text figure pattern} $misses {
  if {![dict exists $pending_rows $pending_key]} {
    lappend failures $text
    lappend lines "FAIL: $text, and $pending has no row $pending_key"
  } elseif {![regexp $pattern [dict get $pending_rows $pending_key]]} {
    lappend failures $text
    lappend lines "FAIL: $text, and the row $pending_key of $pending does not give $figure"
  } else {
    lappend lines "PENDING: $text, listed as $pending_key in $pending"
  }
}
foreach line $lines {
  puts "flat timing: $line"
}
if {![llength $misses]} {
  lappend lines "  met, with no unconstrained endpoint"
  if {[dict exists $pending_rows $pending_key]} {
    lappend lines "  the row $pending_key of $pending lists nothing that misses now"
  }
}
section verdict [join $lines \n]
dict set figures pending_key $pending_key
dict set figures verdict [expr {[llength $failures] ? "failed" : ([llength $misses] ? "pending" : "met")}]

# SRAM clock pins
set memory_clocks {}
foreach scope [concat [list *] [lmap inst $instances {string cat $inst /*}]] {
  foreach pattern [setting FLAT_MEMORY_CELLS {fakeram*}] {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" $scope] {
      lappend memory_clocks {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
  }
}

# register and port paths
# a latch that borrows meets setup at 0 ps and hands the rest on, so this
# figure takes the paths from ports, flops and SRAMs to anything but a latch.
# Every endpoint's own worst path is read too: one that neither starts nor
# ends at a latch and is worse than the figure shows a kind of startpoint
# missing from the list, and fails the run
if {$check eq "max"} {
  set latches {}
  foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
  }
  set starts [concat [all_inputs] [all_registers -edge_triggered -clock_pins] $memory_clocks]
  set per_group [expr {[llength [all_registers -level_sensitive -data_pins]] + 1}]
  set register_end ""
  set every_end ""
  set latch_ends 0
  set latch_started 0
  if {[catch {
    foreach end [find_timing_paths -path_delay max -from $starts -group_path_count $per_group -endpoint_path_count 1 -sort_by_slack] {
      if {![string match "latch*" [$end check_role]]} {
        set register_end $end
        break
      }
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $end startpoint]
      if {[string match "latch*" [$end check_role]]} {
        incr latch_ends
      } elseif {![get_property $start is_port] && [dict exists $latches [get_full_name [get_property $start instance]]]} {
        incr latch_started
      } elseif {$every_end eq ""} {
        set every_end $end
      }
    }
  } message]} {
    fault "setup on register and port paths can't be timed: $message"
  } elseif {$register_end eq ""} {
    fault "no setup path runs from a port, flop or SRAM to anything but a latch"
  } else {
    set register_worst [get_property $register_end slack]
    set lines [list [format "  worst %.1f ps, from %s to %s" $register_worst \
      [get_full_name [get_property $register_end startpoint]] [get_full_name [get_property $register_end endpoint]]] \
      "  $latch_ends latch endpoints left out, $latch_started endpoints whose worst path starts at a latch"]
    if {$every_end ne "" && [get_property $every_end slack] < $register_worst - 0.05} {
      fault [format "setup on register and port paths misses %s to %s at %.1f ps" \
        [get_full_name [get_property $every_end startpoint]] [get_full_name [get_property $every_end endpoint]] [get_property $every_end slack]]
    }
    dict set figures worst_slack_registers_ports_ps $register_worst
    dict set figures latch_endpoints $latch_ends
    dict set figures latch_started_endpoints $latch_started
    section "setup on register and port paths, latches aside" [join $lines \n]
  }
}

# clock arrival at every rising-edge flop and SRAM clock pin, midway between
# early and late (mid_arrival above)

set arrivals {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set time [mid_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] [list [get_name $clock] $time 0]
    }
  }
}
foreach pin $memory_clocks {
  set time [mid_arrival $pin]
  foreach clock [get_property $pin clocks] {
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] [list [get_name $clock] $time 1]
    }
  }
}
set register_pin {}
dict for {name info} $arrivals {
  dict set register_pin [string range $name 0 [string last / $name]-1] $name
}

# port registers, the first flop behind each input and the last before each
# output, grouped by bus
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_registers {}
set bus_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  set bus "[regsub {\[\d+\]$} $name {}] in"
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} continue
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $register_pin $inst]} {
      dict set port_registers [dict get $register_pin $inst] 1
      dict set bus_registers $bus [dict get $register_pin $inst] 1
    }
  }
}
foreach port [all_outputs] {
  set bus "[regsub {\[\d+\]$} [get_full_name $port] {}] out"
  foreach pin [get_fanin -to $port -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name 1
      dict set bus_registers $bus $name 1
    }
  }
}

# insertion delay by clock, over all registers, the top's own and the port registers
set header [format "  %-36s %6s %8s %8s %8s %8s" "" count min mean max skew]
set lines [list $header]
set clock_figures {}
set top_mean {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set all {}
  set top {}
  set ports {}
  dict for {name info} $arrivals {
    lassign $info owner time memory
    if {$owner ne $clock_name || $memory} continue
    lappend all $time
    if {[lindex [split $name /] 0] ni $instances} {
      lappend top $time
    }
    if {[dict exists $port_registers $name]} {
      lappend ports $time
    }
  }
  if {![llength $all]} continue
  lappend lines [spread_line "$clock_name flops" $all] [spread_line "$clock_name top flops" $top] \
    [spread_line "$clock_name port registers" $ports]
  dict set clock_figures $clock_name [json_object [dict create flops [json_object [spread $all] 4] \
    top_flops [json_object [spread $top] 4] port_registers [json_object [spread $ports] 4]] 3]
  if {[llength $top]} {
    dict set top_mean $clock_name [dict get [spread $top] mean_ps]
  }
}
lappend lines "" "  port registers by bus" $header
foreach bus [lsort [dict keys $bus_registers]] {
  set times [lmap name [dict keys [dict get $bus_registers $bus]] {lindex [dict get $arrivals $name] 1}]
  lappend lines [spread_line $bus $times]
}
section "clock insertion delay at the registers, ps" [join $lines \n]
dict set figures clocks [json_object $clock_figures 2]

# the port budgets refer to the flop nearest the mean over the top's own flops,
# as sign-off sets them (see the constraints above)
set written [file join $out_dir $run.sdc]
write_sdc $written
set references {}
foreach line [split [read_text $written] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock_name pin]} {
    dict set references $clock_name $pin 1
  }
}
set lines {}
set reference_figures {}
dict for {clock_name pins} $references {
  foreach pin [dict keys $pins] {
    if {![dict exists $arrivals $pin]} continue
    set time [lindex [dict get $arrivals $pin] 1]
    set offset [expr {[dict exists $top_mean $clock_name] ? $time - [dict get $top_mean $clock_name] : 0.0}]
    lappend lines [format "  %-9s %-60s %7.1f ps, %6.1f ps after the top's own flops" $clock_name $pin $time $offset]
    set chosen [dict create pin $pin arrival_ps $time after_top_flops_ps $offset]
    if {[info exists ::flat_top_reference($clock_name)]} {
      lassign $::flat_top_reference($clock_name) chosen_pin chosen_mean chosen_count
      lappend lines [format "  %-9s chosen over %d registers of the top, mean %.1f ps" "" $chosen_count $chosen_mean]
      dict set chosen registers $chosen_count mean_ps $chosen_mean
    }
    dict set reference_figures $clock_name [json_object $chosen 3]
  }
}
section "port budget reference pins" [expr {[llength $lines] ? [join $lines \n] : "  none"}]
dict set figures port_reference [json_object $reference_figures 2]

# engine boundaries
# the arrival behind each block's clock pin is set against the block's flops
# and SRAMs inside it, and the flops against the top's own
set clock_pin [setting FLAT_BLOCK_CLOCK_PIN clk]
set lines [list [format "  %-12s %-9s %7s %7s %7s %7s %7s %7s %7s %7s" instance clock pin \
  "flop min" mean max skew insert sram "to top"]]
set block_figures {}
foreach inst $instances {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $inst/$clock_pin]]
  set pin_times {}
  set pin_clocks {}
  foreach load $loads {
    set time [mid_arrival $load]
    if {$time ne ""} {
      lappend pin_times $time
    }
    lappend pin_clocks {*}[lmap clock [get_property $load clocks] {get_name $clock}]
  }
  set pin_clocks [lsort -unique $pin_clocks]
  if {![llength $pin_times]} {
    fault "no clock arrives at $inst/$clock_pin"
    continue
  }
  set pin_time [expr {[tcl::mathop::+ {*}$pin_times] / double([llength $pin_times])}]
  set flops {}
  set srams {}
  dict for {name info} $arrivals {
    if {[lindex [split $name /] 0] ne $inst} continue
    lassign $info owner time memory
    if {$owner ni $pin_clocks} continue
    lappend [expr {$memory ? "srams" : "flops"}] $time
  }
  set flop_figures [spread $flops]
  if {![llength $flops]} {
    fault "no flop of $inst is clocked through $inst/$clock_pin"
    continue
  }
  set clock_name [lindex $pin_clocks 0]
  set mean [dict get $flop_figures mean_ps]
  set sram_mean [expr {[llength $srams] ? [tcl::mathop::+ {*}$srams] / double([llength $srams]) : 0.0}]
  set to_top [expr {[dict exists $top_mean $clock_name] ? $mean - [dict get $top_mean $clock_name] : 0.0}]
  lappend lines [format "  %-12s %-9s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $inst $clock_name $pin_time \
    [dict get $flop_figures min_ps] $mean [dict get $flop_figures max_ps] [dict get $flop_figures skew_ps] \
    [expr {$mean - $pin_time}] $sram_mean $to_top]
  dict set block_figures $inst [json_object [dict create clock $clock_name clock_pin_ps $pin_time \
    flops [json_object $flop_figures 4] insertion_ps [expr {$mean - $pin_time}] \
    srams [json_object [spread $srams] 4] flops_after_top_ps $to_top] 3]
}
lappend lines "" "  pin is the arrival at the first cell behind the block's clock pin, insert the flops' mean less it," \
  "  sram the SRAMs' mean, and to top the flops' mean less that of the top's own flops"
section "clock across each block boundary, ps" [join $lines \n]
dict set figures blocks [json_object $block_figures 2]

# worst slack by kind of path
# port paths move with the budget reference above, register paths do not
proc worst_of {check args} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set block_clocks {}
set top_clocks {}
foreach pin [all_registers -clock_pins] {
  lappend [expr {[lindex [split [get_full_name $pin] /] 0] in $instances ? "block_clocks" : "top_clocks"}] $pin
}
set block_data {}
set top_data {}
foreach pin [all_registers -data_pins] {
  lappend [expr {[lindex [split [get_full_name $pin] /] 0] in $instances ? "block_data" : "top_data"}] $pin
}
set kinds [list "top to top" [list -from $top_clocks -to $top_data] \
  "inside the blocks" [list -from $block_clocks -to $block_data] \
  "top to blocks" [list -from $top_clocks -to $block_data] \
  "blocks to top" [list -from $block_clocks -to $top_data] \
  "from inputs" [list -from [all_inputs]] \
  "to outputs" [list -to [all_outputs]]]
set lines {}
set kind_figures {}
foreach {kind selection} $kinds {
  if {[lsearch -exact $selection {}] >= 0} continue
  set slack [worst_of $check {*}$selection]
  if {$slack eq ""} {
    lappend lines [format "  %-18s no path" $kind]
    continue
  }
  lappend lines [format "  %-18s %8.1f ps" $kind $slack]
  dict set kind_figures [string map {" " _} $kind] $slack
}
section "worst $check_name slack by kind of path" [join $lines \n]
dict set figures worst_by_kind_ps [json_object $kind_figures 2]

# worst paths, each to its own endpoint
set ends [lrange [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
set paths {}
set lines {}
foreach end $ends {
  set endpoint [get_property $end endpoint]
  lappend paths [json_object [dict create slack_ps [get_property $end slack] \
    startpoint [get_full_name [get_property $end startpoint]] endpoint [get_full_name $endpoint]] 3]
  with_output_to_variable text {report_checks -path_delay $check -to $endpoint -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
  lappend lines $text
}
section "five worst $check_name paths" [join $lines \n]
dict set figures worst_paths "\[\n    [join $paths ",\n    "]\n  \]"

finish
