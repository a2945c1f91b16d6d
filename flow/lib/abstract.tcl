# one view a session: with several corners loaded, every timing view takes the
# slow corner's clock to output, which hides hold misses at the top
set view [setting ABSTRACT_VIEW lef]
set stage [setting ABSTRACT_STAGE final]
set abstract_dir [setting ABSTRACT_DIR [file join $flow_root build $design abstract]]
file mkdir $abstract_dir

if {$view ni {lef slow typical fast}} {
  error "abstract: unknown view $view"
}

read_db [stage_file $stage odb]

# physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design.lef]
} else {
  read_libraries $view
  foreach library [dict get $view_libraries $view] {
    read_liberty $library
  }

  # view constraints
  # the timing model must not count the top's driving cell into its arcs, so the
  # views take the committed constraints without set_driving_cell
  set sdc [setting SDC_FILE [file join $flow_root constraints $design.func.sdc]]
  set view_sdc [file join $abstract_dir $design.views.sdc]
  set input [open $sdc]
  set output [open $view_sdc w]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {$dropped == 0} {
    error "abstract: $sdc has no set_driving_cell to drop"
  }

  set routed [expr {$stage in {route final}}]
  if {$stage in {cts route final}} {
    set ::clock_tree_built 1
  }
  read_constraints $view_sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  write_timing_model -library_name ${design}_$view -cell_name $design [file join $abstract_dir $design.$view.lib]
}
