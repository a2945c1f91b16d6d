set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

open_stage scan
read_constraints [setting SDC_FILE [file join $flow_root constraints $design.func.sdc]]
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# target density
# the channel keep-outs hide about a quarter of the core, so the density that
# the placer aims at follows from the rows left open rather than from the core
set open_area 0.0
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set open [$box dx]
  foreach keepout $blockages {
    if {[$box yMin] >= [$keepout yMin] && [$box yMax] <= [$keepout yMax]} {
      set overlap [expr {min([$box xMax], [$keepout xMax]) - max([$box xMin], [$keepout xMin])}]
      set open [expr {$open - max(0, $overlap)}]
    }
  }
  set open_area [expr {$open_area + [microns $open] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set density [expr {min(0.90, $cell_area / $open_area + [setting PLACE_DENSITY_ADDON 0.10])}]
puts [format "place: cells %.1f um2 in %.1f um2 of open rows, density %.3f" $cell_area $open_area $density]

global_placement -timing_driven -density $density

# scan chains
# four chains cut from one serpentine over the placed flops, each from its scan
# input to its scan output
set chain_count 4
set band [to_dbu [setting SCAN_BAND 10.0]]
set order [keep_stages_together [serpentine_order [scan_flops] $band]]
set chains {}
set index 0
foreach part [split_even $order $chain_count] {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set in_net [[$block findBTerm $scan_in] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_net_$index"]
    [$block findBTerm $scan_in] connect $in_net
  }
  detach_port $scan_out
  attach_port $scan_out [stitch_flops $part $in_net]
  lappend chains [dict create index $index scan_in $scan_in scan_out $scan_out length [llength $part] \
    inverting [expr {[llength $part] % 2 ? "true" : "false"}] elements [chain_elements $part]]
  incr index
}
puts "scan: [remove_idle_ties] tie cells removed"
lassign [chain_balance $chains] shortest longest spread
puts [format "scan: %d chains of %d to %d flops, spread %.1f%%" $chain_count $shortest $longest [expr {100 * $spread}]]
if {$spread > 0.10} {
  error "scan: chains differ by more than 10%"
}
file mkdir [file join $stage_dir reports]
write_chain_report [file join $stage_dir reports scan_chains.json] $design clk $chains

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
improve_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
file mkdir [file join $stage_dir reports]
set timing_report [file join $stage_dir reports place_timing.rpt]
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

save_stage place
