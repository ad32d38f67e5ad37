# Puttyroot clock tree

source flow/setup.tcl
source flow/config.tcl

# Read placement
read_db $::env(LAYOUT_DIR)/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::scan_en_free 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is for thin layers, and the
# tree routes on M4 to M7. M5's 19 ohm/um gives buffers a truer load.
set_wire_rc -clock -layer M5

# Build below the clock-pin slew limit at SS
# Every clock-tree pin must stay within 60 ps at every corner, and SS has
# the longest slews. Routed wires added about 5 ps to a tree built to the
# limit on estimates, so the tree is built to a lower figure.
set_max_transition -clock_path $clock_build_slew [all_clocks]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. They are hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
  -max_slew $clock_build_slew

# Return the nets of a tree that drive registers directly, with no clock gate above them.
proc leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[string match SDF* $master]} {
        set leaf 1
      }
    }
    if {$leaf && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree, ahead of its registers
# A leaf net of the tree ends at registers 60 to 100 um from an SRAM, since
# the channels hold no registers, and at the end of that wire the SRAM was
# clocked about 200 ps after the registers. Each SRAM gets buffers of its
# own instead, fed from the tree and spaced evenly along the way to its
# clock pin, so that no wire breaks the slew limit. One BUFx4 drove the
# SRAM's 25 fF clock pin at 84 ps of slew at SS, so the last buffer is a
# BUFx12.
#
# The SRAM inputs need 50 ps of hold at every corner. Fed beside the
# nearest leaf buffer, an SRAM was clocked about 30 ps after the registers
# that drive its inputs at FF, and hold repair put 2,068 buffers on its
# write data, address and enables, five a pin. The SRAM's buffers are
# therefore fed from the input net of the nearest buffer that stands
# $clock_sram_tap_levels levels above an ungated leaf buffer: a planned skew
# of about 30 ps at FF and 55 ps at SS against the registers. The read
# paths have over 400 ps of setup slack at SS and gain it, and the write
# and address setup at SS keeps over 85 ps once the hold buffers are gone.
# One buffer of its own, fed there, broke the slew limit by 0.7 ps at the
# end of the shared input wire, so each SRAM has two: a small one near the
# tree and the BUFx12 nearer the pin.

# The buffers that many levels above the ungated leaf buffers of a clock
proc tap_buffers {port levels} {
  set taps {}
  foreach net [leaf_nets $port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set buffer [$iterm getInst]
      for {set level 1} {$level < $levels} {incr level} {
        set driver ""
        foreach other [[[$buffer getFirstInput] getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set buffer $driver
      }
      if {$level == $levels && [lsearch -exact $taps $buffer] < 0} {
        lappend taps $buffer
      }
    }
  }
  return $taps
}

# Place a chain of SRAM clock buffers evenly on the way from a tap to the pin
proc place_sram_chain {buffers from_x from_y pin_x pin_y} {
  set count [llength $buffers]
  set index 0
  foreach buffer $buffers {
    set share [expr {double($index + 1) / ($count + 1)}]
    set row [[$buffer getMaster] getHeight]
    set x [expr {int($from_x + ($pin_x - $from_x) * $share)}]
    set y [expr {int($from_y + ($pin_y - $from_y) * $share)}]
    $buffer setLocation $x [expr {$y - $y % $row}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}

# The taps of a clock that many levels above its leaves, nearest a point first
proc taps_by_distance {port levels pin_x pin_y} {
  set ranked {}
  foreach candidate [tap_buffers $port $levels] {
    lassign [[$candidate getFirstInput] getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $candidate $x $y]
  }
  return [lsort -integer -index 0 $ranked]
}

set sram_chains {}
foreach entry $sram_clock_pins {
  lassign $entry pin port
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked [taps_by_distance $port $clock_sram_tap_levels $pin_x $pin_y]
  if {![llength $ranked]} {
    error "cts: no buffer $clock_sram_tap_levels levels above a leaf of $port"
  }
  lassign [lindex $ranked 0] best_distance best best_x best_y
  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  # A chain of buffers, spaced evenly from the tap to the pin
  set input [[$best getFirstInput] getNet]
  set count [llength $clock_sram_buffers]
  set index 0
  set buffers {}
  foreach cell $clock_sram_buffers {
    set suffix [expr {$index == $count - 1 ? "" : "_$index"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_sram_$name$suffix]
    [$buffer getFirstInput] connect $input
    set net [odb::dbNet_create $block clock_sram_${name}${suffix}_net]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    lappend buffers $buffer
    set input $net
    incr index
  }
  place_sram_chain $buffers $best_x $best_y $pin_x $pin_y
  $pin connect $input
  lappend sram_chains [list $sram $buffers $port $pin_x $pin_y]
  puts [format "cts: %s clocked by %s, fed like %s at %.1f um" [$sram getName] [$buffer getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}
estimate_parasitics -placement

# Read the constraints against the built tree
# Port delays now count from the mean register arrival. The two trees are
# balanced later, on global routes.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_build_slew [all_clocks]
estimate_parasitics -placement

# Move an SRAM's tap up the tree where its inputs would need hold buffers
# The nearest tap three levels above the leaves clocks an SRAM ahead of its
# registers only where the way to its pin is short: at FF the chain's wire
# weighs more against its cells than at SS, so a long way, or buffers that
# legalization pushes off it to either side of a macro, clock the SRAM
# after the registers that drive its inputs. Where the worst hold slack of
# an SRAM's inputs at FF, with the chains legalized, falls under
# clock_sram_hold_floor, the chain is hung in turn on the nearest
# clock_sram_tap_trials taps of each higher level, up to
# clock_sram_tap_levels_max, each tried on placement wires. The first that
# meets the floor and gives up no more than clock_sram_setup_give of the
# inputs' setup slack at SS, before the setup repair below, is kept; with
# none, the one with the most hold slack and enough setup, or the nearest.
# An empty floor leaves the nearest tap, unlegalized until the repair.

# The worst slack of an SRAM's inputs, hold at FF or setup at SS, in ps
proc sram_input_slack {sram delay corner} {
  set pins {}
  foreach pin [get_pins [$sram getName]/*] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pins \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "cts: no timed input of [$sram getName] at the $corner corner"
  }
  return [get_property $path slack]
}

# Hang a chain on the input net of a tap, on the way from it to the pin
proc hang_sram_chain {sram buffers tap tap_x tap_y pin_x pin_y} {
  set first [[lindex $buffers 0] getFirstInput]
  $first disconnect
  $first connect [[$tap getFirstInput] getNet]
  place_sram_chain $buffers $tap_x $tap_y $pin_x $pin_y
  detailed_placement
  estimate_parasitics -placement
  return [list [sram_input_slack $sram min fast] [sram_input_slack $sram max slow]]
}

if {$clock_sram_hold_floor ne ""} {
  # Legalize the chains first, as the trials are
  detailed_placement
  estimate_parasitics -placement
  foreach chain $sram_chains {
    lassign $chain sram buffers port pin_x pin_y
    set hold [sram_input_slack $sram min fast]
    set setup [sram_input_slack $sram max slow]
    puts [format "cts: %s inputs: hold %.1f ps at FF, setup %.1f ps at SS" [$sram getName] $hold $setup]
    if {$hold >= $clock_sram_hold_floor} {
      continue
    }
    set setup_floor [expr {$setup - $clock_sram_setup_give}]
    set nearest [lindex [taps_by_distance $port $clock_sram_tap_levels $pin_x $pin_y] 0]
    set trials [list [list $hold $setup $nearest]]
    set kept ""
    for {set level [expr {$clock_sram_tap_levels + 1}]} {$level <= $clock_sram_tap_levels_max && $kept eq ""} {incr level} {
      foreach candidate [lrange [taps_by_distance $port $level $pin_x $pin_y] 0 [expr {$clock_sram_tap_trials - 1}]] {
        lassign $candidate distance tap_buffer tap_x tap_y
        lassign [hang_sram_chain $sram $buffers $tap_buffer $tap_x $tap_y $pin_x $pin_y] trial_hold trial_setup
        puts [format "cts: %s tried like %s, %d levels above a leaf at %.1f um: hold %.1f ps, setup %.1f ps" \
          [$sram getName] [$tap_buffer getName] $level [expr {double($distance) / $dbu}] $trial_hold $trial_setup]
        lappend trials [list $trial_hold $trial_setup $candidate]
        if {$trial_hold >= $clock_sram_hold_floor && $trial_setup >= $setup_floor} {
          set kept $candidate
          break
        }
      }
    }
    if {$kept eq ""} {
      set kept $nearest
      set most $hold
      foreach trial $trials {
        lassign $trial trial_hold trial_setup candidate
        if {$trial_hold > $most && $trial_setup >= $setup_floor} {
          set most $trial_hold
          set kept $candidate
        }
      }
    }
    lassign $kept distance tap_buffer tap_x tap_y
    lassign [hang_sram_chain $sram $buffers $tap_buffer $tap_x $tap_y $pin_x $pin_y] hold setup
    puts [format "cts: %s fed like %s at %.1f um: hold %.1f ps at FF, setup %.1f ps at SS" \
      [$sram getName] [$tap_buffer getName] [expr {double($distance) / $dbu}] $hold $setup]
  }
}

# Order the scan chains by the tree
# The chains were stitched by location before the tree existed; now each
# shift step is made to launch and capture on one leaf net where it can.
source flow/scan_restitch.tcl
estimate_parasitics -placement

# Repair setup
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Keep the SRAM clock buffers out of the rows under the macros
# The channels beside the macros are closed to cells here, so a chain buffer
# whose planned place lies in one is legalized into the rows under the
# macro's halo, at the channel's mouth. The power grid's M5 straps stop at
# the halo, so the rails of those rows end there, fed from one side: the
# last buffer of data bank 2, which draws its SRAM's clock current, read
# the block's worst static drop on VSS at the end of such a rail. With
# clock_sram_below_halo set, a chain buffer in the rows under a macro's halo
# and its channels moves down to the highest row clear of the halo.
if {$clock_sram_below_halo} {
  set halo [expr {round($macro_halo * $dbu)}]
  set reach [expr {round(($macro_halo + $channel_width) * $dbu)}]
  set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set moved 0
  foreach chain $sram_chains {
    foreach buffer [lindex $chain 1] {
      lassign [$buffer getLocation] x y
      set height [[$buffer getMaster] getHeight]
      set width [[$buffer getMaster] getWidth]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        set floor [expr {[$box yMin] - $halo}]
        if {$y + $height > $floor && $y < [$box yMin] && $x + $width > [$box xMin] - $reach \
            && $x < [$box xMax] + $reach} {
          set below [lindex $row_bottoms 0]
          foreach bottom $row_bottoms {
            if {$bottom + $height <= $floor} {
              set below $bottom
            }
          }
          $buffer setLocation $x $below
          incr moved
          break
        }
      }
    }
  }
  detailed_placement
  set left 0
  foreach chain $sram_chains {
    foreach buffer [lindex $chain 1] {
      lassign [$buffer getLocation] x y
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && $y + [[$buffer getMaster] getHeight] > [$box yMin] - $halo \
            && $y < [$box yMin] && $x + [[$buffer getMaster] getWidth] > [$box xMin] - $reach \
            && $x < [$box xMax] + $reach} {
          incr left
        }
      }
    }
  }
  puts "cts: $moved SRAM clock buffers moved below the rows under the macros, $left left there"
}

# Open the channels for the hold buffers of the routing stage
# Hold buffers for the SRAM inputs belong next to their pins.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# Leave hold to the routing stage
# Hold repaired here, on placement wires and before the two trees are
# balanced, put in 3,567 buffers, and the final layout had from 10 to 60 ps
# more hold slack than needed at most of their endpoints. Hold is repaired
# once, on global routes with the trees balanced (flow/route.tcl). Setup
# repair above keeps the hold it finds.
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew
set stage cts
source flow/report.tcl
write_db $::env(LAYOUT_DIR)/cts.odb
