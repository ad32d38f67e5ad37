# Puttyroot leakage recovery, shared steps

# Registers, latches and macros end a clock tree search.
proc sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]}
}

proc physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc flavour {name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    return ""
  }
  return $flavour
}

# Name the same cell in another threshold voltage.
proc twin {master flavour} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$flavour]
}

# Bin a slack in ps for the histograms
set slack_bins {<0 0-25 25-50 50-100 100-200 200-400 >=400 untimed}

proc slack_bin {slack} {
  if {$slack >= 1e8} {
    return untimed
  }
  set bin <0
  foreach low {0 25 50 100 200 400} label {0-25 25-50 50-100 100-200 200-400 >=400} {
    if {$slack >= $low} {
      set bin $label
    }
  }
  return $bin
}

# Find the clock tree cells
# The search runs from the clock ports through buffers, inverters and clock
# gates, and stops at registers, latches and macros.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] || [sequential [$inst getMaster]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Give every cell a unit
# Registers and macros carry their unit in their names (u_chien_search.*).
# A gate takes the unit of the nearest register or macro that it feeds,
# searched backwards level by level in name order, so the choice is the
# same on every run. Gates that feed only ports are counted under ports.
proc cell_units {clock_cells} {
  set block [ord::get_db_block]
  set units {}
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical [$inst getMaster]]} {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      dict set units $name "clock tree"
    } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
      dict set units $name $unit
      lappend frontier $name
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && ![dict exists $units $name]} {
          dict set units $name ports
          lappend frontier $name
        }
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach name [lsort $frontier] {
      set unit [dict get $units $name]
      foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set inst [$driver getInst]
          set other [$inst getName]
          if {![$driver isOutputSignal] || [dict exists $units $other] || [sequential [$inst getMaster]]} {
            continue
          }
          dict set units $other $unit
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![physical [$inst getMaster]] && ![dict exists $units $name]} {
      dict set units $name other
    }
  }
  return $units
}
