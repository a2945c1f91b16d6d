set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]

set stage [setting REPORT_STAGE place]
open_stage $stage
read_constraints [setting SDC_FILE [file join $flow_root constraints $design.func.sdc]]
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

set reports [file join $stage_dir reports]
file mkdir $reports
set block [ord::get_db_block]

# area and vt mix
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

# slack at the slow corner, in ps
set period [get_property [get_clocks core_clk] period]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set metrics [open [file join $reports ${stage}_metrics.json] w]
puts $metrics "\{"
puts $metrics [format "  \"stage\": \"%s\"," $stage]
puts $metrics [format "  \"period_ps\": %.1f," $period]
puts $metrics [format "  \"wns_ps\": %.1f," $wns]
puts $metrics [format "  \"tns_ps\": %.1f," $tns]
puts $metrics [format "  \"core_um\": \[%.3f, %.3f\]," [microns [$core dx]] [microns [$core dy]]]
puts $metrics [format "  \"utilization\": %.4f," [expr {$used_area / $core_area}]]
puts $metrics [format "  \"cells\": %d," $cells]
puts $metrics [format "  \"slvt_share\": %.4f" [expr {double($slvt) / $cells}]]
puts $metrics "\}"
close $metrics

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pins} -digits 1 > [file join $reports ${stage}_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_electrical.rpt]

# congestion from a trial global route, which is not kept
set_global_routing_layer_adjustment M1 0.9
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file [file join $reports ${stage}_congestion.rpt]
