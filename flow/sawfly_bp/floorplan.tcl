set design sawfly_bp
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib taps.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] channels.tcl]

read_physical
read_libraries slow
read_liberty [setting ENGINE_LIB [file join $flow_root build bp_engine abstract bp_engine.slow.lib]]
read_verilog [setting NETLIST [file join $flow_root build $design synth $design.v]]
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# engine grid
# engine corners sit on the pitch of the engine's own pin layers, so its pins
# land on the top's tracks; each channel is then at most the channel width
set channel [to_dbu [setting CHANNEL_WIDTH 12.0]]
set engines [engine_instances]
set engine_master [[dict get $engines 0] getMaster]
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
set rows $engine_rows
if {[dict size $engines] != $engine_rows * $engine_columns} {
  error "floorplan: [dict size $engines] engines, expected [expr {$engine_rows * $engine_columns}]"
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set grid_x 1
set grid_y 1
foreach mterm [$engine_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set grid_x [lcm $grid_x [$layer getPitch]]
      } else {
        set grid_y [lcm $grid_y [$layer getPitch]]
      }
    }
  }
}

set step_x [expr {($engine_width + $channel) / $grid_x * $grid_x}]
set step_y [expr {($engine_height + $channel) / $grid_y * $grid_y}]
set origin_x [expr {$channel / $grid_x * $grid_x}]
set origin_y [expr {$channel / $grid_y * $grid_y}]
set die_width [expr {$origin_x + ($engine_columns - 1) * $step_x + $engine_width + $channel}]
set die_height [expr {$origin_y + ($rows - 1) * $step_y + $engine_height + $channel}]
puts [format "floorplan: engine %.3f x %.3f um, die %.3f x %.3f um" \
  [microns $engine_width] [microns $engine_height] [microns $die_width] [microns $die_height]]

# the rows fill the die but for one row height at the top and bottom, which
# keeps the outer rails inside it
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 $row_height [microns $die_width] [expr {[microns $die_height] - $row_height}]]
source [file join $flow_root flow lib tracks.tcl]

dict for {index inst} $engines {
  set x [expr {$origin_x + [engine_column $index] * $step_x}]
  set y [expr {$origin_y + ($rows - 1 - [engine_row $index]) * $step_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# rows and taps
# rows stay in the channels, and blockages over the engines keep repair and
# legalization off them as well
set halo_x [setting ENGINE_HALO_X 0.216]
set halo_y [setting ENGINE_HALO_Y 0.27]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y
puts "floorplan: [tap_short_rows $tap_master $tap_distance] taps added in short rows"

dict for {index inst} $engines {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# scan flops
puts "floorplan: [swap_scan_flops scan_en TIELOx1_ASAP7_75t_R 64] flops swapped for scan flops"

# pass-through tracks
# M7 stripes stand every m7_stripe_step, centred on the die; the free M7 tracks
# between them are dealt out evenly to the pass-through bits, which keep one x
# from the north pin to the south pin; the sinogram pins take the middle of the
# slots about the centre of the north edge, which keeps the skid buffer compact
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_stripe_width [to_dbu 0.544]
set m7_stripe_step [expr {240 * $m7_pitch}]
set m7_keepout [expr {$m7_stripe_width / 2 + [to_dbu 0.072] + $m7_pitch / 2}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set edge_margin [to_dbu 2.0]

set stripe_count [expr {($die_width - 2 * ($edge_margin + $m7_keepout)) / $m7_stripe_step + 1}]
set track_origin [lindex $m7_tracks 0]
set first_stripe [expr {($die_width - ($stripe_count - 1) * $m7_stripe_step) / 2}]
set first_stripe [expr {$track_origin + ($first_stripe - $track_origin) / $m7_pitch * $m7_pitch}]
set stripes {}
for {set i 0} {$i < $stripe_count} {incr i} {
  lappend stripes [expr {$first_stripe + $i * $m7_stripe_step}]
}

set free_tracks {}
foreach x $m7_tracks {
  if {$x < $edge_margin || $x > $die_width - $edge_margin} continue
  set blocked 0
  foreach stripe $stripes {
    if {abs($x - $stripe) <= $m7_keepout} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}

set pass_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend pass_bits $bit
}
lappend pass_bits valid
for {set bit 512} {$bit < 1024} {incr bit} {
  lappend pass_bits $bit
}
set slot [expr {[llength $free_tracks] / [llength $pass_bits]}]
if {$slot < 2} {
  error "floorplan: [llength $free_tracks] free M7 tracks cannot carry [llength $pass_bits] pass-through bits"
}
set lead [expr {([llength $free_tracks] - $slot * [llength $pass_bits]) / 2}]
puts "floorplan: $stripe_count M7 stripes, pass-through bits every $slot free M7 tracks"

# pins are 0.2 um long and lie wholly inside the die
proc put_pin {name layer x y} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.2
  set x [microns $x]
  set y [microns $y]
  if {$y == [microns [$die yMax]] || $y == [microns [$die yMin]]} {
    set size [list $width $length]
    set y [expr {$y == 0 ? $length / 2 : $y - $length / 2}]
  } else {
    set size [list $length $width]
    set x [expr {$x == 0 ? $length / 2 : $x - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

set index 0
foreach bit $pass_bits {
  set x [lindex $free_tracks [expr {$lead + $index * $slot}]]
  set suffix [expr {$bit eq "valid" ? "valid" : "data\[$bit\]"}]
  put_pin pt_in_$suffix M7 $x $die_height
  put_pin pt_out_$suffix M7 $x 0
  incr index
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set sino_pins [port_names s_sino_*]
set index [expr {([llength $pass_bits] - [llength $sino_pins]) / 2}]
foreach port $sino_pins {
  set x [lindex $free_tracks [expr {$lead + $index * $slot + $slot / 2}]]
  put_pin $port M7 $x $die_height
  incr index
}

# side pins
# each bit of the result leaves beside the same bit of the partial sum, so
# the east ring stays bit-sliced; clocks and resets enter at the height of the
# horizontal channel, APB above and scan below
proc spread_pins {names layer x y0 y1} {
  set tracks {}
  foreach y [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
    if {$y >= $y0 && $y <= $y1} {
      lappend tracks $y
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    put_pin $name $layer $x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
}

set east_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend east_pins "s_vox_tdata\[$bit\]" "m_vox_tdata\[$bit\]"
  if {$bit == 63} {
    lappend east_pins s_vox_tvalid s_vox_tready s_vox_tlast m_vox_tvalid m_vox_tready m_vox_tlast
  }
}
spread_pins $east_pins M4 $die_width $channel [expr {$die_height - $channel}]

set south_row_top [expr {$origin_y + $engine_height}]
set middle [expr {($south_row_top + $origin_y + $step_y) / 2}]
set clock_pins {scan_clk test_mode pclk presetn clk rst_n scan_en}
spread_pins $clock_pins M4 0 [expr {$middle - [to_dbu 2.0]}] [expr {$middle + [to_dbu 2.0]}]
spread_pins [port_names apb_*] M4 0 \
  [expr {$middle + [to_dbu 6.0]}] [expr {$die_height - $channel}]
set scan_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
spread_pins $scan_pins M4 0 $channel [expr {$middle - [to_dbu 6.0]}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# power grid
# the channels' rails rise through M5 straps to M6 stripes, which cross every
# engine about every 10 um per net and land on its M5 supply pins; M7 stripes
# stand between the pass-through tracks, and M8 and M9 form the mesh that
# carries the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set mesh_width 1.6
set mesh_pitch 21.6
set m7_offset [microns $first_stripe]
set m7_pitch_pair [microns [expr {2 * $m7_stripe_step}]]

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width [microns $m7_stripe_width] -pitch $m7_pitch_pair \
  -spacing [microns [expr {$m7_stripe_step - $m7_stripe_width}]] -offset $m7_offset \
  -number_of_straps $stripe_count
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]

# cuts above M6 keep the deck's via spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name engines -macro -cells [$engine_master getName] \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid engines -layers {M5 M6}
pdngen

set_routing_layers -signal M2-M7

save_stage floorplan
