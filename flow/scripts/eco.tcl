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
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

# Nets with two pins or more and no wire, which an earlier round left open
# (run 19: three delay nets of the routed clock balancing and one repair
# net), are counted at the start. Taking one pin off such a net and putting
# it back, so that the incremental router would route it, left all four open
# in a trial, so they stay a warning here and a miss at sign-off.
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
# (run 13). The balancing runs on the extraction alone, as in run 15. With
# placement estimates under it (run 16), each delay buffer re-estimated the
# long routed net that it split, the passes added and removed buffers by
# turns, and two of the nets that the removals merged were left unrouted.
if { $::env(ECO_BALANCE_CLOCKS) } {
  set ::balance_routed 1
  source $::env(MANDREL_SCRIPTS)/clock_balance.tcl
  read_sdc $::env(MANDREL_SDC)
  set_false_path -to $event_outputs
}

# Nets that exist keep their extracted parasitics. The estimate from
# placement goes under them, so that each net the repairs make or change gets
# wires of its own estimate. Without it a new net counts no wire at all, and
# run 15's ECO put a sg13g2_buf_1 on 243 fF. Made before the incremental
# route starts, the estimate stops insert_buffer (EST-0104).
estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/$::env(ECO_IN)

# The smallest buffer stays off the repairs, since a net that the routed
# chip gives it is long wherever the repair has to buffer.
set_dont_use [get_lib_cells sg13g2_buf_1]

repair_design -verbose
source $::env(MANDREL_SCRIPTS)/setup_repair.tcl
repair_setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose

# Slew, load and fanout last, after every buffer that the repairs added.
repair_design -verbose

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
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again.
source $::env(MANDREL_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $route_args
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
