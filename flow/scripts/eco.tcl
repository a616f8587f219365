# ECO on the routed database, one round from ECO_IN to ECO_OUT
# We read the routed chip's extraction, repair what is still short at either
# corner, and route again only the nets that the repairs touched. Cells that
# were there before stay where they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN).odb $::env(ECO_IN).sdc
set ::clock_tree_built 1
read_sdc $::env(MANDREL_SDC)
source $::env(MANDREL_SCRIPTS)/timing_summary.tcl
source $::env(MANDREL_SCRIPTS)/fastroute.tcl
set block [ord::get_db_block]

# parasitics, from eco_extract.tcl
source $::env(MANDREL_SCRIPTS)/extract_corners.tcl
read_corners $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(MANDREL_SCRIPTS)/modes.tcl

# With both corners in one session, evt_clk's latency at its port mixes them,
# as in the earlier stages, so the event outputs stay out of the repair.
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_false_path -to $event_outputs
report_clock_slack $::env(ECO_OUT)_before

# Drivers over the slew, load or fanout limit on the extraction, kept for
# the end of the round (electrical_repairs below). The pads' board loads
# are sign-off's own case and stay out.
proc extracted_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  puts $report
  set block [ord::get_db_block]
  set drivers [dict create]
  set section ""
  foreach line [split $report \n] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> kind] } {
      set section $kind
      continue
    }
    if { $section == "" || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] } {
      continue
    }
    set sta_pin [sta::find_pin $pin]
    if { $sta_pin == "" || $sta_pin == "NULL" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver NULL
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver $it
      }
    }
    if { $driver == "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set kinds [expr { [dict exists $drivers $name] ? [lindex [dict get $drivers $name] 0] : {} }]
    if { $section ni $kinds } {
      lappend kinds $section
    }
    dict set drivers $name [list $kinds [net_terms $net]]
  }
  return $drivers
}
proc net_terms { net } {
  return [lsort [lmap it [$net getITerms] { expr { "[[$it getInst] getName]/[[$it getMTerm] getName]" } }]]
}
set extracted_over [extracted_violators]

# Each net's pins and their places, to find the nets that the repair changes.
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Nets with two pins or more and no wire are opens. In run 19 one round
# left four: three delay nets of the routed clock balancing and one net of
# a rebuffer chain. Each was made by a buffer inserted in this round and
# then joined to its neighbour when a buffer between them was removed. The
# incremental global router joins the routes of the two nets when a buffer
# goes (a new net has none) and no longer counts the joined net as changed,
# so it got no route guide and the detailed router left it alone; taking a
# pin off and putting it back before the incremental route ends did not
# help (trial 19b). They are routed at the end of the round, see below.
proc unwired_nets { block } {
  set unwired {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL" } {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}
set open_at_start [unwired_nets $block]
if { [llength $open_at_start] > 0 } {
  utl::warn FLW 966 "[llength $open_at_start] nets without wire at the start: [lrange $open_at_start 0 19]"
}

set before [net_pins $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}

# repair
remove_fillers
global_route -start_incremental

# clock branches
# The clock-tree stage balanced the branches on estimated wires, and the
# routed tree differs by branch: in run 12 the largest gated branch came out
# 0.5 ns ahead of the others. The branches are balanced again on the
# extracted tree. A second balancing on top of it only raised the whole tree
# (run 13). Run 15 balanced on the extraction alone; then each net that a
# delay buffer split or made counted no wire, although it is routed again
# after the round, and in run 23 the trunk split that way came out 0.9 ns
# faster than measured, with the register tree 0.9 ns behind the gated
# branches. The estimate from placement now lies under the extraction, as
# in run 16, whose passes added and removed buffers by turns; on the routed
# tree the balancing now only adds buffers, since a removal there stopped
# the incremental global router (GRT-0703). Clock nets that the router took
# far round their pins can be routed again first (clock_reroute.tcl,
# CLOCK_DETOUR_RATIO), and the balancing and the repairs then see them on
# their estimate; run 25 did so, and the trunk came back as far round as
# before, so it is off.
source $::env(MANDREL_SCRIPTS)/clock_reroute.tcl
set detoured {}
if { $::env(ECO_BALANCE_CLOCKS) } {
  set detoured [reroute_detoured_clocks $::env(CLOCK_DETOUR_RATIO) $::env(CLOCK_DETOUR_UM)]
  read_corners_without $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)_balance $detoured
  set ::balance_routed 1
  source $::env(MANDREL_SCRIPTS)/clock_balance.tcl
  read_sdc $::env(MANDREL_SDC)
  set_false_path -to $event_outputs
}

# Nets that exist keep their extracted parasitics. The estimate from
# placement goes under them, so that each net the repairs make or change gets
# wires of its own estimate. Without it a new net counts no wire at all, and
# run 15's ECO put a sg13g2_buf_1 on 243 fF. Made before the incremental
# route starts, the estimate stops insert_buffer (EST-0104). The nets that
# the balancing changed and the detoured clock nets are left out of the
# extraction, since their routes go.
proc changed_nets { } {
  set changed $::detoured
  set pins_now [net_pins [ord::get_db_block]]
  dict for {name terms} $::before {
    if { ![dict exists $pins_now $name] || [dict get $pins_now $name] != $terms } {
      lappend changed $name
    }
  }
  return $changed
}
set changed [changed_nets]
if { [llength $changed] > 0 } {
  read_corners_without $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)_repair $changed
} else {
  estimate_parasitics -placement
  read_corners $::env(RESULTS_DIR)/$::env(ECO_IN)
}

# The smallest buffer stays off the repairs, since a net that the routed
# chip gives it is long wherever the repair has to buffer.
set_dont_use [get_lib_cells sg13g2_buf_1]

# Rebuffering builds its trees from the nets' global routes. In run 23's
# second round one routed net's guide reached only one of its two pins, and
# repair_timing stopped the round (RSZ-0074) before its first move. The net
# that the message names is then kept out of the repair (dont_touch for the
# rest of the round) and the repair starts again, up to ten times. Where it
# still stops, setup is repaired without new buffers instead, and the
# other repairs go on without it.
set ::untouchable {}
proc repair_around_routes { script } {
  for { set attempt 0 } { $attempt < 10 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { uplevel #0 $script } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $output -> net] } {
      return -code error $message
    }
    utl::warn FLW 983 "$net: its global route does not reach all its pins (RSZ-0074), kept out of the repair"
    set_dont_touch [get_nets $net]
    lappend ::untouchable $net
  }
  return -code error "RSZ-0074 on ten nets"
}
if { [catch { repair_around_routes { repair_design -verbose } } message] } {
  utl::warn FLW 985 "first slew and load repair stopped: $message"
}
# The nets kept out go back into the repairs once the setup repair is over.
# The moves that swap pins or clone gates do not honour dont_touch: in run
# 29's second round the repair kept five nets out, and on the sixth start a
# move on a kept-out net stopped it (ODB-0372), and the same error stopped
# the setup repair without buffering and with it the stage. That repair now
# runs with the nets released, since without buffering it builds no tree
# from the global routes; where it still stops, the round goes on.
set ::kept_out {}
proc release_untouchable { } {
  foreach net $::untouchable {
    unset_dont_touch [get_nets $net]
    lappend ::kept_out $net
  }
  set ::untouchable {}
}
source $::env(MANDREL_SCRIPTS)/setup_repair.tcl
if { [catch { repair_around_routes { repair_setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 } } message] } {
  utl::warn FLW 969 "setup repair with buffering stopped: $message"
  release_untouchable
  if { [catch { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose } message] } {
    utl::warn FLW 991 "setup repair without buffering stopped: $message"
  }
}
release_untouchable

# hold on a lower estimate
# A net that a repair changes goes to the placement estimate, which
# set_rc.tcl raises by a quarter for setup; for hold that errs on the wrong
# side. In trial 27's second round the hold repair under shift gave the
# reset pad's net rst_n_core a further load. On the estimate that net and
# the next one read 0.22 and 0.13 pF against 0.137 and 0.099 pF extracted,
# the removal check at the ring domain's reset synchroniser read +0.336 ns
# against -0.059 ns on the extraction, and the repair left it; sign-off
# read -0.071 ns. The hold repairs therefore see each net changed so far
# at ECO_HOLD_WIRE_SCALE times the platform's figures and the extraction
# for the rest; setup is then checked on the setup estimate again.
signal_wire_scale $::env(ECO_HOLD_WIRE_SCALE)
read_corners_without $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)_hold [changed_nets]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose

# hold in shift
# The tester drives scan_in, rst_n and the data inputs 2 ns after the clock
# edge at the pins, against a tree of over 3 ns, and in test mode the
# pixel and ring flops and the reset synchronisers run on core_clk. The
# func constraints show none of these paths, so hold is repaired once more
# under the shift constraints, and setup checked again in func afterwards.
unset_path_exceptions -to $event_outputs
constraints_shift
report_clock_slack $::env(ECO_OUT)_shift_before
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
report_clock_slack $::env(ECO_OUT)_shift_after
constraints_func
set_false_path -to $event_outputs
signal_wire_scale $::mandrel_place_scale
read_corners_without $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)_setup [changed_nets]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose

# Slew, load and fanout last, after every buffer that the repairs added.
# With no margin here, run 19's sign-off still found five nets over the
# slew limit (up to 10% over, a clock gate's enable among them) and the
# test_mode pad's input 4% over, so the margins of the earlier stages apply.
# The same incomplete guides stopped this repair in run 23 (RSZ-0074 on
# another net), and it was left out of that round. The net named is now kept
# out as above; where the repair still stops, sign-off reports what it would
# have fixed.
if { [catch { repair_around_routes { repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose } } message] } {
  utl::warn FLW 970 "last slew and load repair stopped: $message"
}
release_untouchable
if { [llength $::kept_out] > 0 } {
  utl::info FLW 984 "[llength $::kept_out] nets kept out of the repairs for routes that miss their pins: $::kept_out"
}

# nets still over their limits
# repair_design judges a net on its placement estimate, so a net that the
# router took round a macro stays over its limits: in runs 23 and 25 the
# binomial column's _45866_ (sg13g2_xor2_1) drove 419 fF round the sigma
# table at 5.5 ns of slew through every round, and three repair buffers
# kept 9 to 11 loads. Each driver that was over the slew or load limit on
# the round's extraction, and whose net the repairs left as it was, gets a
# buffer beside it that takes all its loads; each one over the fanout limit
# hands the loads beyond the nearest half to a buffer at their centre.
proc electrical_repairs { drivers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name entry} $drivers {
    lassign $entry kinds terms
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [net_terms [$iterm getNet]] != $terms } {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x0 y0
    set loads {}
    foreach it [$net getITerms] {
      if { ![$it isOutputSignal] } {
        lassign [$it getAvgXY] found x y
        lappend loads [list "[[$it getInst] getName]/[[$it getMTerm] getName]" [expr { abs($x - $x0) + abs($y - $y0) }] $x $y]
      }
    }
    if { [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    # one name at a time, since a list of escaped names reaches get_pins
    # with its escapes doubled
    set pins {}
    foreach load $loads {
      lappend pins [get_pins [lindex $load 0]]
    }
    if { "slew" in $kinds || "capacitance" in $kinds } {
      insert_buffer -buffer_cell [lindex [get_lib_cells sg13g2_buf_8] 0] -load_pins $pins \
        -location [list [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }]] \
        -buffer_name eco_drive -net_name eco_drive_net
      incr count
    } elseif { "fanout" in $kinds && [llength $loads] > 8 } {
      set order [lsort -real -index 1 [lmap load $loads pin $pins { list $pin [lindex $load 1] [lindex $load 2] [lindex $load 3] }]]
      set far [lrange $order [expr { [llength $loads] / 2 }] end]
      set xs [lmap load $far { lindex $load 2 }]
      set ys [lmap load $far { lindex $load 3 }]
      set location [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
        [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu }]]
      insert_buffer -buffer_cell [lindex [get_lib_cells sg13g2_buf_4] 0] \
        -load_pins [lmap load $far { lindex $load 0 }] -location $location \
        -buffer_name eco_split -net_name eco_split_net
      incr count
    }
  }
  utl::info FLW 989 "[dict size $drivers] drivers over their limits on the extraction, $count given a buffer"
}
electrical_repairs $extracted_over

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed_before $name] && [dict get $placed_before $name] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps the wires of every net whose pins stayed as they were.
set after [net_pins $block]
set rerouted 0
dict for {name terms} $after {
  if { ![dict exists $before $name] || [dict get $before $name] != $terms } {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $placed_before [$inst getName]] } {
    incr added
  }
}
utl::info FLW 960 "$added cells added, $rerouted nets to route again"
# As in the global-route stage (grt_prepare.tcl), the incremental route
# allows congestion, so that overflow left by the ECO's cells goes to the
# detailed router instead of into rounds of maze routing.
global_route -end_incremental -allow_congestion

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again.
source $::env(MANDREL_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $route_args

# Opens: nets with two pins or more and no wire get a global route of
# their own and the detailed router routes them. A trial on run 19's
# database routed its four opens this way with no rule violation and no
# antenna violation, and every other net still had its wire. The router
# then holds only these nets, so this comes after the antenna rounds.
set unwired [unwired_nets $block]
if { [llength $unwired] > 0 } {
  utl::info FLW 967 "[llength $unwired] nets without wire routed on their own: [lrange $unwired 0 19]"
  set_nets_to_route $unwired
  global_route -allow_congestion
  detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log

# Nets with two pins or more and no wire are opens, which sign-off fails.
set unwired [unwired_nets $block]
if { [llength $unwired] > 0 } {
  utl::warn FLW 962 "[llength $unwired] nets left without wire: [lrange $unwired 0 19]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN).sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

# result, extracted again once the database is written
extract_corners $::env(RESULTS_DIR)/$::env(ECO_OUT)
read_corners $::env(RESULTS_DIR)/$::env(ECO_OUT)
report_clock_slack $::env(ECO_OUT)_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_path_exceptions -to $event_outputs
constraints_shift
report_clock_slack $::env(ECO_OUT)_shift_after_route
