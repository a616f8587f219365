# scan chains by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(MANDREL_SCAN_CHAINS)
set stripe [expr { 20 * $dbu }]

proc net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Walks from a clock pin back to its source. Returns the source (a pad, a port
# or the first cell that is neither a buffer, an inverter, a clock gate nor a
# clock mux) and the number of inversions on the way. A clock mux is followed
# through A0, its functional input.
proc clock_source { net } {
  set inversions 0
  while { 1 } {
    if { $net == "NULL" } {
      return [list unclocked $inversions]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        incr inversions
        set net [net_of $inst A]
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [net_of $inst A]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [net_of $inst CLK]
      }
      sg13g2_mux2_* {
        set net [net_of $inst A0]
      }
      default {
        return [list [$inst getName] $inversions]
      }
    }
  }
}

proc ungated_clock { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [net_of [$driver getInst] CLK]
  }
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# flops by domain and edge
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_source [net_of $inst CLK]] source inversions
  set edge [expr { $inversions % 2 ? "falling" : "rising" }]
  lassign [$inst getLocation] x y
  dict lappend groups [list $source $edge] [list $inst $source $edge $x $y]
}

# Domains follow each other along the chains as the ring, the core, then the
# pixel side with its falling-edge flops last. Ring and pixel flops thus never
# meet in a chain, and the falling-edge flops need no latch behind the rising
# ones of their own clock.
set domain_order {
  {pad_ring_clk rising} {pad_core_clk rising} {pad_pix_clk rising} {pad_pix_clk falling}
}
foreach group [dict keys $groups] {
  if { $group ni $domain_order } {
    utl::error FLW 932 "scan flops on an unexpected clock: $group,\
      [llength [dict get $groups $group]] flops, first [[lindex [dict get $groups $group] 0 0] getName]"
  }
}

proc serpentine { entries stripe } {
  set keyed {}
  foreach entry $entries {
    set band [expr { [lindex $entry 4] / $stripe }]
    set x [lindex $entry 3]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# A synchroniser's first stage must drive nothing but its second stage and
# its own scan mux, so it never stands last before a lockup latch or a
# scan_out pad. Such a flop trades places with the nearest flop before it on
# the same clock and edge that is not one.
proc move_back_first_stages { entries } {
  set last [expr { [llength $entries] - 1 }]
  lassign [lindex $entries $last] inst source edge
  if { ![string match {*stage1_reg*} [$inst getName]] } {
    return $entries
  }
  for { set other [expr { $last - 1 }] } { $other >= 0 } { incr other -1 } {
    lassign [lindex $entries $other] other_inst other_source other_edge
    if { $other_source == $source && $other_edge == $edge
         && ![string match {*stage1_reg*} [$other_inst getName]] } {
      set moved [lindex $entries $last]
      lset entries $last [lindex $entries $other]
      lset entries $other $moved
      return $entries
    }
  }
  utl::error FLW 933 "no flop on $source $edge to end on before [$inst getName]"
}

set order {}
set group_sizes {}
foreach group $domain_order {
  if { [dict exists $groups $group] } {
    set members [move_back_first_stages [serpentine [dict get $groups $group] $stripe]]
    lappend order {*}$members
    lappend group_sizes "[join $group " "] [llength $members]"
  }
}

# chains of equal length
set total [llength $order]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { ($total * $chain) / $chain_count }]
  set last [expr { ($total * ($chain + 1)) / $chain_count - 1 }]
  lappend chains [move_back_first_stages [lrange $order $first $last]]
}

# stitch
set tiehi [[ord::get_db] findMaster sg13g2_tiehi]
set latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set scan_enable [net_of [$block findInst pad_scan_en] p2c]
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in_pad [$block findInst pad_scan_in_$chain]
  set scan_out_pad [$block findInst pad_scan_out_$chain]
  set previous_net [net_of $scan_in_pad p2c]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block scan_in_core_$chain]
    [$scan_in_pad findITerm p2c] connect $previous_net
  }
  set previous {}
  set position 0
  foreach entry [lindex $chains $chain] {
    lassign $entry inst source edge x y
    if { $previous != {} } {
      lassign $previous previous_inst previous_source previous_edge
      if { $source != $previous_source } {
        # The lockup latch is transparent while the launching clock is low, so
        # the next domain sees the shifted bit half a period late. Its gate is
        # taken ahead of any clock gate.
        set name scan_lockup_${chain}_$position
        set gate_net [ungated_clock [net_of $previous_inst CLK]]
        set lockup [odb::dbInst_create $block $latch $name]
        set tie [odb::dbInst_create $block $tiehi ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_reset_b]
        set lockup_net [odb::dbNet_create $block ${name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm GATE_N] connect $gate_net
        [$lockup findITerm Q] connect $lockup_net
        lassign [$previous_inst getLocation] previous_x previous_y
        $lockup setLocation [expr { ($x + $previous_x) / 2 }] [expr { ($y + $previous_y) / 2 }]
        $lockup setPlacementStatus PLACED
        $tie setLocation [expr { ($x + $previous_x) / 2 }] [expr { ($y + $previous_y) / 2 }]
        $tie setPlacementStatus PLACED
        set previous_net $lockup_net
        incr latches
        utl::info FLW 934 "$name after [$previous_inst getName]\
          ($previous_source $previous_edge to $source $edge, gate [$gate_net getName])"
      } elseif { $edge != $previous_edge && $edge == "rising" } {
        utl::error FLW 935 "chain $chain goes from a falling-edge to a rising-edge flop at [$inst getName]"
      }
    }
    connect $inst SCD $previous_net
    connect $inst SCE $scan_enable
    set previous_net [output_net $inst]
    set previous $entry
    incr position
  }

  set old_net [net_of $scan_out_pad c2p]
  connect $scan_out_pad c2p $previous_net
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie_cell [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie_cell getMaster] getName]] } {
      odb::dbInst_destroy $tie_cell
    }
    odb::dbNet_destroy $old_net
  }

  lassign [lindex $chains $chain end] last_inst
  utl::info FLW 930 "chain $chain: [llength [lindex $chains $chain]] flops,\
    scan_in_$chain to scan_out_$chain, last [$last_inst getName]"
}
utl::info FLW 931 "scan flops by clock and edge: [join $group_sizes {, }], $latches lockup latches"

global_connect
