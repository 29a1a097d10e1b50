proc is_clock_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# nets below a clock net, through buffers and inverters, that reach a register
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_register 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock and repair buffers join no group, and the legalizer would push them out of a fenced
# region, so every free cell that stands inside a region joins it before legalization.
proc join_regions_by_location {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry group left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 944 "$joined free cells joined the region they stand in"
}

# late arrival at a pin, empty where none is timed
proc late {pin} {
  if {[string match *dbITerm* $pin]} {
    set pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    return ""
  }
  set value [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# clock pins below a root net, through repeaters, each with the net it hangs on and its depth
proc tree_sinks {root} {
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_clock_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$depth + 1}]]
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
        lappend sinks [list $pin $net $depth]
      }
    }
  }
  return $sinks
}

# Only buffers that drive sinks alone count as clusters, because delay in front of a buffer that
# also drives other buffers would reach the clusters below it twice.
proc drives_repeater {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_clock_repeater [$pin getInst]]
        && [[[$pin getInst] findITerm Y] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}
