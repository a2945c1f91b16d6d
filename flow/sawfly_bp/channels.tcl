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
