# clock trunks
# The tree builder starts each tree at the centre of its sinks and leaves the
# wire from the clock pad to that root to its net repair, which put two
# repeaters near the core_clk pad in run 31 and left one 0.42 pF net of
# about 2 mm to the roots: 0.37 ns of wire and a 0.74 ns slew at its end,
# 1.04 ns from the pad to the roots in all. Every branch of the clock is
# balanced to its latest one, so that delay is in every insertion. Here the
# repair's repeaters between a pad and its first fanout are taken out, and
# a chain of CLOCK_TRUNK_BUFFER cells is laid along the line from the pad's
# output to the centre of the roots, one every CLOCK_TRUNK_SPACING_UM or
# less of Manhattan distance. A trunk shorter than two spacings keeps its
# pad's own drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [lindex [get_lib_cells $::env(CLOCK_TRUNK_BUFFER)] 0]
if { $trunk_cell == "" } {
  utl::error FLW 993 "trunk buffer $::env(CLOCK_TRUNK_BUFFER) is not in the libraries"
}
set trunk_spacing [expr { $::env(CLOCK_TRUNK_SPACING_UM) * $dbu }]

proc trunk_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trunk_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

foreach pad_name {pad_core_clk pad_pix_clk pad_ring_clk} {
  set pad [$block findInst $pad_name]
  if { $pad == "NULL" } {
    utl::error FLW 993 "clock pad $pad_name is not in the design"
  }
  set output [$pad findITerm p2c]
  set net [$output getNet]
  if { $net == "NULL" } {
    utl::error FLW 993 "clock pad $pad_name drives nothing"
  }

  # The net repair's repeaters (wire*) that each drive only the next one
  # go, and their last loads move up to the pad's own net.
  set removed 0
  while { 1 } {
    set loads [trunk_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set repeater [[lindex $loads 0] getInst]
    if { ![string match wire* [$repeater getName]] || ![string match sg13g2_buf_* [[$repeater getMaster] getName]] } {
      break
    }
    set below [[$repeater findITerm X] getNet]
    foreach iterm [trunk_loads $below] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $below
    incr removed
  }

  # trunk from the pad's output to the centre of its loads
  set loads [trunk_loads $net]
  if { [llength $loads] == 0 } {
    utl::error FLW 993 "clock pad $pad_name has no loads after its repeaters were removed"
  }
  lassign [$output getAvgXY] found start_x start_y
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set end_x [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
  set end_y [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]
  set distance [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
  set segments [expr { int(ceil($distance / $trunk_spacing)) }]
  if { $segments < 2 } {
    utl::info FLW 994 [format "%s: %d repeaters removed, trunk of %.0f um left to the pad's drive" \
      $pad_name $removed [expr { $distance / $dbu }]]
    continue
  }
  # Buffers go in from the loads' end, so each new one drives the last.
  estimate_parasitics -placement
  set load_pins [lmap iterm $loads { trunk_pin $iterm }]
  for { set k [expr { $segments - 1 }] } { $k >= 1 } { incr k -1 } {
    set fraction [expr { $k / double($segments) }]
    set location [list [expr { ($start_x + $fraction * ($end_x - $start_x)) / $dbu }] \
      [expr { ($start_y + $fraction * ($end_y - $start_y)) / $dbu }]]
    set first [lindex $loads 0]
    insert_buffer -buffer_cell $trunk_cell -load_pins $load_pins -location $location \
      -buffer_name clock_trunk_${pad_name}_$k -net_name clock_trunk_net_${pad_name}_$k
    # insert_buffer may append a number to the names, so the new buffer is
    # found from a load.
    set new_net [$first getNet]
    $new_net setSigType CLOCK
    set driver NULL
    foreach iterm [$new_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 993 "trunk buffer $k of $pad_name drives nothing"
    }
    set loads [list [[$driver getInst] findITerm A]]
    set load_pins [list [trunk_pin [lindex $loads 0]]]
  }
  utl::info FLW 994 [format "%s: %d repeaters removed, %d trunk buffers over %.0f um" \
    $pad_name $removed [expr { $segments - 1 }] [expr { $distance / $dbu }]]
}
estimate_parasitics -placement
