proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [setting PLATFORM_DIR [file join $::env(FLOW_HOME) platforms asap7]]
set stage_dir [setting PNR_DIR [file join $flow_root build $design pnr]]

set_thread_count [setting THREADS 4]

set vt_flavors [setting VT_FLAVORS {R L SL}]
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set macro_lefs [setting MACRO_LEFS [file join $platform_dir lef fakeram7_256x32.lef]]

# liberty by corner; the SRAM has a typical view only, which the SDC derates
proc corner_libs {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set folder [file join $::platform_dir lib NLDM]
  set libs {}
  foreach flavor $::vt_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    # the kit ships a second, later FF view of the RVT simple gates; the platform
    # and synthesis take the first one, and so does the layout
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob [file join $folder asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]] 0]
    }
  }
  set macro_default [file join $folder fakeram7_256x32.lib]
  lappend libs {*}[setting MACRO_LIBS_[string toupper $corner] $macro_default]
  return $libs
}

# fractional drives are barred as in the kit's own flow; plain flops and new gates
# would undo the scan swap and the clock gating that synthesis chose
proc read_libraries {args} {
  if {[llength $args] > 1} {
    define_corners {*}$args
    foreach corner $args {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [lindex $args 0]] {
      read_liberty $lib
    }
  }
  set_dont_use [setting DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}]
}

proc read_physical {} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# stage databases live side by side, one .odb and one .def for each
proc stage_file {stage extension} {
  return [file join $::stage_dir $stage.$extension]
}

proc open_stage {stage {corners slow}} {
  read_db [stage_file $stage odb]
  read_libraries {*}$corners
}

proc save_stage {stage} {
  file mkdir $::stage_dir
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source [file join $::platform_dir setRC.tcl]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc microns {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}
