# repair round on the signed-off chip
# The main flow's round (eco.tcl) runs as release 1.2 ran it, with its
# legalisation wrapped, so that no released cell moves: it locks every
# released cell, and a released cell that a repair made wider gets its old
# size back where the row beside it is taken. The frozen check's list of
# exceptions follows the round. The functional ECO lists its
# own cells in eco_changes.txt, and only those and the cells that the repairs
# add are legalised.
set ::eco_own [dict create]
set changes [open $::env(REPORTS_DIR)/eco_changes.txt]
while { [gets $changes line] >= 0 } {
  if { [lindex $line 0] == "added" } {
    dict set ::eco_own [lindex $line 1] 1
  }
}
close $changes
utl::info FLW 1020 "[dict size $::eco_own] cells of the functional ECO, the rest of the chip held in place"

rename detailed_placement released_detailed_placement
proc detailed_placement { args } {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set restored 0
  dict for {name master} $::placed_before {
    set inst [$block findInst $name]
    if { [dict exists $::eco_own $name] || $inst == "NULL" || [[$inst getMaster] getName] == $master } {
      continue
    }
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if { $other != $inst && $x0 < [$box xMax] && $x1 > [$box xMin] } {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
        break
      }
    }
  }
  utl::info FLW 1022 "$restored resized released cells given back their size for want of room"

  set held {}
  foreach inst [$block getInsts] {
    if { [dict exists $::placed_before [$inst getName]] && ![dict exists $::eco_own [$inst getName]]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  released_detailed_placement {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

source $::env(MANDREL_SCRIPTS)/eco.tcl

# The frozen check's exceptions: the new flops, and every released cell
# that is gone. The database in memory is the one that the round wrote.
set now [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set now [$inst getName] 1
}
set except [open $::env(REPORTS_DIR)/eco_frozen_except.txt w]
set changes [open $::env(REPORTS_DIR)/eco_changes.txt]
while { [gets $changes line] >= 0 } {
  if { [lindex $line 0] == "flop" } {
    puts $except $line
  }
}
close $changes
set released [open $::env(REPORTS_DIR)/eco_released_cells.txt]
set gone 0
while { [gets $released name] >= 0 } {
  if { ![dict exists $now $name] } {
    puts $except [list removed $name]
    incr gone
  }
}
close $released
close $except
utl::info FLW 1021 "$gone released cells removed in all, listed in eco_frozen_except.txt"

