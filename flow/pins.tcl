# Puttyroot pin placement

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
