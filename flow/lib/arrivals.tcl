# clock arrivals at the top's own flops, for flat timing and the clock table

# clock arrival at a rising-edge clock pin, midway between early and late; empty where none arrives
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# {pin arrival} of the rising-edge flops that a clock reaches in the top: flops under the
# instances named in blocks (read flat), cells of the block (read by its view), SRAMs and
# clock gates are left out. A flop that no edge reaches has an empty arrival
proc top_flop_arrivals {clock block blocks} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $blocks} continue
    set cell [get_property $pin instance]
    set ref [get_property $cell ref_name]
    if {$ref eq $block || [string match fakeram* $ref]} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set found $name [mid_arrival $pin]
    }
  }
  return $found
}
