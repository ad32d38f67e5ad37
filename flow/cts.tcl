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

# Hang each SRAM on the register tree
# A leaf net of the tree ends at registers 60 to 100 um from an SRAM, since
# the channels hold no registers, and at the end of that wire the SRAM was
# clocked about 200 ps after the registers. Each SRAM gets a buffer of its
# own instead, fed from the input net of the nearest ungated leaf buffer and
# placed halfway between that buffer and the clock pin, so that neither wire
# breaks the slew limit. A BUFx4 drove the SRAM's 25 fF clock pin at 84 ps
# of slew at SS, so the buffer is larger.
foreach entry $sram_clock_pins {
  lassign $entry pin port
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$iterm getInst]
          set best_distance $distance
          set best_x $x
          set best_y $y
        }
      }
    }
  }
  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] clock_sram_$name]
  [$buffer getFirstInput] connect [[$best getFirstInput] getNet]
  set net [odb::dbNet_create $block clock_sram_${name}_net]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  set row [[$buffer getMaster] getHeight]
  set y [expr {($pin_y + $best_y) / 2}]
  $buffer setLocation [expr {($pin_x + $best_x) / 2}] [expr {$y - $y % $row}]
  $buffer setPlacementStatus PLACED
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

# Repair setup
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# Open the channels for hold buffers
# The SRAM inputs need about 50 ps of hold at every corner, and their
# buffers belong next to the pins.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# Repair hold
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew
set stage cts
source flow/report.tcl
write_db $::env(LAYOUT_DIR)/cts.odb
