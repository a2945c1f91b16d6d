set design bp_engine
source [file join [file dirname [info script]] .. lib setup.tcl]

# the engine routes M1 to M5, so the top gets no wire of its own below M6 over it
set view_libraries {slow {} typical {} fast {}}
source [file join [file dirname [info script]] .. lib abstract.tcl]
