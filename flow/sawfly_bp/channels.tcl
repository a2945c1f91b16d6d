set engine_columns 4
set engine_rows 2

proc engine_instances {} {
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_engine_(\d+)$} [$inst getName] -> index]} {
      dict set engines $index $inst
    }
  }
  if {[dict size $engines] == 0} {
    error "channels: no engine instance found"
  }
  return $engines
}

proc engine_row {index} {
  return [expr {$index / $::engine_columns}]
}

proc engine_column {index} {
  return [expr {$index % $::engine_columns}]
}

# every channel as a box in database units, from the placed engines and the die;
# the west and east rings take the corners, which the east ring needs most, and
# the horizontal channel runs between them across the vertical channels' ends
proc channel_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set engines [engine_instances]
  set rows $::engine_rows

  dict for {index inst} $engines {
    set box [$inst getBBox]
    set row [engine_row $index]
    set column [engine_column $index]
    dict lappend row_y0 $row [$box yMin]
    dict lappend row_y1 $row [$box yMax]
    dict lappend column_x0 $column [$box xMin]
    dict lappend column_x1 $column [$box xMax]
  }
  foreach key [dict keys $row_y0] {
    dict set row_y0 $key [tcl::mathfunc::min {*}[dict get $row_y0 $key]]
    dict set row_y1 $key [tcl::mathfunc::max {*}[dict get $row_y1 $key]]
  }
  foreach key [dict keys $column_x0] {
    dict set column_x0 $key [tcl::mathfunc::min {*}[dict get $column_x0 $key]]
    dict set column_x1 $key [tcl::mathfunc::max {*}[dict get $column_x1 $key]]
  }

  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set last_row [expr {$rows - 1}]
  set last_column [expr {$::engine_columns - 1}]
  set north_y [dict get $row_y1 0]
  set south_y [dict get $row_y0 $last_row]
  set west_x [dict get $column_x0 0]
  set east_x [dict get $column_x1 $last_column]

  set boxes [dict create]
  dict set boxes north [list $west_x $north_y $east_x $die_y1]
  dict set boxes south [list $west_x $die_y0 $east_x $south_y]
  dict set boxes west [list $die_x0 $die_y0 $west_x $die_y1]
  dict set boxes east [list $east_x $die_y0 $die_x1 $die_y1]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $last_column} {incr column} {
      set next [expr {$column + 1}]
      dict set boxes vch${column}_r$row [list [dict get $column_x1 $column] [dict get $row_y0 $row] \
        [dict get $column_x0 $next] [dict get $row_y1 $row]]
    }
  }
  dict set boxes hch [list $west_x [dict get $row_y1 1] $east_x [dict get $row_y0 0]]
  return $boxes
}

proc channel_of_point {boxes x y} {
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

proc nearest_channel {boxes x y} {
  set best ""
  dict for {channel box} $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $channel]
    }
  }
  return [lindex $best 1]
}

# new cells
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    dict set names [$inst getName] {}
  }
  return $names
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc join_nearest {inst boxes} {
  [[ord::get_db_block] findGroup [nearest_channel $boxes {*}[inst_centre $inst]]] addInst $inst
}

proc connected_channels {inst boxes} {
  set channels {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[group_name $neighbour] ne ""} {
        dict set channels [group_name $neighbour] {}
      } elseif {[$neighbour isFixed]} {
        dict set channels [nearest_channel $boxes {*}[lrange [$other getAvgXY] 1 2]] {}
      }
    }
    foreach bterm [$net getBTerms] {
      dict set channels [nearest_channel $boxes {*}[lrange [$bterm getFirstPinLocation] 1 2]] {}
    }
  }
  return [dict keys $channels]
}

# the region table gives each unit its channel by instance name
proc channel_of_name {name} {
  if {[regexp {^u_(north|south|west|east|hch|vch\d+_r\d+)_} $name -> channel]} {
    return $channel
  }
  return ""
}

# repair and the tree builder put a new cell in its driver's region or in none,
# and timing repair moves cells out of their regions; a cell of no unit that
# stands outside its region joins a channel again. Cells in existing or
# located, such as clock and design repair buffers and what earlier stages
# placed, take the channel nearest to where they stand, which may be over an
# engine. New cells of timing repair keep the channel that they stand in, and
# those over an engine take the channel of a cell, pin or port that they drive
# or are driven by, the one nearest to where they stand. Both kinds of
# neighbour rule sent repeaters that stand between two channels hundreds of
# microns to one end: the channel at the centre of the neighbours, as for loose
# cells, and that of a neighbour for a cell already in a channel
proc place_new_cells {boxes existing located} {
  set by_location {}
  set by_neighbours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [channel_of_name [$inst getName]] ne ""} continue
    set channel [group_name $inst]
    if {$channel ne "" && [channel_of_point $boxes {*}[inst_centre $inst]] eq $channel} continue
    if {$channel ne ""} {
      [$inst getGroup] removeInst $inst
    }
    set name [$inst getName]
    if {[dict exists $existing $name] || [dict exists $located $name]
        || [channel_of_point $boxes {*}[inst_centre $inst]] ne ""} {
      lappend by_location $inst
    } else {
      lappend by_neighbours $inst
    }
  }
  foreach inst $by_location {
    join_nearest $inst $boxes
  }

  set cells $by_neighbours
  for {set pass 0} {$pass < 3 && [llength $cells] > 0} {incr pass} {
    set still {}
    foreach inst $cells {
      set channels [connected_channels $inst $boxes]
      if {[llength $channels] == 0} {
        lappend still $inst
      } else {
        join_nearest $inst [dict filter $boxes key {*}$channels]
      }
    }
    set cells $still
  }
  foreach inst $cells {
    join_nearest $inst $boxes
  }
  return [list [llength $by_location] [llength $by_neighbours]]
}

# channel report
proc channel_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

proc report_channels {boxes path} {
  set table [dict create]
  dict for {channel box} $boxes {
    dict set table $channel [dict create cells 0 area 0 wns "" tns 0.0 ends 0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set channel [channel_of_point $boxes {*}[inst_centre $inst]]
    if {$channel eq ""} {
      error "channels: [$inst getName] lies outside every channel"
    }
    dict with table $channel {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    if {![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "" || $slack > 1e20} continue
      dict with table $channel {
        incr ends
        set wns [expr {$wns eq "" ? $slack : min($wns, $slack)}]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
        }
      }
    }
  }

  set report [open $path w]
  puts $report [format "%-8s %12s %7s %8s %6s %9s %11s" channel size_um cells util_pct ends wns_ps tns_ps]
  dict for {channel row} $table {
    lassign [dict get $boxes $channel] x0 y0 x1 y1
    set size [format "%.2fx%.2f" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    set wns [expr {[dict get $row wns] eq "" ? "-" : [format %.1f [dict get $row wns]]}]
    puts $report [format "%-8s %12s %7d %8.1f %6d %9s %11.1f" $channel $size [dict get $row cells] \
      [expr {100.0 * [dict get $row area] / [channel_area [dict get $boxes $channel]]}] \
      [dict get $row ends] $wns [dict get $row tns]]
  }
  close $report
}
