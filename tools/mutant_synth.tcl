# the project's synthesis script, for a mutant's copy of the sources
# a level without macros names none, and a memory model read as RTL is built from registers
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) eq "none"} {
  set ::env(SYNTH_MACRO_LIBS) " "
}
if {[info exists ::env(SYNTH_MEMORY_BITS)] && $::env(SYNTH_MEMORY_BITS) > 0} {
  set_memory_limit $::env(SYNTH_MEMORY_BITS)
}
source [file join [file dirname [info script]] synth.tcl]
