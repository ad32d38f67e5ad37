# Puttyroot layout checks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Check that every endpoint is constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# Check the macros
# Each is fixed, inside the core, in R0 or MY, and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Check the supplies
# Every cell's supply pins are on VDD or VSS, and each net is one grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  error "checks: [join $failures {; }]"
}
puts "checks: constraints, macros and supplies pass"
