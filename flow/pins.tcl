# Puttyroot pin placement

# Copy the pins of an abstract
# A layout that must fit an earlier one's place in the chip takes every pin
# shape from that abstract, by name, and the pin placer does not run.
if {$pin_abstract ne ""} {
  set abstract [[ord::get_db] findMaster $::env(TOP)]
  if {$abstract eq "NULL"} {
    read_lef -library $pin_abstract
    set abstract [[ord::get_db] findMaster $::env(TOP)]
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$abstract findMTerm $name]
    if {$mterm eq "NULL"} {
      error "pins: $name has no pin in $pin_abstract"
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    if {[llength [$mterm getMPins]] != 1 || [llength $shapes] != 1} {
      error "pins: $name has more than one shape in $pin_abstract"
    }
    set shape [lindex $shapes 0]
    set dbu [$block getDefUnits]
    set width [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
    set height [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
    set x [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
    set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x $y] \
      -pin_size [list $width $height]
    incr copied
  }
  puts "pins: $copied pins copied from $pin_abstract"
} else {
  # Sort ports by edge
  # Stream input west, stream output east, the rest south.
  set west_pins {}
  set east_pins {}
  set south_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[string match s_axis_* $name]} {
      lappend west_pins $name
    } elseif {[string match m_axis_* $name]} {
      lappend east_pins $name
    } else {
      lappend south_pins $name
    }
  }
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $east_pins -region right:*
  set_io_pin_constraint -pin_names $south_pins -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}
