# Clock tree report of the database in CLOCK_DB, per clock, corner and mode

proc fail { message } {
  puts "CLOCKS FAIL: $message"
  exit 1
}

if { ![info exists ::env(CLOCK_DB)] } {
  fail "CLOCK_DB is not set"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $::env(CLOCK_DB)]
set work [file normalize [expr { [info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "$root/build/checks/clocks" }]]
set threads [expr { [info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4 }]
set kit [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]/ihp-sg13g2/libs.ref

# limits, in ns and percent of standard-cell area
set insertion_limit [expr { [info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5 }]
set skew_limit [expr { [info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6 }]
set hold_limit [expr { [info exists ::env(CLOCK_HOLD_LIMIT)] ? $::env(CLOCK_HOLD_LIMIT) : 10.0 }]

set modes {func shift}
set corners {slow typical fast}
set clocks {core_clk pix_clk ring_clk evt_clk}

# kit views by corner
set views {
  slow    {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast    {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc driver_of { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

# Walks a clock net back to its pad. Clock muxes are followed through A0,
# the functional input, so shift-mode flops keep the name of their own domain.
proc clock_pad { net } {
  global pad_of_net
  set start $net
  while { 1 } {
    if { [info exists pad_of_net($net)] } {
      set pad $pad_of_net($net)
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      set pad unclocked
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [input_net $inst A] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [input_net $inst CLK] }
      sg13g2_mux2_* { set net [input_net $inst A0] }
      sg13g2_IOPadIn {
        set pad [$inst getName]
        break
      }
      default {
        set pad "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
    if { $net == "NULL" } {
      set pad unclocked
      break
    }
  }
  set pad_of_net($start) $pad
  return $pad
}

# Walks from an output pad back through buffers to the launching flop.
proc launch_flop { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    return NULL
  }
  set net NULL
  foreach iterm [[$bterm getNet] getITerms] {
    set c2p [[$iterm getInst] findITerm c2p]
    if { $c2p != "NULL" } {
      set net [$c2p getNet]
    }
  }
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [input_net $inst A] }
      sg13g2_*df* { return $inst }
      default { return NULL }
    }
  }
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The first session measures the hold buffers, runs one session for each
# mode and corner, and writes the table.
if { ![info exists ::env(CLOCK_CORNER)] } {
  file mkdir $work
  if { ![file exists $database] } {
    fail "missing input $database"
  }
  read_db $database
  set block [ord::get_db_block]

  # hold-buffer share
  # The flow's hold repair names its cells hold<N>. The planned delay cells
  # of the SRAM wrappers serve hold as well, so the limit takes both.
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set planned_area 0.0
  set planned_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master getType] == "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]
         || [string match sg13g2_decap* [$master getName]] } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_count
    } elseif { [string match {*.g_bit*.u_cell} [$inst getName]] && [string match sg13g2_dlygate* [$master getName]] } {
      set planned_area [expr { $planned_area + $area }]
      incr planned_count
    }
  }
  if { $cell_area <= 0 } {
    fail "no standard cells in $database"
  }

  # parasitics
  # A routed database is extracted once here, and every session reads the result.
  set spef ""
  if { [info exists ::env(CLOCK_SPEF)] } {
    set spef [file normalize $::env(CLOCK_SPEF)]
  } else {
    set routed 0
    foreach net [$block getNets] {
      if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
        set routed 1
        break
      }
    }
    if { $routed } {
      set spef $work/extracted.spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
      write_spef $spef
    }
  }
  if { $spef != "" && ![file exists $spef] } {
    fail "missing input $spef"
  }

  # Each mode and corner gets a session of its own, because a session with
  # several corners loaded mixes their clock latencies.
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set rows_file $work/rows_${mode}_$corner.tcl
      file delete $rows_file
      set ::env(SIGNOFF_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_ROWS) $rows_file
      set ::env(CLOCK_PARASITICS) $spef
      set log $work/session_${mode}_$corner.log
      if { [catch { exec openroad -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1 }] } {
        puts "CLOCKS session $mode $corner stopped, see $log"
      }
      if { [file exists $rows_file] } {
        source $rows_file
        lappend rows {*}$session_rows
      } else {
        lappend rows [list $mode $corner - error "no result, see $log"]
      }
    }
  }
  unset ::env(CLOCK_CORNER)

  # table
  set failures 0
  set table {}
  lappend table [format "%-6s %-8s %-9s %6s %26s %5s %26s %7s %8s  %s" mode corner clock flops \
    "flop insertion min/mean/max" srams "sram insertion min/mean/max" skew "sram-reg" result]
  foreach row $rows {
    lassign $row mode corner clock status detail
    if { $status == "error" } {
      incr failures
      lappend table [format "%-6s %-8s %-9s %s" $mode $corner $clock "FAIL: $detail"]
      continue
    }
    lassign $detail flop_count flop_min flop_mean flop_max sram_count sram_min sram_mean sram_max skew offset
    set flops [format "%.3f / %.3f / %.3f" $flop_min $flop_mean $flop_max]
    if { $sram_count > 0 } {
      set srams [format "%.3f / %.3f / %.3f" $sram_min $sram_mean $sram_max]
      set offset [format "%+.3f" $offset]
      set highest [expr { max($flop_max, $sram_max) }]
    } else {
      set srams -
      set offset -
      set highest $flop_max
    }
    set misses {}
    if { $highest >= $insertion_limit } {
      lappend misses "insertion [format %.3f $highest] ns"
    }
    if { $skew >= $skew_limit } {
      lappend misses "skew [format %.3f $skew] ns"
    }
    if { [llength $misses] } {
      incr failures
      set result "FAIL [join $misses {, }]"
    } else {
      set result PASS
    }
    lappend table [format "%-6s %-8s %-9s %6d %26s %5d %26s %7.3f %8s  %s" $mode $corner $clock $flop_count \
      $flops $sram_count $srams $skew $offset $result]
  }

  set hold_pct [expr { 100.0 * $hold_area / $cell_area }]
  set planned_pct [expr { 100.0 * $planned_area / $cell_area }]
  set together_pct [expr { $hold_pct + $planned_pct }]
  set hold_result PASS
  if { $together_pct >= $hold_limit } {
    incr failures
    set hold_result FAIL
  }
  lappend table ""
  lappend table [format "hold buffers %d cells %.0f um2 (%.2f%%), planned delay cells %d cells %.0f um2 (%.2f%%),\
    together %.2f%% of %.0f um2 standard-cell area, limit %.1f%%: %s" $hold_count $hold_area $hold_pct \
    $planned_count $planned_area $planned_pct $together_pct $cell_area $hold_limit $hold_result]
  lappend table [format "limits: insertion under %.2f ns, skew under %.2f ns; times in ns, derates off, from %s" \
    $insertion_limit $skew_limit [file tail $database]]
  lappend table "In shift every flop is on core_clk. Its core_clk row holds them all, and the pix_clk and ring_clk\
    rows hold those domains' flops."

  set report [open $work/clock_report.txt w]
  foreach line $table {
    puts $line
    puts $report $line
  }
  close $report
  if { $failures } {
    puts "CLOCKS FAIL: $failures sections miss a limit or could not be computed"
    exit 1
  }
  puts "CLOCKS PASS: [llength $rows] sections and the hold-buffer share within the limits"
  exit 0
}

# one mode and corner
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_CORNER)
set session_rows {}

proc finish { } {
  global session_rows
  set out [open $::env(CLOCK_ROWS) w]
  puts $out [list set session_rows $session_rows]
  close $out
  exit 0
}

set corner_views [dict get $views $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_views stdcell].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $corner_views io].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $corner_views sram].lib
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

# The report gives the tree's own arrivals, without the constraints' OCV derates.
unset_timing_derate

if { $::env(CLOCK_PARASITICS) != "" } {
  read_spef $::env(CLOCK_PARASITICS)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

# Insertion of a clock at a pin, from the pad edge to the rising edge at the
# pin, in ns. Falling-edge flops count from the falling edge of their clock.
proc insertion { pin_name clock } {
  set pin [get_pins $pin_name]
  set best ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { [regexp {^\d+ \S+ \S+ (\S+) [\^v] \(clock} [$path tag] -> path_clock] && $path_clock == $clock } {
        set value [expr { ([$path arrival] - [[$path start_path] arrival]) * 1e9 }]
        if { $best == "" || $value > $best } {
          set best $value
        }
      }
    }
    $iterator finish
  }
  return $best
}

# sinks by domain
set sinks [dict create core_clk {} pix_clk {} ring_clk {} evt_clk {}]
set sram_pins {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    foreach pin {A_CLK A_BIST_CLK} {
      if { [$inst findITerm $pin] != "NULL" } {
        lappend sram_pins "[$inst getName]/$pin"
      }
    }
    continue
  }
  if { ![string match sg13g2_*df* [$master getName]] } {
    continue
  }
  set pad [clock_pad [input_net $inst CLK]]
  switch $pad {
    pad_core_clk { dict lappend sinks core_clk "[$inst getName]/CLK" }
    pad_pix_clk { dict lappend sinks pix_clk "[$inst getName]/CLK" }
    pad_ring_clk { dict lappend sinks ring_clk "[$inst getName]/CLK" }
    default { lappend strays "[$inst getName] ($pad)" }
  }
}
foreach port {evt_clk evt_valid evt_data[0] evt_data[1] evt_data[2] evt_data[3] evt_data[4] evt_data[5] evt_data[6] evt_data[7]} {
  set flop [launch_flop $port]
  if { $flop == "NULL" } {
    lappend session_rows [list $mode $corner evt_clk error "no launching flop found for $port"]
    continue
  }
  dict lappend sinks evt_clk "[$flop getName]/CLK"
}
if { [llength $strays] } {
  lappend session_rows [list $mode $corner - error "[llength $strays] flops on no clock pad, first [lindex $strays 0]"]
}
if { [llength $sram_pins] == 0 } {
  lappend session_rows [list $mode $corner core_clk error "no SRAM clock pins found"]
}

# In shift every domain runs on core_clk, and its row then includes every flop.
foreach clock $clocks {
  if { $mode == "shift" } {
    set source core_clk
    set flops [dict get $sinks $clock]
    if { $clock == "core_clk" } {
      set flops [concat [dict get $sinks core_clk] [dict get $sinks pix_clk] [dict get $sinks ring_clk]]
    }
  } else {
    set source [expr { $clock == "evt_clk" ? "core_clk" : $clock }]
    set flops [dict get $sinks $clock]
  }
  set srams [expr { $clock == "core_clk" ? $sram_pins : {} }]

  set flop_values {}
  set sram_values {}
  set missing {}
  foreach pin $flops {
    set value [insertion $pin $source]
    if { $value == "" } {
      lappend missing $pin
    } else {
      lappend flop_values $value
    }
  }
  foreach pin $srams {
    set value [insertion $pin $source]
    if { $value == "" } {
      lappend missing $pin
    } else {
      lappend sram_values $value
    }
  }
  if { [llength $missing] || [llength $flop_values] == 0 } {
    set first [expr { [llength $missing] ? [lindex $missing 0] : "no flops" }]
    lappend session_rows [list $mode $corner $clock error "$source reaches no arrival at [llength $missing] pins, first $first"]
    continue
  }

  set all_values [concat $flop_values $sram_values]
  set skew [expr { [tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values] }]
  set flop_mean [mean $flop_values]
  if { [llength $sram_values] } {
    set sram_figures [list [llength $sram_values] [tcl::mathfunc::min {*}$sram_values] [mean $sram_values] \
      [tcl::mathfunc::max {*}$sram_values]]
    set offset [expr { [mean $sram_values] - $flop_mean }]
  } else {
    set sram_figures {0 0 0 0}
    set offset 0
  }
  lappend session_rows [list $mode $corner $clock ok [list [llength $flop_values] \
    [tcl::mathfunc::min {*}$flop_values] $flop_mean [tcl::mathfunc::max {*}$flop_values] \
    {*}$sram_figures $skew $offset]]
}

finish
