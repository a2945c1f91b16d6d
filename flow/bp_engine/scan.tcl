set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

open_stage floorplan

set swapped [swap_scan_flops scan_en TIELOx1_ASAP7_75t_R 32]
puts "scan: $swapped flops swapped for scan flops"
global_connect

save_stage scan
