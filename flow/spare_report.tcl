# Puttyroot spare-cell report

# The session reads a final database at the typical corner and writes, for
# each spare, its master, place, area, leakage and connections, and the
# place of every register. scripts/spare_report.py judges them.

set_thread_count $::env(THREADS)
set database $::env(REPORT_DB)
set out_dir $::env(REPORT_DIR)

# Read the typical libraries and the database
foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "spare report: reading $database"

# Describe each spare and the nets on its pins
# A pin is written as PIN=NET, or PIN=- when it has no net, and each net
# with the names of the other cells on it.
set spares {}
set channel [open $out_dir/spares.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $name
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend pins "[$mterm getIoType]:[$mterm getName]=-"
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend others "port:[$port getName]"
    }
    lappend pins "[$mterm getIoType]:[$mterm getName]=[$net getName]:[join $others ,]"
  }
  set box [$inst getBBox]
  puts $channel [join [list $name [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [format %.4f $area] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [join $pins { }]] \t]
}
close $channel
if {![llength $spares]} {
  error "spare report: no spare cell in $database"
}
puts "spare report: [llength $spares] spares written"

# Write the leakage of every spare
with_output_to_variable json {
  report_power -instances [get_cells $spares] -format json -digits 6
}
set channel [open $out_dir/spare_power.json w]
puts $channel $json
close $channel

# Count the standard cells, taps, fill and decaps left out
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
set channel [open $out_dir/cells.txt w]
puts $channel $cells
close $channel

# Write the place of every register
set channel [open $out_dir/registers.tsv w]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $channel [join [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
  }
}
close $channel
puts "spare report: session done"
