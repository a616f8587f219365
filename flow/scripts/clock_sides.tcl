# clock buffers behind a macro
# The tree builder lays out each tree without regard to the macros, and the
# legaliser moves a buffer that lands on one to the nearest free row. A
# buffer can then stand on the far side of a macro from the loads that it
# drives, and the router takes the net round the macro's end. In run 35 the
# leaf buffers of the line writer's write-gate tree stood above line buffer
# 3 and their write-data flops in the channel below it: routes of up to
# 0.2 pF, which the ECO's sink buffers then ended, put those 20 flops 0.2 to
# 0.25 ns above the register mean and set the chip's skew.
#
# A load counts as behind a macro when the macro spans the driver's and
# the load's coordinate along one axis and lies between them along the
# other, so that any route goes round one of its ends, and the shorter way
# round adds more than CLOCK_MACRO_DETOUR_UM to the Manhattan distance.
# Two passes mend it:
# - A buffer whose every load is behind a macro, and whose input comes from
#   another buffer, moves to its loads' centre. The route round the macro is
#   then on the net above, shared by its loads, and that net's driver is
#   checked again in the next round.
# - A flop behind a macro from its own leaf, on a net whose other loads are
#   not, moves to the nearest leaf net below the same gate or pad, with the
#   same clock sense, that is on its side and has room under the fanout
#   limit, within CLOCK_SINK_REACH_UM of its driver.
# The detailed placement after the tree's repair legalises the moves.
# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
source $::env(MANDREL_SCRIPTS)/clock_nets.tcl
set ::sides_block [ord::get_db_block]
set dbu [$::sides_block getDbUnitsPerMicron]
set ::sides_detour_limit [expr { $::env(CLOCK_MACRO_DETOUR_UM) * $dbu }]
set sides_reach [expr { $::env(CLOCK_SINK_REACH_UM) * $dbu }]
set sides_fanout 8
set detour_limit $::sides_detour_limit

set ::sides_macros {}
foreach inst [$::sides_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::sides_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $::sides_macros] == 0 } {
  utl::error FLW 995 "no macros in the design"
}

# The longest detour that one macro forces on a route between two points.
proc sides_detour { ax ay bx by } {
  set worst 0
  foreach box $::sides_macros {
    lassign $box x0 y0 x1 y1
    set extra 0
    if { $x0 <= min($ax, $bx) && max($ax, $bx) <= $x1 \
      && (($ay >= $y1 && $by <= $y0) || ($by >= $y1 && $ay <= $y0)) } {
      set extra [expr { 2 * min(min($ax, $bx) - $x0, $x1 - max($ax, $bx)) }]
    } elseif { $y0 <= min($ay, $by) && max($ay, $by) <= $y1 \
      && (($ax >= $x1 && $bx <= $x0) || ($bx >= $x1 && $ax <= $x0)) } {
      set extra [expr { 2 * min(min($ay, $by) - $y0, $y1 - max($ay, $by)) }]
    }
    if { $extra > $worst } {
      set worst $extra
    }
  }
  return $worst
}

proc sides_inside_macro { x y } {
  foreach box $::sides_macros {
    lassign $box x0 y0 x1 y1
    if { $x0 < $x && $x < $x1 && $y0 < $y && $y < $y1 } {
      return 1
    }
  }
  return 0
}

proc sides_is_flop { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# A load that drives nothing is one of the tree builder's dummy loads.
proc sides_is_dummy { inst } {
  if { [[$inst getMaster] isBlock] || [sides_is_flop $inst] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

# The first cell above a pin that is neither a buffer nor an inverter, and
# the number of inverters passed on the way.
proc sides_source { iterm } {
  set inversions 0
  while { 1 } {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "NULL" } {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set iterm [$inst findITerm A]
    } elseif { [string match sg13g2_inv_* $master] } {
      set iterm [$inst findITerm A]
      incr inversions
    } else {
      return [list [$inst getName] [expr { $inversions % 2 }]]
    }
  }
}

proc sides_clock_nets { } {
  set nets {}
  foreach net [$::sides_block getNets] {
    if { [$net getSigType] == "CLOCK" } {
      set driver [driver_of $net]
      if { $driver != "NULL" && [is_buffer [$driver getInst]] } {
        lappend nets $net
      }
    }
  }
  return $nets
}

# buffers
proc sides_move_buffers { } {
  set detour_limit $::sides_detour_limit
  set moved 0
  foreach net [sides_clock_nets] {
    set driver [driver_of $net]
    set inst [$driver getInst]
    if { [string match wire* [$inst getName]] || [string match clock_trunk_* [$inst getName]] } {
      continue
    }
    set above [driver_of [[$inst findITerm A] getNet]]
    if { $above == "NULL" || ![is_buffer [$above getInst]] } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [sides_is_dummy [$iterm getInst]] } {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set xs {}
    set ys {}
    set behind 1
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if { [sides_detour $dx $dy $x $y] <= $detour_limit } {
        set behind 0
        break
      }
    }
    if { !$behind } {
      continue
    }
    set cx [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set cy [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    if { [sides_inside_macro $cx $cy] } {
      continue
    }
    set spread 0
    foreach x $xs y $ys {
      set spread [expr { max($spread, [sides_detour $cx $cy $x $y]) }]
    }
    if { $spread > $detour_limit } {
      continue
    }
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  return $moved
}

set buffers_moved 0
for { set round 0 } { $round < 6 } { incr round } {
  set count [sides_move_buffers]
  if { $count == 0 } {
    break
  }
  incr buffers_moved $count
}

# flops
set leaf_nets [dict create]
foreach net [sides_clock_nets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [sides_is_flop [$iterm getInst]] } {
      lassign [sides_source $iterm] source parity
      dict lappend leaf_nets "$source $parity" $net
      break
    }
  }
}
set sinks_moved 0
set sinks_left 0
foreach net [sides_clock_nets] {
  set driver [driver_of $net]
  lassign [$driver getAvgXY] found dx dy
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [sides_is_dummy [$iterm getInst]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { [sides_detour $dx $dy $x $y] > $detour_limit } {
      if { [sides_is_flop [$iterm getInst]] } {
        lappend far [list $iterm $x $y]
      }
    } else {
      incr near
    }
  }
  if { $near == 0 } {
    incr sinks_left [llength $far]
    continue
  }
  foreach entry $far {
    lassign $entry iterm x y
    lassign [sides_source $iterm] source parity
    set best NULL
    set best_distance $sides_reach
    set candidates {}
    if { [dict exists $leaf_nets "$source $parity"] } {
      set candidates [dict get $leaf_nets "$source $parity"]
    }
    foreach candidate $candidates {
      if { $candidate == $net || [llength [$candidate getITerms]] > $sides_fanout } {
        continue
      }
      lassign [[driver_of $candidate] getAvgXY] found cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance < $best_distance && [sides_detour $cx $cy $x $y] <= $detour_limit } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best != "NULL" } {
      $iterm disconnect
      $iterm connect $best
      incr sinks_moved
    } else {
      incr sinks_left
    }
  }
}
utl::info FLW 996 "clock loads behind a macro: $buffers_moved buffers moved to their loads, $sinks_moved flops moved to a leaf on their side, $sinks_left left"
estimate_parasitics -placement
