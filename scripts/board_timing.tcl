# Event and ring outputs at the pads against their own clocks, at one corner

proc fail { message } {
  puts "BOARD FAIL: $message"
  exit 1
}

foreach name {BOARD_CORNER BOARD_DB BOARD_SPEF} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
foreach name {BOARD_DB BOARD_SPEF} {
  if { ![file exists $::env($name)] } {
    fail "missing input $::env($name)"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(BOARD_CORNER)
set kit [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]/ihp-sg13g2/libs.ref

# kit views
# One run holds one corner, because with both corners loaded the latency
# of the generated evt_clk mixes them.
set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if { ![dict exists $views $corner] } {
  fail "unknown corner $corner"
}
lassign [dict get $views $corner] cells pads srams
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(BOARD_DB)

# func as sign-off reads it
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/func.sdc
read_spef $::env(BOARD_SPEF)

set event_ports {evt_data[0] evt_data[1] evt_data[2] evt_data[3] evt_data[4] evt_data[5] evt_data[6] evt_data[7] evt_valid}

proc worst_slack { delay ports } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -to [get_ports $ports] -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr { [$path_end slack] * 1e9 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    fail "no $delay path to $ports"
  }
  return $worst
}

# Slack and output delay of the worst check at a port, in ns. A path end
# lasts only until the next search, so both are read at once.
proc check_of { port delay } {
  set path_end [lindex [find_timing_paths -path_delay $delay -to [get_ports $port]] 0]
  if { $path_end == "" } {
    fail "no $delay path to $port"
  }
  return [list [expr { [$path_end slack] * 1e9 }] [expr { [$path_end margin] * 1e9 }]]
}

# Latest or earliest arrival at a port, in ns from the launching edge of the
# named clock. Clock arrivals count only when clock_network is set.
proc port_arrival { port clock transition delay clock_network } {
  set pin [sta::get_port_pin [get_ports $port]]
  set best ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $transition $delay]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { ![regexp {^\d+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> path_clock edge] || $path_clock != $clock } {
        continue
      }
      if { [string match "*(clock prop)*" [$path tag]] != $clock_network } {
        continue
      }
      set value [expr { [$path arrival] * 1e9 }]
      if { $best == "" || ($delay == "max" && $value > $best) || ($delay == "min" && $value < $best) } {
        set best $value
      }
    }
    $iterator finish
  }
  if { $best == "" } {
    fail "no $transition arrival of $clock at $port"
  }
  return $best
}

# sign-off view, derates and uncertainty as constrained
set signoff_setup [worst_slack max $event_ports]
set signoff_hold [worst_slack min $event_ports]

# The board sees the chip at one corner without on-chip variation, so the
# derates and the uncertainty go before the margins are taken.
unset_timing_derate
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
report_worst_slack -max > /dev/null

# evt_clk at its pad
# The falling edge is timed from the core_clk edge half an evt_clk period
# after the rising one.
set half_period [expr { [get_property [get_clocks evt_clk] period] / 2.0 }]
set clock_rise [port_arrival evt_clk evt_clk rise max 1]
set clock_fall [expr { [port_arrival evt_clk evt_clk fall max 1] - $half_period }]
set high_time [expr { $half_period + $clock_fall - $clock_rise }]
puts [format "BOARD %s evt_clk rise %.3f fall %.3f high %.3f" $corner $clock_rise $clock_fall $high_time]

# event ports
# The data leave on the core_clk edge at which evt_clk falls, half a period
# before the receiver samples and half a period after it sampled. Skew is
# the data's delay to the pad less the rising evt_clk's, both from one
# core_clk edge, with the reconvergence credit that the slack takes.
set skews {}
set setups {}
set holds {}
foreach port $event_ports {
  lassign [check_of $port max] setup setup_margin
  lassign [check_of $port min] hold hold_margin
  set late [expr { $half_period - $setup_margin - $setup }]
  set early [expr { $hold + $hold_margin - $half_period }]
  lappend skews $early $late
  lappend setups $setup
  lappend holds $hold
  puts [format "BOARD %s port %s skew %.3f %.3f setup %.3f hold %.3f" $corner $port $early $late $setup $hold]
}
puts [format "BOARD %s event skew %.3f %.3f setup %.3f hold %.3f signoff_setup %.3f signoff_hold %.3f" $corner \
  [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
  [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] $signoff_setup $signoff_hold]

# ring output
set ring_early [expr { min([port_arrival ring_dout ring_clk rise min 0], [port_arrival ring_dout ring_clk fall min 0]) }]
set ring_late [expr { max([port_arrival ring_dout ring_clk rise max 0], [port_arrival ring_dout ring_clk fall max 0]) }]
puts [format "BOARD %s ring_dout %.3f %.3f" $corner $ring_early $ring_late]
puts "BOARD $corner done"
