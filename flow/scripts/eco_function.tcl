# Functional ECO on the released chip's routed database: SCALE_ENABLE
# The new registers come with their fan-in cones from the synthesised patched
# RTL (eco_cones.py). The changed registers keep their cells, and new gates
# are spliced onto their existing nets, so that no logic cell is removed. No
# cell of the released chip moves, and only the nets that change are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_BASE).odb $::env(RESULTS_DIR)/6_0_base.odb
file copy -force $::env(ECO_BASE).sdc $::env(RESULTS_DIR)/6_0_base.sdc
load_design 6_0_base.odb 6_0_base.sdc
source $::env(MANDREL_SCRIPTS)/clock_nets.tcl
source $::env(MANDREL_SCRIPTS)/fastroute.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# names as the database holds them, with escaped brackets
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 1001 "ECO: no instance $name in the released database"
  }
  return $inst
}
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 1002 "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      expr { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }]]
  }
  return $pins
}
set nets_before [net_pins $block]
# The frozen check does not count fill cells, so they stay off the list of
# released cells.
set released [open $::env(REPORTS_DIR)/eco_released_cells.txt w]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    puts $released [$inst getName]
  }
}
close $released

remove_fillers
global_route -start_incremental

# cones of the new registers
set cones $::env(REPORTS_DIR)/eco_cones.tcl
exec python3 $::env(MANDREL_SCRIPTS)/eco_cones.py --netlist $::env(ECO_NETLIST) \
  --liberty {*}$::env(SLOW_LIB_FILES) --out $cones \
  --registers {u_control_registers\.scale_enable\[} {u_noise_normalizer\.score_enable\[} \
  >@ stdout 2>@ stderr
set scale_enables {}
set score_enables {}
for { set scale 0 } { $scale < 4 } { incr scale } {
  lappend scale_enables "u_core.u_control_registers.scale_enable\[$scale\]\$_DFFE_PN1P_"
  lappend score_enables "u_core.u_noise_normalizer.score_enable\[$scale\]\$_DFFE_PN1P_"
}

set new_insts {}
set new_flops {}
set new_nets [dict create]
proc new_net { name } {
  if { ![dict exists $::new_nets $name] } {
    dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $::new_nets $name]
}
proc new_inst { master name } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    utl::error FLW 1003 "ECO: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 1004 "ECO: cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

# The new registers become scan flops of the same reset and drive here.
set siblings {}
set file [open $cones]
while { [gets $file line] >= 0 } {
  switch [lindex $line 0] {
    flop {
      lassign $line kind name master
      set inst [new_inst [string map {dfrbpq sdfrbpq} $master] $name]
      lappend new_flops $inst
    }
    cell {
      lassign $line kind name master
      new_inst $master $name
    }
    connect {
      lassign $line kind name pin how
      set inst [find_inst $name]
      switch $how {
        new {
          [$inst findITerm $pin] connect [new_net [lindex $line 4]]
        }
        pin {
          [$inst findITerm $pin] connect [pin_net [find_inst [lindex $line 4]] [lindex $line 5]]
        }
        sibling {
          lappend siblings [list $inst $pin [lindex $line 4]]
        }
        default {
          utl::error FLW 1005 "ECO: cannot connect $name/$pin to $how"
        }
      }
    }
  }
}
close $file
utl::info FLW 1006 "ECO: [llength $new_flops] registers and [expr { [llength $new_insts] - [llength $new_flops] }] cone cells from the patched netlist"

# masks on the registered scores
# Each score bit's loads but the next scan flop move to a gate that passes
# the bit while its scale's active enable is set. The enable flops hold the
# complement, as synthesis maps their reset value of 1.
proc enable_net { flop } {
  return [pin_net [find_inst $flop] Q]
}
for { set scale 0 } { $scale < [llength $score_enables] } { incr scale } {
  set enable_off [enable_net [lindex $score_enables $scale]]
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set index [expr { $scale * 8 + $bit }]
    set score_flop [find_inst "u_core.u_noise_normalizer.score\[$index\]\$_DFF_PN0_"]
    set score_net [pin_net $score_flop Q]
    set gate [new_inst sg13g2_nor2b_1 eco_score_mask_$index]
    set masked [new_net eco_score_masked_$index]
    [$gate findITerm A] connect $enable_off
    [$gate findITerm B_N] connect $score_net
    [$gate findITerm Y] connect $masked
    foreach iterm [$score_net getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getInst] == $gate || [[$iterm getMTerm] getName] == "SCD" } {
        continue
      }
      $iterm disconnect
      $iterm connect $masked
    }
  }
}

# read-back of 0x000E
# The response register's input is 0 for every bit on a read of an unmapped
# address, so the enables are ORed in exactly when such a read loads it:
# primed, no write, address 0x000E, and either the command executes (valid,
# no table write pending) or a table write completes (pending, no lookup, no
# pipeline clear).
proc flop_q { name } {
  return [pin_net [find_inst $name] Q]
}
proc gate { master name inputs } {
  set inst [new_inst $master $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [new_net ${name}_y]
  foreach pin {Y X} {
    if { [$inst findITerm $pin] != "NULL" } {
      [$inst findITerm $pin] connect $output
    }
  }
  return $output
}
set address {}
for { set bit 0 } { $bit < 15 } { incr bit } {
  lappend address [flop_q "u_core.u_ring_bridge.command_reg\[[expr { 16 + $bit }]\]\$_DFFE_PN0P_"]
}
set write [flop_q {u_core.u_ring_bridge.command_reg[31]$_DFFE_PN0P_}]
set valid [flop_q {u_core.u_ring_bridge.command_valid$_DFFE_PN0P_}]
set pending [flop_q {u_core.u_control_registers.table_wr_req$_DFFE_PN0P_}]
set lookup [flop_q {u_core.u_gaussian_bank.tag_valid[1]$_DFF_PN0_}]
set clear [flop_q {u_core.u_control_registers.pipe_req$_DFFE_PN0P_}]
set primed_low [flop_q {u_core.u_ring_bridge.prime_count_reg[0]$_DFFE_PN0N_}]
set primed_high [flop_q {u_core.u_ring_bridge.prime_count_reg[1]$_DFFE_PN0N_}]

set zeros_high [gate sg13g2_nor4_1 eco_read_zeros_high [list A [lindex $address 14] B [lindex $address 13] C [lindex $address 12] D [lindex $address 11]]]
set zeros_mid [gate sg13g2_nor4_1 eco_read_zeros_mid [list A [lindex $address 10] B [lindex $address 9] C [lindex $address 8] D [lindex $address 7]]]
set zeros_low [gate sg13g2_nor4_1 eco_read_zeros_low [list A [lindex $address 6] B [lindex $address 5] C [lindex $address 4] D [lindex $address 0]]]
set ones [gate sg13g2_and3_1 eco_read_ones [list A [lindex $address 3] B [lindex $address 2] C [lindex $address 1]]]
set address_match [gate sg13g2_and4_1 eco_read_address [list A $zeros_high B $zeros_mid C $zeros_low D $ones]]
set executes [gate sg13g2_nor2b_1 eco_read_executes [list A $pending B_N $valid]]
set idle [gate sg13g2_nor2_1 eco_read_idle [list A $lookup B $clear]]
set completes [gate sg13g2_and2_1 eco_read_completes [list A $pending B $idle]]
set done [gate sg13g2_or2_1 eco_read_done [list A $executes B $completes]]
set primed [gate sg13g2_and2_1 eco_read_primed [list A $primed_low B $primed_high]]
set read [gate sg13g2_nor2b_1 eco_read_command [list A $write B_N $primed]]
set load [gate sg13g2_and3_1 eco_read_load [list A $read B $done C $address_match]]

for { set bit 0 } { $bit < [llength $scale_enables] } { incr bit } {
  set enable_off [enable_net [lindex $scale_enables $bit]]
  set response [find_inst "u_core.u_ring_bridge.response_hold_reg\[$bit\]\$_DFFE_PN0P_"]
  set old_input [pin_net $response D]
  set selected [gate sg13g2_nor2b_1 eco_read_select_$bit [list A $enable_off B_N $load]]
  set merged [gate sg13g2_or2_1 eco_read_merge_$bit [list A $selected B $old_input]]
  [$response findITerm D] disconnect
  [$response findITerm D] connect $merged
}

# first places
# Each new cell starts at the centre of the released cells on its nets, and
# cells with none at the centre of their new neighbours.
proc neighbours { inst } {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend others [$other getInst]
      }
    }
  }
  return $others
}
proc centre { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}
set targets [dict create]
set anchored [dict create]
foreach inst $new_insts {
  set points {}
  foreach other [neighbours $inst] {
    if { [dict exists $placed_before [$other getName]] } {
      lappend points [$other getLocation]
    }
  }
  if { [llength $points] > 0 } {
    dict set targets $inst [centre $points]
    dict set anchored $inst 1
  }
}
for { set round 0 } { $round < 5 } { incr round } {
  foreach inst $new_insts {
    if { [dict exists $anchored $inst] } {
      continue
    }
    set points [lmap other [neighbours $inst] {
      expr { [dict exists $targets $other] ? [dict get $targets $other] : [continue] }
    }]
    if { [llength $points] > 0 } {
      dict set targets $inst [centre $points]
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $targets $inst] } {
    utl::error FLW 1007 "ECO: [$inst getName] has no neighbour to be placed by"
  }
  $inst setLocation {*}[dict get $targets $inst]
  $inst setPlacementStatus PLACED
}

# clock and reset
# A new flop takes the reset branch of the nearest register on the same
# source whose net still has room under the kit's fanout limit of 8. For the
# clock, of the 20 nearest registers' leaves with room, it takes the one whose
# registers see the core clock closest to the mean of all of them, on the
# released chip's extraction. The nearest leaf alone put score_enable[2] on a
# balancing delay branch 0.47 ns ahead of the mean, and the core_clk skew in
# shift rose to 0.617 ns (trial of run 38).
proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
proc clock_arrival { inst } {
  set pin [get_pins [$inst getName]/CLK]
  set latest ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      set value [expr { ([$path arrival] - [[$path start_path] arrival]) * 1e9 }]
      if { $latest == "" || $value > $latest } {
        set latest $value
      }
    }
    $iterator finish
  }
  return $latest
}
read_spef -corner slow $::env(ECO_BASE).spef
report_worst_slack -max
set arrivals [dict create]
foreach entry $siblings {
  lassign $entry inst pin names
  if { $pin != "CLK" } {
    continue
  }
  foreach name $names {
    set other [[ord::get_db_block] findInst [db_name $name]]
    if { $other != "NULL" && ![dict exists $arrivals $other] } {
      set arrival [clock_arrival $other]
      if { $arrival != "" } {
        dict set arrivals $other $arrival
      }
    }
  }
}
set values [dict values $arrivals]
if { [llength $values] == 0 } {
  utl::error FLW 1016 "ECO: no clock arrival at the new flops' sibling registers"
}
set mean_arrival [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
utl::info FLW 1017 "ECO: core clock at [llength $values] registers, mean [format %.3f $mean_arrival] ns"

foreach entry $siblings {
  lassign $entry inst pin names
  set candidates {}
  foreach name $names {
    set other [[ord::get_db_block] findInst [db_name $name]]
    if { $other != "NULL" } {
      lappend candidates [list $other [distance $inst $other]]
    }
  }
  set room {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    set other [lindex $candidate 0]
    set net [pin_net $other $pin]
    if { [llength [$net getITerms]] - 1 < 8 } {
      lappend room $other
    }
    if { [llength $room] == ($pin == "CLK" ? 20 : 1) } {
      break
    }
  }
  if { [llength $room] == 0 } {
    utl::error FLW 1008 "ECO: no $pin net with room for [$inst getName]"
  }
  set chosen [lindex $room 0]
  if { $pin == "CLK" } {
    set best ""
    foreach other $room {
      if { [dict exists $arrivals $other] } {
        set offset [expr { abs([dict get $arrivals $other] - $mean_arrival) }]
        if { $best == "" || $offset < $best } {
          set best $offset
          set chosen $other
        }
      }
    }
  }
  set net [pin_net $chosen $pin]
  [$inst findITerm $pin] connect $net
  if { $pin == "CLK" && [dict exists $arrivals $chosen] } {
    utl::info FLW 1009 "ECO: [$inst getName]/CLK on [$net getName], as [$chosen getName] at [format %.3f [dict get $arrivals $chosen]] ns"
  } else {
    utl::info FLW 1009 "ECO: [$inst getName]/$pin on [$net getName]"
  }
}

# scan
# Two new flops go into each chain, between two core-clock flops on rising
# edges, at the link nearest to them. Chain 3 ends in the pixel domain's
# falling-edge flops, which stay last.
proc clock_root { net } {
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_buffer $inst] } {
      set net [pin_net $inst A]
    } elseif { [string match sg13g2_inv_* $master] } {
      set net [pin_net $inst A]
      incr inversions
    } elseif { [string match sg13g2_*lgcp* $master] } {
      set net [pin_net $inst CLK]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}
set core_root [lindex [clock_root [pin_net [lindex $new_flops 0] CLK]] 0]
# Hold repair in shift put delay cells into some links, so each flop's
# scan input is traced back through buffers and delay cells to the flop,
# latch or pad before it.
proc scan_source { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![is_buffer $inst] && ![string match sg13g2_dlygate* $master] } {
      return $inst
    }
    set net [pin_net $inst A]
  }
}
set scan_next [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $placed_before [$inst getName]] } {
    set iterm [$inst findITerm SCD]
    if { [string match scan_lockup_* [$inst getName]] && ![string match *_tie [$inst getName]] } {
      set iterm [$inst findITerm D]
    }
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      set source [scan_source [$iterm getNet]]
      if { $source != "NULL" } {
        dict set scan_next [$source getName] $inst
      }
    }
  }
}
proc scan_links { chain } {
  set name pad_scan_in_$chain
  set links {}
  while { [dict exists $::scan_next $name] } {
    set next [dict get $::scan_next $name]
    lappend links $next
    set name [$next getName]
  }
  return $links
}
set pairs {}
for { set index 0 } { $index < [llength $new_flops] } { incr index 2 } {
  lappend pairs [lrange $new_flops $index [expr { $index + 1 }]]
}
set chain_count $::env(MANDREL_SCAN_CHAINS)
if { [llength $pairs] != $chain_count } {
  utl::error FLW 1010 "ECO: [llength $new_flops] new flops for $chain_count chains"
}
# the nearest eligible link of each chain to each pair
set costs [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops [scan_links $chain]
  for { set pair 0 } { $pair < [llength $pairs] } { incr pair } {
    lassign [centre [lmap inst [lindex $pairs $pair] { $inst getLocation }]] px py
    set best {}
    for { set index 0 } { $index < [llength $flops] - 1 } { incr index } {
      set from [lindex $flops $index]
      set to [lindex $flops [expr { $index + 1 }]]
      if { [string match scan_lockup_* [$from getName]] || [string match scan_lockup_* [$to getName]]
           || [string match {*stage1_reg*} [$from getName]] } {
        continue
      }
      if { [clock_root [pin_net $from CLK]] != [list $core_root 0] || [clock_root [pin_net $to CLK]] != [list $core_root 0] } {
        continue
      }
      lassign [$from getLocation] fx fy
      lassign [$to getLocation] tx ty
      set cost [expr { abs(($fx + $tx) / 2 - $px) + abs(($fy + $ty) / 2 - $py) }]
      if { $best == {} || $cost < [lindex $best 0] } {
        set best [list $cost $from $to]
      }
    }
    if { $best == {} } {
      utl::error FLW 1011 "ECO: chain $chain has no link between core-clock flops"
    }
    dict set costs $chain $pair $best
  }
}
# pairs to chains, the assignment with the least total distance
proc permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set best_total {}
foreach order [permutations [lsort -integer [dict keys $costs]]] {
  set total 0
  foreach chain $order pair [lsort -integer [dict keys [dict get $costs 0]]] {
    set total [expr { $total + [lindex [dict get $costs $chain $pair] 0] }]
  }
  if { $best_total == {} || $total < $best_total } {
    set best_total $total
    set best_order $order
  }
}
set pair 0
foreach chain $best_order {
  lassign [dict get $costs $chain $pair] cost from to
  lassign [lindex $pairs $pair] first second
  set link [pin_net $to SCD]
  [$to findITerm SCD] disconnect
  [$first findITerm SCD] connect $link
  [$second findITerm SCD] connect [pin_net $first Q]
  [$to findITerm SCD] connect [pin_net $second Q]
  foreach inst [list $first $second] {
    [$inst findITerm SCE] connect [pin_net $from SCE]
  }
  utl::info FLW 1012 "ECO: chain $chain gets [$first getName] and [$second getName] between [$from getName] and [$to getName]"
  incr pair
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      utl::error FLW 1013 "ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
global_connect

# Only the new cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_insts {
  lassign [dict get $targets $inst] x y
  lassign [$inst getLocation] nx ny
  set moved [expr { max($moved, abs($nx - $x) + abs($ny - $y)) }]
}
utl::info FLW 1014 "ECO: [llength $new_insts] cells placed, at most [format %.1f [expr { $moved / double($dbu) }]] um from their first places"

# routing of the changed nets
set nets_after [net_pins $block]
set rerouted {}
dict for {name terms} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $terms } {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -allow_congestion
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_function_drc.rpt -verbose 1]
detailed_route {*}$route_args
source $::env(MANDREL_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_0_function_antennas.log

# what the ECO added and removed, for the frozen check's exceptions
set added {}
set removed {}
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] 1
  if { ![dict exists $placed_before [$inst getName]] } {
    lappend added [$inst getName]
  }
}
dict for {name entry} $placed_before {
  if { ![dict exists $after $name] } {
    lappend removed $name
  }
}
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach inst $new_flops {
  puts $changes [list flop [$inst getName]]
}
foreach name $added {
  puts $changes [list added $name]
}
foreach name $removed {
  puts $changes [list removed $name]
}
foreach name $rerouted {
  puts $changes [list rerouted $name]
}
close $changes
utl::info FLW 1015 "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_0_function.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_0_function.sdc
