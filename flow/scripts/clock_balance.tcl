# clock branch balancing
# The tree builder balances each clock gate's subtree on its own and hangs
# the gates and the SRAMs on a shallow tree of their own, so the branches of
# one clock land up to 0.8 ns apart at the slow corner. Each branch is
# delayed here at its root, with plain buffers so that the delay follows the
# tree's own from corner to corner, until it meets the latest branch of its
# clock. SRAM clock pins are aimed SRAM_CLOCK_LEAD_NS ahead of their
# clock's registers.
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD_NS)
set delay_cell [lindex [get_lib_cells $::env(CLOCK_DELAY_BUFFER)] 0]
set step 0.09
set tolerance 0.04
set passes 3

source $::env(MANDREL_SCRIPTS)/clock_nets.tcl

# Buffers up from a net whose only pin is its driver, which a moved load
# left behind, are removed with their nets. Returns how many went.
proc remove_unloaded { net } {
  set removed 0
  while { [llength [$net getITerms]] == 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
    incr removed
  }
  return $removed
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walks up from a sink through buffers, and inverters where asked. Gives the
# first other cell above it (NULL at a port), the pin where the walk left the
# buffers and the number of inverters passed.
proc walk_up { iterm through_inverters } {
  set entry $iterm
  set inversions 0
  while { 1 } {
    set driver [driver_of [$entry getNet]]
    if { $driver == "NULL" } {
      return [list NULL $entry $inversions]
    }
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set entry [$inst findITerm A]
    } elseif { $through_inverters && [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
      set entry [$inst findITerm A]
      incr inversions
    } else {
      return [list $inst $entry $inversions]
    }
  }
}

# clock pad above a cell of the tree
proc pad_of { inst } {
  while { $inst != "NULL" } {
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { return [$inst getName] }
      sg13g2_slgcp_* { set input [$inst findITerm CLK] }
      sg13g2_inv_* { set input [$inst findITerm A] }
      sg13g2_mux2_* { set input [$inst findITerm A0] }
      default { return unclocked }
    }
    set inst [lindex [walk_up $input 0] 0]
  }
  return unclocked
}

# Pins other than buffer inputs below a net, through buffers. The tree
# builder's dummy loads (cells with a free output) and the scan lockup
# latches, which go with the flops around them, are left out.
proc leaves_below { net } {
  global leaves_of
  set id [$net getId]
  if { [info exists leaves_of($id)] } {
    return $leaves_of($id)
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {
      expr { [$pin isOutputSignal] && [$pin getNet] != "NULL" ? [$pin getNet] : [continue] }
    }]
    if { [llength $outputs] == 0 || [string match sg13g2_dll* [[$inst getMaster] getName]] } {
      continue
    }
    if { [is_buffer $inst] } {
      lappend leaves {*}[leaves_below [lindex $outputs 0]]
    } else {
      lappend leaves [pin_name $iterm]
    }
  }
  set leaves_of($id) $leaves
  return $leaves
}

# The highest points of the tree below which only a branch's own pins hang.
# A delay there moves that branch and nothing else.
proc branch_roots { terminals } {
  set own [dict create]
  foreach iterm $terminals {
    dict set own [pin_name $iterm] 1
  }
  set roots [dict create]
  foreach iterm $terminals {
    set node $iterm
    while { 1 } {
      set driver [driver_of [$node getNet]]
      if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
        break
      }
      set foreign 0
      foreach leaf [leaves_below [$driver getNet]] {
        if { ![dict exists $own $leaf] } {
          set foreign 1
          break
        }
      }
      if { $foreign } {
        break
      }
      set node [[$driver getInst] findITerm A]
    }
    dict set roots [pin_name $node] $node
  }
  return [dict values $roots]
}

proc sta_pin { iterm } {
  return [get_pins [pin_name $iterm]]
}

# Arrival at the active edge of a clock pin, counted from the edge of its
# clock that causes it, so falling-edge flops read like rising-edge ones.
proc insertion { pin } {
  set clock [lindex [get_property $pin clocks] 0]
  set arrival [get_property $pin arrival_max_rise]
  set half [expr { [get_property $clock period] / 2.0 }]
  if { $arrival >= $half } {
    set arrival [expr { $arrival - $half }]
  }
  return $arrival
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The same balancing serves the routed database in the ECO, with
# ::balance_routed set. The ECO's extracted parasitics then stand for the
# nets that keep their pins, and the long sink wires are left as routed. The
# ECO lays the placement estimate under the extraction first, so that each
# net that a delay buffer makes or splits is measured on its estimate; it is
# routed again after the balancing. In run 23 the estimate came only after
# the balancing, the split nets counted no wire, and the trunk that the first
# delay buffer split, measured on its old 2,383 um route, came out 1,108 um
# long.
if { ![info exists ::balance_routed] } {
  set ::balance_routed 0
}

proc refresh_parasitics { } {
  if { !$::balance_routed } {
    estimate_parasitics -placement
  }
}

# long sink wires
# The tree builder leaves a few sinks on upper nets of the tree, hundreds of
# um from their driver. Sign-off holds clock pins to 150 ps of slew at the
# typical corner, so a sink over CLOCK_SINK_SLEW_NS at the slow corner moves
# to the nearest leaf net below the same gate or pad that has room, or gets a
# buffer of its own where there is none within CLOCK_SINK_REACH_UM.
refresh_parasitics
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set far_sinks {}
set routed_far [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set names {A_CLK A_BIST_CLK}
  } elseif { [string match sg13g2_*df* [$master getName]] } {
    set names CLK
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    set slew [get_property [sta_pin $iterm] slew_max_rise]
    if { !$::balance_routed && $slew > $::env(CLOCK_SINK_SLEW_NS) } {
      lappend far_sinks $iterm
    } elseif { $::balance_routed && $slew > $::env(ECO_CLOCK_SLEW_NS) } {
      dict lappend routed_far [$net getName] $iterm
    } elseif { $driver != "NULL" && [is_buffer [$driver getInst]] && ![$master isBlock] } {
      lassign [walk_up $iterm 1] source entry inversions
      dict set leaves [$net getId] [list $net [$source getName] [expr { $inversions % 2 }]]
    }
  }
}
set moved 0
set repowered 0
set lonely {}
foreach iterm $far_sinks {
  lassign [walk_up $iterm 1] source entry inversions
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance [expr { $::env(CLOCK_SINK_REACH_UM) * $dbu }]
  dict for {id leaf} $leaves {
    lassign $leaf net leaf_source parity
    if { $leaf_source != [$source getName] || $parity != $inversions % 2 || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [[driver_of $net] getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best != "NULL" } {
    $iterm disconnect
    $iterm connect $best
    incr moved
  } else {
    lappend lonely [list $iterm $x $y]
  }
}

# Pins moved by hand leave the estimator's parasitics stale, and
# insert_buffer then stops with EST-0104, so they are estimated again first.
refresh_parasitics
foreach entry $lonely {
  lassign $entry iterm x y
  insert_buffer -buffer_cell [lindex [get_lib_cells $::env(CLOCK_SINK_BUFFER)] 0] -load_pins [sta_pin $iterm] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name clock_sink_$repowered -net_name clock_sink_net_$repowered
  incr repowered
}
utl::info FLW 954 "[llength $far_sinks] clock sinks on long wires: $moved moved to a leaf net, $repowered given a buffer"

# routed leaf nets
# The router can take a leaf net far round its estimate: in run 16a a leaf
# of the line writer's write-data flops ran 1.6 mm for 300 um between its
# buffer and sinks, and 13 clock pins came out over the typical corner's
# 150 ps. On the routed tree the sinks of such a net over ECO_CLOCK_SLEW_NS
# at the slow corner get one buffer at their centre, so that the long wire
# ends on a buffer input. The balancing below then counts its delay.
set rebuffered 0
dict for {name sinks} $routed_far {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
    [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu }]]
  insert_buffer -buffer_cell [lindex [get_lib_cells $::env(CLOCK_SINK_BUFFER)] 0] \
    -load_pins [lmap iterm $sinks { sta_pin $iterm }] -location $location \
    -buffer_name clock_leaf_$rebuffered -net_name clock_leaf_net_$rebuffered
  [[lindex $sinks 0] getNet] setSigType CLOCK
  incr rebuffered
}
if { $::balance_routed } {
  utl::info FLW 959 "[dict size $routed_far] routed clock nets with sinks over $::env(ECO_CLOCK_SLEW_NS) ns of slew given a buffer by their sinks"
}

# branches
# A branch is the set of flops below one clock gate, the flops hung directly
# on a pad's or a clock mux's tree (those behind an inverter apart), or the
# two clock pins of one SRAM. Its terminals are where it meets the rest of
# the tree.
set branches [dict create]
set muxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set pins {}
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] > 0 } {
      set source [lindex [walk_up [lindex $pins 0] 0] 0]
      dict set branches [$inst getName] [dict create kind sram pad [pad_of $source] \
        terminals $pins sinks $pins]
    }
    continue
  }
  if { ![string match sg13g2_*df* [$master getName]] } {
    continue
  }
  set sink [$inst findITerm CLK]
  lassign [walk_up $sink 1] source entry inversions
  if { $source == "NULL" } {
    continue
  }
  if { [string match sg13g2_mux2_* [[$source getMaster] getName]] } {
    dict set muxes [$source getName] [pad_of $source]
  }
  if { [string match sg13g2_slgcp_* [[$source getMaster] getName]] } {
    set key [$source getName]
    set terminal [$source findITerm CLK]
  } else {
    set key "[pad_of $source] [expr { $inversions % 2 ? "inverted" : "direct" }]"
    set terminal $sink
    if { $inversions } {
      set terminal [[lindex [walk_up $sink 0] 0] findITerm A]
    }
  }
  if { ![dict exists $branches $key] } {
    dict set branches $key [dict create kind registers pad [pad_of $source] terminals {} sinks {}]
  }
  dict with branches $key {
    lappend sinks $sink
    if { $terminal ni $terminals } {
      lappend terminals $terminal
    }
  }
}
proc measure { branches } {
  refresh_parasitics
  dict for {key branch} $branches {
    dict set branches $key arrival [mean [lmap iterm [dict get $branch sinks] { insertion [sta_pin $iterm] }]]
  }
  return $branches
}

# setup slack into and out of each register branch, with the constraints'
# derates, for the skew below
proc branch_slacks { branches } {
  dict for {key branch} $branches {
    if { [dict get $branch kind] != "registers" } {
      continue
    }
    set into 1e9
    set out 1e9
    foreach iterm [dict get $branch sinks] {
      set name [[$iterm getInst] getName]
      foreach {pin side} {D into Q out} {
        set sta_pin [get_pins -quiet $name/$pin]
        if { [llength $sta_pin] == 1 } {
          set slack [get_property $sta_pin slack_max]
          if { $slack != "" && $slack < [set $side] } {
            set $side $slack
          }
        }
      }
    }
    dict set branches $key slack_into $into
    dict set branches $key slack_out $out
  }
  return $branches
}
if { $::balance_routed && $::env(CLOCK_USEFUL_SKEW_NS) > 0 } {
  set branches [branch_slacks $branches]
}

# Targets come from the uncorrected tree, without derates, and stay fixed.
unset_timing_derate
set branches [measure $branches]

# late gated branches
# The tree builder hangs the clock gates on leaf nets of a tree of their
# own, whose long wires put the latest gated branch about 0.9 ns behind the
# flops on the pad's own tree (run 15, 3.49 against 2.55 ns), and balancing
# then delays every other branch to it. The latest branch of a pad, while it
# is a gated one, moves its gate up its own path of the tree to the lowest
# net that is early enough and still has room under the fanout limit. The
# move stays only if the pad's latest branch then comes earlier, since a
# gate on an upper net loads it with a long wire: moving every late gate at
# once left the latest branch at 3.95 ns. Only the tree stage does this, on
# estimated wires.
proc is_gated { branch } {
  set terminal [lindex [dict get $branch terminals] 0]
  return [expr { [dict get $branch kind] == "registers" && [string match sg13g2_slgcp_* [[[$terminal getInst] getMaster] getName]] }]
}

proc latest_branch { branches pad } {
  set latest {}
  set arrival -1e9
  dict for {key branch} $branches {
    if { [dict get $branch kind] == "registers" && [dict get $branch pad] == $pad && [dict get $branch arrival] > $arrival } {
      set latest $key
      set arrival [dict get $branch arrival]
    }
  }
  return [list $latest $arrival]
}

if { !$::balance_routed } {
  set lifted 0
  set tried {}
  set fixed [dict create]
  dict for {key branch} $branches {
    set pad [dict get $branch pad]
    if { [dict get $branch kind] == "registers" && ![is_gated $branch]
         && (![dict exists $fixed $pad] || [dict get $branch arrival] > [dict get $fixed $pad]) } {
      dict set fixed $pad [dict get $branch arrival]
    }
  }
  foreach pad [dict keys $fixed] {
    while { 1 } {
      lassign [latest_branch $branches $pad] key latest
      if { $key == {} || ![is_gated [dict get $branches $key]] || $key in $tried } {
        break
      }
      lappend tried $key
      # Nets up the gate's path with room under the fanout limit, lowest
      # first, from the first one early enough to bring the branch to the
      # latest ungated one. At most three are tried.
      set terminal [lindex [dict get $branches $key terminals] 0]
      set gate_arrival [insertion [sta_pin $terminal]]
      set bound [expr { $gate_arrival - ($latest - [dict get $fixed $pad]) - $step }]
      set node $terminal
      set taps {}
      set early {}
      while { 1 } {
        set driver [driver_of [$node getNet]]
        if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
          break
        }
        set net [$driver getNet]
        set arrival [insertion [sta_pin $driver]]
        if { [llength [$net getITerms]] <= 8 && $arrival <= $gate_arrival - 2 * $step } {
          lappend [expr { $arrival <= $bound ? "early" : "taps" }] $net
        }
        set node [[$driver getInst] findITerm A]
      }
      set old_net [$terminal getNet]
      set moved 0
      foreach tap [lrange [concat $early [lreverse $taps]] 0 2] {
        $terminal disconnect
        $terminal connect $tap
        set before $branches
        set branches [measure $branches]
        set now [lindex [latest_branch $branches $pad] 1]
        if { $now <= $latest - $tolerance / 2 } {
          set moved 1
          break
        }
        $terminal disconnect
        $terminal connect $old_net
        set branches $before
        utl::info FLW 958 [format "%s stays, on %s the latest branch would be at %.3f ns" \
          [[$terminal getInst] getName] [$tap getName] $now]
      }
      if { !$moved } {
        break
      }
      incr lifted
      utl::info FLW 955 [format "%s moved to %s, latest branch %.3f to %.3f ns" \
        [[$terminal getInst] getName] [$tap getName] $latest $now]

      # buffers that fed only this gate are left without loads, and go
      remove_unloaded $old_net
    }
  }
  utl::info FLW 957 "$lifted clock gates moved up the tree"
  array unset ::leaves_of
  set branches [measure $branches]
}

dict for {key branch} $branches {
  dict set branches $key roots [branch_roots [dict get $branch terminals]]
}

dict for {key branch} $branches {
  dict set branches $key start [dict get $branch arrival]
}
set targets [dict create]
dict for {key branch} $branches {
  if { [dict get $branch kind] == "registers" } {
    set pad [dict get $branch pad]
    set arrival [dict get $branch arrival]
    if { ![dict exists $targets $pad] || $arrival > [dict get $targets $pad] } {
      dict set targets $pad $arrival
    }
  }
}
dict for {pad target} $targets {
  utl::info FLW 950 [format "%s: latest branch at %.3f ns" $pad $target]
}

# useful skew
# On the routed tree a register branch whose flops capture a setup miss is
# aimed later than its pad's target by as much as the miss, as long as the
# paths that its flops launch keep CLOCK_USEFUL_SKEW_MARGIN_NS of slack,
# and by at most CLOCK_USEFUL_SKEW_NS. In run 23 the three setup misses
# (-0.220 ns at sign-off) ended in the binomial column's stage registers,
# after 7.9 ns of adder logic, whose clock arrived 0.24 ns before the
# launching line-window registers' under the derates. The hold repair after
# the balancing covers the paths into the delayed branch.
if { $::balance_routed && $::env(CLOCK_USEFUL_SKEW_NS) > 0 } {
  set skewed 0
  dict for {key branch} $branches {
    if { [dict get $branch kind] != "registers" || ![dict exists $branch slack_into] } {
      continue
    }
    set into [dict get $branch slack_into]
    set out [dict get $branch slack_out]
    if { $into >= 0 } {
      continue
    }
    set offset [expr { min(-$into, $out - $::env(CLOCK_USEFUL_SKEW_MARGIN_NS), $::env(CLOCK_USEFUL_SKEW_NS)) }]
    if { $offset < $step } {
      continue
    }
    dict set branches $key target [expr { [dict get $targets [dict get $branch pad]] + $offset }]
    incr skewed
    utl::info FLW 987 [format "%s: aimed %.3f ns late, setup slack %.3f ns in, %.3f ns out" $key $offset $into $out]
  }
  utl::info FLW 988 "$skewed register branches aimed late for setup"
}

# In shift the pixel and ring domains run from core_clk through the A1 input
# of their clock mux. A1 is aimed so that their flops then land where the
# core flops do: the core target less the domain's own delay behind its mux,
# which is read on A0 here, since the flow times the functional mode.
set count 0
set added [dict create]
foreach stage {registers muxes} {
  if { $stage == "muxes" } {
    set keys {}
    dict for {name pad} $muxes {
      set mux [$block findInst $name]
      set select [$mux findITerm A1]
      set behind [expr { [dict get $targets $pad] - [insertion [sta_pin [$mux findITerm A0]]] }]
      set key "$name A1"
      lassign [walk_up $select 0] source
      dict set branches $key [dict create kind mux pad [pad_of $source] terminals [list $select] \
        sinks [list $select] target [expr { [dict get $targets [pad_of $source]] - $behind }]]
      lappend keys $key
    }
    set branches [measure $branches]
    foreach key $keys {
      dict set branches $key start [dict get $branches $key arrival]
    }

    # An A1 that arrives too late moves up its own path of the tree to the
    # lowest point still early enough, and is delayed from there. Only the
    # tree stage moves it: on the routed tree the move hung the pixel mux on
    # the core_clk trunk, whose new wire made every core_clk branch 0.4 ns
    # later (trial on run 23's routed chip).
    foreach key $keys {
      set branch [dict get $branches $key]
      set select [lindex [dict get $branch sinks] 0]
      if { $::balance_routed || [dict get $branch arrival] <= [dict get $branch target] + $tolerance } {
        continue
      }
      set node $select
      set tap NULL
      while { 1 } {
        set driver [driver_of [$node getNet]]
        if { $driver == "NULL" } {
          break
        }
        if { [insertion [sta_pin $driver]] <= [dict get $branch target] - $step } {
          set tap [$driver getNet]
          break
        }
        if { ![is_buffer [$driver getInst]] } {
          break
        }
        set node [[$driver getInst] findITerm A]
      }
      if { $tap != "NULL" } {
        utl::info FLW 953 "[lindex $key 0]/A1 moved to [$tap getName]"
        set old_net [$select getNet]
        $select disconnect
        $select connect $tap
        # Delay buffers that fed only this A1 are left without loads and go,
        # as after a gate's move. Run 17b's ECO left one such buffer
        # unconnected at its output, and the hand-off SPEF read flagged it.
        utl::info FLW 964 "[remove_unloaded $old_net] buffers removed that fed only the moved A1"
      }
    }
    foreach key $keys {
      dict set branches $key roots [branch_roots [dict get $branches $key terminals]]
    }
    set branches [measure $branches]
  } else {
    set keys [dict keys $branches]
  }

  for { set pass 0 } { $pass <= $passes } { incr pass } {
    set changes 0
    foreach key $keys {
      set branch [dict get $branches $key]
      if { [dict exists $branch target] } {
        set target [dict get $branch target]
      } else {
        set target [dict get $targets [dict get $branch pad]]
      }
      if { [dict get $branch kind] == "sram" } {
        set target [expr { $target - $lead }]
      }
      set miss [expr { [dict get $branch arrival] - $target }]
      dict set branches $key miss $miss
      if { $pass == $passes || abs($miss) <= $tolerance } {
        continue
      }
      set buffers [expr { $miss < 0 ? int(round(-$miss / $step)) : -int(round($miss / $step)) }]
      if { $buffers > 0 } {
        # The two pins of an SRAM share one chain, every other root gets its own.
        set groups [expr { [dict get $branch kind] == "sram" ? [list [dict get $branch roots]] \
          : [lmap root [dict get $branch roots] { list $root }] }]
        foreach group $groups {
          lassign [[lindex $group 0] getAvgXY] found x y
          set location [list [expr { $x / double([$block getDbUnitsPerMicron]) }] \
            [expr { $y / double([$block getDbUnitsPerMicron]) }]]
          # On the routed tree the delay goes in below a root buffer or
          # gate, on the branch's own net, so that the net the root shares
          # with other branches keeps its pins and its route: run 25's
          # delays at the register tree's root split the core_clk trunk,
          # whose new route came out as far round as the old one.
          set below [lindex $group 0]
          set root_inst [$below getInst]
          if { $::balance_routed && [llength $group] == 1 && [dict get $branch kind] != "mux"
               && ![[$root_inst getMaster] isBlock] } {
            set out_net NULL
            foreach it [$root_inst getITerms] {
              if { [$it isOutputSignal] && [$it getNet] != "NULL" } {
                set out_net [$it getNet]
              }
            }
            if { $out_net != "NULL" } {
              set group [lmap it [$out_net getITerms] { expr { [$it isOutputSignal] ? [continue] : $it } }]
            }
          }
          set pins [lmap iterm $group { sta_pin $iterm }]
          for { set i 0 } { $i < $buffers } { incr i } {
            incr count
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -load_pins_on_diff_nets \
              -location $location -buffer_name clock_delay_$count -net_name clock_delay_net_$count
            dict lappend added [list $key [pin_name [lindex $group 0]]] \
              [[[driver_of [[lindex $group 0] getNet]] getInst] getName]
          }
        }
        incr changes
      } elseif { $buffers < 0 && !$::balance_routed } {
        # remove_buffers with no name, or one that matches nothing, strips every
        # buffer of the design, the clock tree too. On the routed tree the
        # incremental global router stopped on a removal (GRT-0703, trial on
        # run 23's routed chip), so there a branch that overshoots stays so.
        set names {}
        foreach chain [dict keys $added] {
          if { [lindex $chain 0] == $key } {
            set chain_names [dict get $added $chain]
            lappend names {*}[lrange $chain_names end-[expr { -$buffers - 1 }] end]
            dict set added $chain [lrange $chain_names 0 end-[expr { -$buffers }]]
          }
        }
        set names [lmap name $names { expr { [$block findInst $name] == "NULL" ? [continue] : $name } }]
        if { [llength $names] > 0 } {
          remove_buffers {*}$names
          incr changes
        }
      }
    }
    if { $changes == 0 } {
      break
    }
    set branches [measure $branches]
  }
}

# summary
dict for {key branch} $branches {
  set inserted 0
  foreach chain [dict keys $added] {
    if { [lindex $chain 0] == $key } {
      incr inserted [llength [dict get $added $chain]]
    }
  }
  utl::info FLW 951 [format "%-60s %-12s %5d sinks %3d roots  %.3f to %.3f ns  %+.3f ns  %d delay buffers" \
    $key [dict get $branch pad] [llength [dict get $branch sinks]] [llength [dict get $branch roots]] \
    [dict get $branch start] [dict get $branch arrival] [dict get $branch miss] $inserted]
}
utl::info FLW 952 "$count clock delay buffers inserted"
