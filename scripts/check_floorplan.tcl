# Floorplan and scan targets on the placed database (make check, make fault)

# The flow's settings as ORFS evaluated them (make vars). The file does not
# source cleanly, since some values carry their own quotes.
set settings [dict create]
set vars_file [open $::env(CHECK_VARS)]
foreach line [split [read $vars_file] "\n"] {
  if { [regexp {^set env\((\w+)\) "(.*)"$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $vars_file

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc result { ok item text } {
  if { $ok } {
    puts "PASS $item: $text"
    incr ::passed
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

proc overlaps { box x0 y0 x1 y1 } {
  expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }
}

# Edge of a macro that holds its signal pins: north, south, east or west.
proc pin_edge { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distance [dict create \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }] \
    west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc macros_of { master } {
  lmap inst [[ord::get_db_block] getInsts] {
    expr { [[$inst getMaster] getName] == $master ? $inst : [continue] }
  }
}

# deliberate faults
set line_buffer_masters RM_IHPSG13_1P_512x64_c2_bm_bist
if { [info exists ::env(CHECK_FAULT)] } {
  switch $::env(CHECK_FAULT) {
    move_line_buffer {
      set victim [lindex [lsort -dictionary -command {apply {{a b} {
        string compare -nocase [$a getName] [$b getName]
      }}} [macros_of $line_buffer_masters]] 1]
      lassign [$victim getLocation] x y
      $victim setPlacementStatus PLACED
      $victim setLocation [expr { $x + 150 * $dbu }] [expr { $y + 30 * $dbu }]
      $victim setPlacementStatus FIRM
      puts "fault: [$victim getName] moved by (150, 30) um"
    }
    cell_in_notch {
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getType] == "CORE" } {
          $inst setLocation [expr { [$core xMax] - 100 * $dbu }] [expr { [$core yMax] - 100 * $dbu }]
          puts "fault: [$inst getName] moved into the notch"
          break
        }
      }
    }
    swap_pads {
      set west [$block findInst pad_pix_data_3]
      set east [$block findInst pad_scan_in_1]
      set west_place [list [$west getLocation] [$west getOrient]]
      set east_place [list [$east getLocation] [$east getOrient]]
      $west setPlacementStatus PLACED
      $east setPlacementStatus PLACED
      $west setLocation {*}[lindex $east_place 0]
      $west setOrient [lindex $east_place 1]
      $east setLocation {*}[lindex $west_place 0]
      $east setOrient [lindex $west_place 1]
      puts "fault: pad_pix_data_3 and pad_scan_in_1 swapped"
    }
    default {
      utl::error FLW 990 "unknown fault $::env(CHECK_FAULT)"
    }
  }
}

# notch
set notch_x0 [expr { [$core xMax] - [$core dx] / 3.0 }]
set notch_y0 [expr { [$core yMax] - [$core dy] / 3.0 }]
set notch_x1 [$core xMax]
set notch_y1 [$core yMax]
# Nothing may reach into the exact third, so there is no grid tolerance.
set inner_x0 $notch_x0
set inner_y0 $notch_y0

set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] } {
    continue
  }
  if { [overlaps [$inst getBBox] $inner_x0 $inner_y0 $notch_x1 $notch_y1] } {
    lappend intruders [$inst getName]
  }
}
result [expr { [llength $intruders] == 0 }] notch_cells \
  "[llength $intruders] cells or macros in the notch [lrange $intruders 0 4]"

set rows_in 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] $inner_x0 $inner_y0 $notch_x1 $notch_y1] } {
    incr rows_in
  }
}
result [expr { $rows_in == 0 }] notch_rows "$rows_in rows reach into the notch"

set straps_in 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [overlaps $sbox $inner_x0 $inner_y0 $notch_x1 $notch_y1] } {
        incr straps_in
      }
    }
  }
}
result [expr { $straps_in == 0 }] notch_straps "$straps_in supply shapes in the notch"

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $inner_x0 && [$box yMin] <= $inner_y0
       && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1 } {
    set covered 1
  }
}
result $covered notch_blockage "hard placement blockage over the notch"

# utilisation over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set l_area [expr { [um [$core dx]] * [um [$core dy]] * (1.0 - 1.0 / 9.0) }]
set utilisation [expr { 100.0 * ($cell_area + $macro_area) / $l_area }]
set target 53.0
set tolerance 3.0
set measured [format "%.1f%% over the L (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  $utilisation $cell_area $macro_area $l_area]
# The 53% is the starting utilisation. The tree, the repairs and the diodes
# add cells after placement, so a final database is only reported.
if { [info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) == "final" } {
  puts "INFO utilisation: $measured, not judged on the final database (the target is the starting utilisation)"
} else {
  result [expr { abs($utilisation - $target) <= $tolerance }] utilisation \
    [format "%s, target %.0f +- %.0f" $measured $target $tolerance]
}

# pad sides
proc pad_side { inst } {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distance [dict create west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc expected_side { name } {
  if { [regexp {^pad_(vdd|vss|iovdd|iovss)_([nesw])[0-9]+$} $name -> kind letter] } {
    return [dict get {n north e east s south w west} $letter]
  }
  switch -regexp $name {
    {^pad_pix_} { return west }
    {^pad_evt_} { return south }
    {^pad_(core_clk|rst_n|ready|overflow|ring_)} { return north }
    {^pad_(test_mode|scan_)} { return east }
  }
  return unknown
}

set wrong {}
set side_count [dict create north 0 east 0 south 0 west 0]
set pads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^pad_} $name] || ![[$inst getMaster] isPad] } {
    continue
  }
  set side [pad_side $inst]
  dict incr side_count $side
  dict lappend pads $side $inst
  if { $side != [expected_side $name] } {
    lappend wrong "$name on $side, not [expected_side $name]"
  }
}
result [expr { [llength $wrong] == 0 }] pad_sides "[llength $wrong] pads on the wrong side [lrange $wrong 0 3]"
result [expr { $side_count == {north 18 east 17 south 20 west 20} }] pad_counts \
  "pads per side $side_count, planned north 18 east 17 south 20 west 20"

proc centre_of { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
set centre_tolerance [expr { 140.0 * $dbu }]
lassign [centre_of pad_pix_clk] -> pix_clk_y
lassign [centre_of pad_evt_clk] evt_clk_x
set pix_clk_offset [expr { abs($pix_clk_y - $middle_y) }]
set evt_clk_offset [expr { abs($evt_clk_x - $middle_x) }]
result [expr { $pix_clk_offset <= $centre_tolerance && $evt_clk_offset <= $centre_tolerance }] \
  pad_clocks [format "pix_clk %.0f um and evt_clk %.0f um from the middle of their sides" \
  [um $pix_clk_offset] [um $evt_clk_offset]]

set westmost {}
foreach inst [dict get $pads north] {
  if { ![regexp {^pad_(vdd|vss|iovdd|iovss)_} [$inst getName]] } {
    lappend westmost [list [lindex [centre_of [$inst getName]] 0] [$inst getName]]
  }
}
set westmost [lindex [lsort -real -index 0 $westmost] 0 1]
result [expr { $westmost == "pad_core_clk" }] pad_core_clk "westmost north signal pad is $westmost"

set signal_over_notch {}
set supply_elsewhere {}
foreach side {north east} {
  foreach inst [dict get $pads $side] {
    lassign [centre_of [$inst getName]] x y
    set facing [expr { $side == "north" ? $x > $notch_x0 : $y > $notch_y0 }]
    set io_supply [regexp {^pad_(iovdd|iovss)_} [$inst getName]]
    set core_supply [regexp {^pad_(vdd|vss)_} [$inst getName]]
    if { $facing && !$io_supply && !$core_supply } {
      lappend signal_over_notch [$inst getName]
    }
    if { $io_supply && !$facing } {
      lappend supply_elsewhere [$inst getName]
    }
  }
}
result [expr { [llength $signal_over_notch] == 0 && [llength $supply_elsewhere] == 0 }] pad_notch \
  "signal pads facing the notch: [llength $signal_over_notch] $signal_over_notch,\
  north and east I/O supplies not facing it: [llength $supply_elsewhere] $supply_elsewhere"

# macros
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] outside the core"
  }
  if { [$box xMin] % 5 || [$box yMin] % 5 } {
    lappend illegal "[$inst getName] off the 5 nm grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "[$inst getName] not fixed"
  }
  foreach other $macros {
    if { $other != $inst && [string compare [$inst getName] [$other getName]] < 0 } {
      set other_box [$other getBBox]
      if { [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] } {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
result [expr { [llength $macros] == 10 && [llength $illegal] == 0 }] macro_legal \
  "[llength $macros] macros, [llength $illegal] problems [lrange $illegal 0 3]"

# Pin edges must face placeable area: the strip from 40 to 60 um beyond the
# pin edge (past a halo) lies in the core, clear of every other macro and of
# any one hard blockage that would cover it.
set near [expr { 40 * $dbu }]
set far [expr { 60 * $dbu }]
set blind {}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  switch $edge {
    north { set area [list [$box xMin] [expr { [$box yMax] + $near }] [$box xMax] [expr { [$box yMax] + $far }]] }
    south { set area [list [$box xMin] [expr { [$box yMin] - $far }] [$box xMax] [expr { [$box yMin] - $near }]] }
    east { set area [list [expr { [$box xMax] + $near }] [$box yMin] [expr { [$box xMax] + $far }] [$box yMax]] }
    west { set area [list [expr { [$box xMin] - $far }] [$box yMin] [expr { [$box xMin] - $near }] [$box yMax]] }
  }
  lassign $area x0 y0 x1 y1
  set ok [expr { $x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax] }]
  foreach other $macros {
    if { $other != $inst && [overlaps [$other getBBox] $x0 $y0 $x1 $y1] } {
      set ok 0
    }
  }
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if { ![$blockage isSoft] && [$blocked xMin] <= $x0 && [$blocked yMin] <= $y0
         && [$blocked xMax] >= $x1 && [$blocked yMax] >= $y1 } {
      set ok 0
    }
  }
  if { !$ok } {
    lappend blind "[$inst getName] pins $edge"
  }
  dict set pin_edges $inst $edge
}
result [expr { [llength $blind] == 0 }] macro_pin_edges \
  "[llength $blind] macros whose pin edge faces no logic [lrange $blind 0 3]"

# Line buffers: facing pairs, lower pins up and upper pins down, 100 to 120 um
# apart on the same x, and every capture register of a buffer in the channel
# between it and its partner.
set line_buffers [macros_of $line_buffer_masters]
set pair_problems {}
set channels [dict create]
foreach inst $line_buffers {
  if { [dict get $pin_edges $inst] != "north" } {
    continue
  }
  set box [$inst getBBox]
  set partner {}
  foreach other $line_buffers {
    set other_box [$other getBBox]
    if { [dict get $pin_edges $other] == "south" && [$other_box yMin] >= [$box yMax]
         && [$other_box xMin] == [$box xMin]
         && ($partner == {} || [$other_box yMin] < [[$partner getBBox] yMin]) } {
      set partner $other
    }
  }
  if { $partner == {} } {
    continue
  }
  set channel_box [list [$box xMin] [$box yMax] [$box xMax] [[$partner getBBox] yMin]]
  set channel [um [expr { [lindex $channel_box 3] - [lindex $channel_box 1] }]]
  if { $channel < 100.0 || $channel > 120.0 } {
    lappend pair_problems [format "%s channel %.1f um" [$inst getName] $channel]
  } else {
    dict set channels $inst $channel_box
    dict set channels $partner $channel_box
  }
}
foreach inst $line_buffers {
  if { ![dict exists $channels $inst] } {
    lappend pair_problems "[$inst getName] is in no pair"
  }
}
result [expr { [llength $line_buffers] == 8 && [llength $pair_problems] == 0 }] macro_pairs \
  "[llength $line_buffers] line buffers, [dict size $channels] in facing pairs, problems: [lrange $pair_problems 0 3]"

set capture_count 0
set channel_misses {}
foreach inst $line_buffers {
  regexp {u_line_buffer_[0-7]} [$inst getName] owner
  set channel_box [expr { [dict exists $channels $inst] ? [dict get $channels $inst] : {0 0 0 0} }]
  lassign $channel_box x0 y0 x1 y1
  foreach cell [$block getInsts] {
    if { ![string match "*$owner.*capture*" [$cell getName]]
         || ![string match sg13g2_*df* [[$cell getMaster] getName]] } {
      continue
    }
    incr capture_count
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x0 || [$cell_box xMax] > $x1 || [$cell_box yMin] < $y0 || [$cell_box yMax] > $y1 } {
      lappend channel_misses [$cell getName]
    }
  }
}
result [expr { $capture_count > 0 && [llength $channel_misses] == 0 }] capture_in_channel \
  "[llength $channel_misses] of $capture_count capture registers outside their pair channel [lrange $channel_misses 0 3]"

if { [catch { check_placement } message] } {
  result 0 placement_legal $message
} else {
  result 1 placement_legal "check_placement clean"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $unconnected] == 0 }] supply_pins \
  "[llength $unconnected] unconnected supply pins [lrange $unconnected 0 3]"
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    result 0 grid_$net $message
  } else {
    result 1 grid_$net "check_power_grid clean"
  }
}

# TopMetal2 lines wider than 5 um keep 5 um to a neighbour running beside
# them for over 50 um (TM2.bR).
set wide [expr { 5.0 * $dbu }]
set run [expr { 50.0 * $dbu }]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "TopMetal2" } {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set close 0
foreach a $shapes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $shapes {
    lassign $b bx0 by0 bx1 by1
    if { $a >= $b } {
      continue
    }
    set width_a [expr { min($ax1 - $ax0, $ay1 - $ay0) }]
    set width_b [expr { min($bx1 - $bx0, $by1 - $by0) }]
    if { max($width_a, $width_b) <= $wide } {
      continue
    }
    set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
    set run_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set run_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
    if { ($gap_y > 0 && $gap_y < $wide && $run_x > $run)
         || ($gap_x > 0 && $gap_x < $wide && $run_y > $run) } {
      incr close
    }
  }
}
result [expr { $close == 0 }] topmetal2_spacing "$close wide TopMetal2 pairs closer than 5 um over 50 um"

# routing layers
set min_layer [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set metal1 [[$tech findLayer Metal1] getRoutingLevel]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
result [expr { $min_layer >= $metal1 && $max_layer == $metal5 }] routing_layers \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# scan chains
# Follows a net through repair buffers to the scan inputs (SCD, lockup latch
# D) and pad pins that it reaches.
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # Hold repair puts delay cells on scan links, as well as buffers.
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { $pin == "SCD" || ($pin == "D" && [string match sg13g2_dllrq* $master])
                 || ($pin == "c2p" && [string match pad_scan_out_* [$inst getName]]) } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc flop_edge { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while { $net != "NULL" } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_inv_* { incr inversions; set net [[$driver findITerm A] getNet] }
      sg13g2_buf_* - sg13g2_clkbuf_* { set net [[$driver findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$driver findITerm A0] getNet] }
      default { break }
    }
  }
  return [expr { $inversions % 2 ? "falling" : "rising" }]
}

# Spare flops, with clock pin and scan enable tied, stay out of the chains
# and must be tied off entirely.
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
set scan_flops {}
set spare_flops 0
set spare_faults {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [spare_flop $inst] } {
    incr spare_flops
    lappend spare_faults {*}[spare_flop_faults $inst]
  } else {
    lappend scan_flops $inst
  }
}
puts "INFO spare_flops: spare flops left out: $spare_flops (clock pin and scan enable tied),\
  [llength $spare_faults] with an untied input or a driven output [lrange $spare_faults 0 3]"

set stitched_flops [dict create]
set chains 0
set chain_lengths {}
set chain_problems {}
for { set chain 0 } { $chain < [dict get $settings MANDREL_SCAN_CHAINS] } { incr chain } {
  set scan_in [$block findInst pad_scan_in_$chain]
  set scan_out [$block findInst pad_scan_out_$chain]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    lappend chain_problems "pads of chain $chain missing"
    continue
  }
  set net [[$scan_in findITerm p2c] getNet]
  set length 0
  set edges {}
  set last {}
  set reached 0
  while { $net != "NULL" && $length <= [llength $scan_flops] } {
    set next [scan_sinks $net]
    if { [llength $next] != 1 } {
      lappend chain_problems "chain $chain forks or stops after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if { $inst == $scan_out } {
      set reached 1
      break
    }
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      incr length
      dict set stitched_flops $inst 1
      lappend edges [flop_edge $inst]
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  if { !$reached } {
    lappend chain_problems "chain $chain does not reach scan_out_$chain"
    continue
  }
  incr chains
  lappend chain_lengths $length
  if { [string match {*stage1_reg*} [$last getName]] } {
    lappend chain_problems "chain $chain ends on synchroniser stage [$last getName]"
  }
  set first_falling [lsearch $edges falling]
  if { $first_falling >= 0 && [lsearch -start $first_falling $edges rising] >= 0 } {
    lappend chain_problems "chain $chain has falling-edge flops before rising-edge ones"
  }
}
set stitched [expr { [tcl::mathop::+ 0 {*}$chain_lengths] }]
set unstitched [lmap inst $scan_flops { expr { [dict exists $stitched_flops $inst] ? [continue] : [$inst getName] } }]
if { [llength $unstitched] } {
  lappend chain_problems "[llength $unstitched] scan flops on no chain, first [lindex $unstitched 0]"
}
lappend chain_problems {*}$spare_faults
set spread [expr { [llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] : 0 }]
result [expr { $chains == 4 && $stitched == [llength $scan_flops] && $spread <= 1 && [llength $chain_problems] == 0 }] \
  scan_chains "$chains chains of $chain_lengths flops, $stitched of [llength $scan_flops] scan flops stitched,\
  problems: [lrange $chain_problems 0 3]"

set plain [lmap inst [$block getInsts] {
  expr { [string match sg13g2_df* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]
result [expr { [llength $plain] == 0 }] scan_flops "[llength $plain] flops without scan [lrange $plain 0 3]"

set hold_cells [llength [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] == "sg13g2_dlygate4sd3_1" && [string match *u_cell [$inst getName]] ? $inst : [continue] }
}]]
result [expr { $hold_cells > 0 }] hold_cells "$hold_cells hold_delay cells in place"

puts "check_floorplan: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
