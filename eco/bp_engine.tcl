set design bp_engine
source [file join [file dirname [info script]] .. flow lib setup.tcl]
source [file join [file dirname [info script]] .. flow lib fill.tcl]

# release 1.1's routed engine, as its final stage saved it
read_db [setting ECO_START [file join $flow_root build bp_engine pnr final.odb]]
read_libraries slow fast
set_routing_layers -signal M2-M5 -clock M2-M5
set block [ord::get_db_block]
set reports [file join $stage_dir reports]
file mkdir $reports

set rules [file join $platform_dir rcx_patterns.rules]
proc read_timing {} {
  extract_parasitics -ext_model_file $::rules -for_timing
  set ::clock_tree_built 1
  read_constraints [setting SDC_FILE [file join $::flow_root constraints $::design.func.sdc]]
  set_propagated_clock [all_clocks]
}
proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
read_timing
set before_slacks [slacks]

# cells as the start holds them, and where
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set location [$inst getLocation]
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# the patch
# each listed gate takes the master of the new function in its own footprint,
# so nothing moves, and only the nets on its pins are routed again
global_route -start_incremental
set touched {}
set list [open [setting ECO_CELLS [file join $stage_dir .. cells.txt]]]
while {[gets $list line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  set master [[ord::get_db] findMaster $new]
  if {[[$inst getMaster] getName] ne $old || $master eq "NULL"} {
    error "eco: $name is a [[$inst getMaster] getName], expected $old going to $new"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $new is not as wide as $old"
  }
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
close $list
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -verbose

set route_args [list -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc [file join $reports eco_drc.rpt] -verbose 1]
detailed_route {*}$route_args
check_placement -verbose
global_connect

# what the patch changed, against the start
read_timing
set after_slacks [slacks]
set after [cell_states]
set changes [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict incr changes added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict incr changes resized
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    dict incr changes moved
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr changes removed
  }
}
set summary [open [file join $reports eco_changes.json] w]
puts $summary [format {{"cells_before": %d, "cells_after": %d, "added": %d, "removed": %d, "resized": %d, "moved": %d, "nets_rerouted": %d, "setup_before_ps": %.1f, "hold_before_ps": %.1f, "setup_after_ps": %.1f, "hold_after_ps": %.1f}} \
  [dict size $before] [dict size $after] [dict get $changes added] [dict get $changes removed] \
  [dict get $changes resized] [dict get $changes moved] [dict size $touched] \
  {*}[lmap slack [concat $before_slacks $after_slacks] {expr {$slack * 1e12}}]]
close $summary

save_stage route
