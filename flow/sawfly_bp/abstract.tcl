set design sawfly_bp
source [file join [file dirname [info script]] .. lib setup.tcl]

set engine_views [file dirname [setting ENGINE_LIB [file join $flow_root build bp_engine abstract bp_engine.slow.lib]]]
set view_libraries {}
foreach view {slow typical fast} {
  dict set view_libraries $view [list [file join $engine_views bp_engine.$view.lib]]
}
source [file join [file dirname [info script]] .. lib abstract.tcl]
