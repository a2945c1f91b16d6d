set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]

set signal_layers M2-M5
set clock_layers M2-M5
set block_views {}
source [file join [file dirname [info script]] .. lib final.tcl]
