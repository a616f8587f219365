# Clock tree report of the database in CLOCK_DB, per clock, corner and mode

proc fail { message } {
  puts "CLOCKS FAIL: $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

if { ![info exists ::env(CLOCK_DB)] } {
  fail "CLOCK_DB is not set"
}
set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] ..]]
set database [file normalize $::env(CLOCK_DB)]
set work [file normalize [setting CLOCK_WORK $root/build/checks/clocks]]
set threads [setting CLOCK_THREADS 4]
set jobs [setting CLOCK_JOBS 2]
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref

# limits
# Insertion and skew in ns, the hold share in percent of standard-cell area.
# Clock-pin slew is held at the typical corner, in ps. The SRAM clock pins are
# aimed ahead of the register mean, which the 8.5 ns read needs at the slow
# corner, so that aim is judged there in func and mbist only.
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.5]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set hold_limit [setting CLOCK_HOLD_LIMIT 10]
set slew_limit [setting CLOCK_SLEW_LIMIT 150]
set ahead_min [setting CLOCK_AHEAD_MIN 0.2]
set ahead_max [setting CLOCK_AHEAD_MAX 0.3]

set modes {func shift mbist}
set corners {slow typical fast}
set clocks {core_clk pix_clk ring_clk evt_clk}

# kit views by corner
set views {
  slow    {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast    {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

# driver_of and is_buffer, shared with the flow's clock scripts
source [file join [file dirname [file normalize [info script]]] .. flow scripts clock_nets.tcl]
source [file join [file dirname $script] spare_cells.tcl]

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

# The database keeps the backslashes of escaped names (write_data\[33\]),
# which the table drops.
proc csv_line { fields } {
  set quoted {}
  foreach field $fields {
    set field [string map [list "\\\[" "\[" "\\\]" "\]"] $field]
    if { [regexp {[",]} $field] } {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

proc record { mode corner clock item figure value {unit ""} {low ""} {high ""} {verdict ""} {note ""} } {
  lappend ::csv [csv_line [list $mode $corner $clock $item $figure $value $unit $low $high $verdict $note]]
}

# jobs
# Every job's output goes to its own log. A job that exits with an error
# still counts as stopped, even if it wrote its rows.
proc start_job { mode corner } {
  global work threads script spef
  set ::env(SIGNOFF_MODE) $mode
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_ROWS) $work/rows_${mode}_$corner.tcl
  set ::env(CLOCK_PARASITICS) $spef
  set log [open $work/job_${mode}_$corner.log w]
  set channel [open |[list openroad -no_init -no_splash -threads $threads -exit $script 2>@1] r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list job_output $channel $log $mode $corner]
  incr ::running
}

proc job_output { channel log mode corner } {
  puts -nonewline $log [read $channel]
  if { ![eof $channel] } {
    return
  }
  fconfigure $channel -blocking 1
  if { [catch { close $channel } message] } {
    set ::stopped($mode,$corner) [lindex [split $message \n] end]
  }
  close $log
  incr ::running -1
  set ::job_done 1
}

# The first call measures the hold buffers, runs one OpenROAD job for each mode
# and corner, and judges and writes the results.
if { ![info exists ::env(CLOCK_CORNER)] } {
  file mkdir $work
  set csv_file $work/clock_report.csv
  file delete $csv_file $work/clock_report.txt {*}[glob -nocomplain $work/rows_*.tcl]
  if { ![file exists $database] } {
    fail "missing input $database"
  }
  set started [clock seconds]
  read_db $database
  set block [ord::get_db_block]

  # spare flops
  # A scan flop with its clock pin and scan enable tied is a spare and stays
  # out of every clock. Each job leaves it out by the same test.
  set spare_flops 0
  set spare_faults {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_*df* [[$inst getMaster] getName]] && [spare_flop $inst] } {
      incr spare_flops
      lappend spare_faults {*}[spare_flop_faults $inst]
    }
  }

  # hold-buffer share
  # The flow's hold repair names its cells hold<N>. The planned delay cells
  # of the SRAM wrappers serve hold as well, so the limit takes both.
  set spares [dict create]
  foreach inst [spare_cells $block] {
    dict set spares $inst 1
  }
  set spare_area 0.0
  set spare_count 0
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
    if { [dict exists $spares $inst] } {
      set spare_area [expr { $spare_area + $area }]
      incr spare_count
    }
  }
  if { $cell_area - $spare_area <= 0 } {
    fail "no standard cells in $database"
  }

  # parasitics
  # A routed database is extracted once here, and every job reads the result.
  set spef ""
  set parasitics "estimated from placement"
  if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
    set spef [file normalize $::env(CLOCK_SPEF)]
    set parasitics [file tail $spef]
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
      set parasitics "extracted from the routed database"
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
      write_spef $spef
    }
  }
  if { $spef != "" && ![file exists $spef] } {
    fail "missing input $spef"
  }

  # jobs
  # Each mode and corner gets an OpenROAD process of its own, because one with
  # several corners loaded mixes their clock latencies. At most CLOCK_JOBS run
  # at once.
  set queue {}
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner]
    }
  }
  set running 0
  while { [llength $queue] || $running } {
    while { $running < $jobs && [llength $queue] } {
      start_job {*}[lindex $queue 0]
      set queue [lrange $queue 1 end]
    }
    vwait job_done
  }
  unset ::env(CLOCK_CORNER)

  # results by mode and corner
  set sections {}
  foreach mode $modes {
    foreach corner $corners {
      set rows_file $work/rows_${mode}_$corner.tcl
      set log $work/job_${mode}_$corner.log
      if { [info exists stopped($mode,$corner)] } {
        lappend sections [list $mode $corner [list [list error - "job stopped ($stopped($mode,$corner)), see $log"]]]
      } elseif { ![file exists $rows_file] } {
        lappend sections [list $mode $corner [list [list error - "no result, see $log"]]]
      } else {
        source $rows_file
        lappend sections [list $mode $corner $job_rows]
      }
    }
  }

  # verdicts
  set failures 0
  set checked 0
  set csv {}
  record mode corner clock item figure value unit low high verdict note
  set table {}
  lappend table [format "%-6s %-8s %-9s %5s %23s %5s %15s %6s %6s %6s %5s  %s" mode corner clock flops \
    "flop insertion min/mean/max" srams "sram min/max" skew ahead slew over result]
  foreach section $sections {
    lassign $section mode corner rows
    foreach row $rows {
      set kind [lindex $row 0]
      if { $kind == "error" } {
        lassign $row kind clock message
        incr failures
        record $mode $corner $clock "" job "" "" "" "" FAIL $message
        lappend table [format "%-6s %-8s %-9s FAIL %s" $mode $corner $clock $message]
        continue
      }
      if { $kind == "pin" } {
        lassign $row kind clock pin figures
        dict with figures {
          set pin_verdict [expr { $insertion >= $insertion_limit ? "FAIL" : "PASS" }]
          record $mode $corner $clock $pin insertion [format %.3f $insertion] ns "" $insertion_limit $pin_verdict
          record $mode $corner $clock $pin ahead [format %.3f $ahead] ns
          set pin_verdict [expr { $skew >= $skew_limit ? "FAIL" : "PASS" }]
          record $mode $corner $clock $pin skew [format %.3f $skew] ns "" $skew_limit $pin_verdict
          if { $corner == "typical" } {
            set pin_verdict [expr { $slew > $slew_limit ? "FAIL" : "PASS" }]
            record $mode $corner $clock $pin slew [format %.0f $slew] ps "" $slew_limit $pin_verdict
          } else {
            record $mode $corner $clock $pin slew [format %.0f $slew] ps
          }
        }
        continue
      }
      if { $kind == "all" } {
        lassign $row kind figures
        dict with figures {
          record $mode $corner all "" clock_pins $pins
          record $mode $corner all "" slew [format %.0f $slew] ps "" "" "" $slew_pin
          if { $corner == "typical" } {
            record $mode $corner all "" slew_over $slew_over "" "" "" "" "over $slew_limit ps"
          }
        }
        continue
      }

      lassign $row kind clock figures
      incr checked
      set misses {}
      dict with figures {
        record $mode $corner $clock "" flops $flops
        foreach name {min mean max} value [list $flop_min $flop_mean $flop_max] {
          record $mode $corner $clock "" flop_insertion_$name [format %.3f $value] ns
        }
        record $mode $corner $clock "" sram_pins $srams
        if { $srams > 0 } {
          foreach name {min mean max} value [list $sram_min $sram_mean $sram_max] {
            record $mode $corner $clock "" sram_insertion_$name [format %.3f $value] ns
          }
        }

        set verdict PASS
        if { $insertion >= $insertion_limit } {
          lappend misses "insertion [format %.3f $insertion] ns"
          set verdict FAIL
        }
        record $mode $corner $clock "" insertion [format %.3f $insertion] ns "" $insertion_limit $verdict \
          $insertion_pin

        set verdict PASS
        if { $skew >= $skew_limit } {
          lappend misses "skew [format %.3f $skew] ns"
          set verdict FAIL
        }
        record $mode $corner $clock "" skew [format %.3f $skew] ns "" $skew_limit $verdict \
          "$early_pin to $late_pin"

        set ahead_text -
        if { $srams > 0 } {
          set ahead_text [format %.3f $ahead]
          if { $corner == "slow" && $mode in {func mbist} } {
            set verdict PASS
            if { $ahead < $ahead_min || $ahead > $ahead_max } {
              lappend misses "ahead [format %.3f $ahead] ns"
              set verdict FAIL
            }
            record $mode $corner $clock "" sram_ahead $ahead_text ns $ahead_min $ahead_max $verdict
          } else {
            record $mode $corner $clock "" sram_ahead $ahead_text ns
          }
        }

        set over_text ""
        if { $corner == "typical" } {
          set verdict PASS
          if { $slew > $slew_limit } {
            lappend misses "slew [format %.0f $slew] ps on $slew_over pins"
            set verdict FAIL
          }
          record $mode $corner $clock "" slew [format %.0f $slew] ps "" $slew_limit $verdict $slew_pin
          record $mode $corner $clock "" slew_over $slew_over "" "" "" "" "over $slew_limit ps"
          set over_text $slew_over
        } else {
          record $mode $corner $clock "" slew [format %.0f $slew] ps "" "" "" $slew_pin
        }
      }

      if { [llength $misses] } {
        incr failures
        set result "FAIL [join $misses {, }]"
      } else {
        set result PASS
      }
      set sram_text -
      if { [dict get $figures srams] > 0 } {
        set sram_text [format "%.3f / %.3f" [dict get $figures sram_min] [dict get $figures sram_max]]
      }
      lappend table [format "%-6s %-8s %-9s %5d %23s %5d %15s %6.3f %6s %6.0f %5s  %s" $mode $corner $clock \
        [dict get $figures flops] [format "%.3f / %.3f / %.3f" [dict get $figures flop_min] \
        [dict get $figures flop_mean] [dict get $figures flop_max]] [dict get $figures srams] $sram_text \
        [dict get $figures skew] $ahead_text [dict get $figures slew] $over_text $result]
    }
  }

  set hold_pct [expr { 100.0 * $hold_area / $cell_area }]
  set planned_pct [expr { 100.0 * $planned_area / $cell_area }]
  set together_pct [expr { $hold_pct + $planned_pct }]

  # The limit takes the share without the spare cells, the higher of the two.
  set used_area [expr { $cell_area - $spare_area }]
  set used_pct [expr { 100.0 * $hold_area / $used_area + 100.0 * $planned_area / $used_area }]
  set hold_result PASS
  if { $used_pct >= $hold_limit } {
    incr failures
    set hold_result FAIL
  }
  set spare_result [expr { [llength $spare_faults] ? "FAIL" : "PASS" }]
  record all all all "" hold_buffers $hold_count
  record all all all "" hold_buffer_area [format %.0f $hold_area] um2
  record all all all "" planned_delay_cells $planned_count
  record all all all "" planned_delay_area [format %.0f $planned_area] um2
  record all all all "" cell_area [format %.0f $cell_area] um2
  record all all all "" spare_cells $spare_count
  record all all all "" spare_cell_area [format %.0f $spare_area] um2
  record all all all "" hold_share_all_cells [format %.2f $together_pct] %
  record all all all "" hold_share [format %.2f $used_pct] % "" $hold_limit $hold_result
  record all all all "" spare_flops $spare_flops
  record all all all "" spare_flop_faults [llength $spare_faults] "" "" 0 $spare_result [lindex $spare_faults 0]
  record all all all "" database "" "" "" "" "" [file tail $database]
  record all all all "" parasitics "" "" "" "" "" $parasitics
  record all all all "" seconds [expr { [clock seconds] - $started }] s

  lappend table ""
  lappend table [format "hold buffers %d cells %.0f um2 (%.2f%%), planned delay cells %d cells %.0f um2 (%.2f%%),\
    together %.2f%% of %.0f um2 standard-cell area and %.2f%% of the %.0f um2 without spare cells, limit %.1f%%: %s" \
    $hold_count $hold_area $hold_pct $planned_count $planned_area $planned_pct $together_pct $cell_area $used_pct \
    $used_area $hold_limit $hold_result]
  lappend table [format "The hold-buffer limit is judged on the share without the %d spare cells (%.0f um2, every input\
    tied and no output used), as that is the stricter figure." $spare_count $spare_area]
  lappend table [format "spare flops left out: %d (clock pin and scan enable tied), %d with an untied input or a driven\
    output" $spare_flops [llength $spare_faults]]
  foreach fault $spare_faults {
    lappend table "  $fault"
  }
  lappend table [format "limits: insertion under %.2f ns, skew under %.2f ns, SRAM pins ahead %.2f to %.2f ns (slow,\
    func and mbist), clock-pin slew at most %.0f ps (typical); derates off, from %s, parasitics %s" \
    $insertion_limit $skew_limit $ahead_min $ahead_max $slew_limit [file tail $database] $parasitics]
  lappend table "In shift every flop is on core_clk. Its core_clk row holds them all, and the pix_clk and ring_clk\
    rows hold those domains' flops. The evt_clk rows hold the launch flops of the event pads."

  set report [open $work/clock_report.txt w]
  foreach line $table {
    puts $line
    puts $report $line
  }
  close $report
  set out [open $csv_file w]
  puts $out [join $csv \n]
  close $out

  if { [llength $spare_faults] } {
    puts "CLOCKS FAIL: [llength $spare_faults] faults on spare flops, first [lindex $spare_faults 0]"
  }
  if { $failures } {
    puts "CLOCKS FAIL: $failures sections miss a limit or could not be computed"
  }
  if { $failures || [llength $spare_faults] } {
    exit 1
  }
  puts "CLOCKS PASS: $checked sections and the hold-buffer share within the limits"
  exit 0
}

# one mode and corner
set mode $::env(SIGNOFF_MODE)
set corner $::env(CLOCK_CORNER)
set job_rows {}

proc finish { } {
  global job_rows
  set out [open $::env(CLOCK_ROWS) w]
  puts $out [list set job_rows $job_rows]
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

# worst rise or fall slew at a pin, in ps
proc slew { pin_name } {
  return [expr { [get_property [get_pins $pin_name] slew_max] * 1000.0 }]
}

# sinks by domain
# The macros take their functional clock on A_CLK. In mbist the march runs
# through the BIST ports, so A_BIST_CLK is a sink there as well.
set sram_clock_pins [expr { $mode == "mbist" ? {A_CLK A_BIST_CLK} : {A_CLK} }]
set sinks [dict create core_clk {} pix_clk {} ring_clk {} evt_clk {}]
set sram_pins {}
set strays {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    foreach pin $sram_clock_pins {
      if { [$inst findITerm $pin] == "NULL" } {
        lappend job_rows [list error core_clk "macro [$inst getName] has no $pin"]
      } else {
        lappend sram_pins "[$inst getName]/$pin"
      }
    }
    continue
  }
  if { ![string match sg13g2_*df* [$master getName]] } {
    continue
  }
  if { [spare_flop $inst] } {
    incr spares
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
    lappend job_rows [list error evt_clk "no launching flop found for $port"]
    continue
  }
  dict lappend sinks evt_clk "[$flop getName]/CLK"
}
puts "spare flops left out: $spares"
if { [llength $strays] } {
  lappend job_rows [list error - "[llength $strays] flops on no clock pad, first [lindex $strays 0]"]
}
if { [llength $sram_pins] == 0 } {
  lappend job_rows [list error core_clk "no SRAM clock pins found"]
}

# slews over every clock pin of the mode
set slew_of [dict create]
foreach pin [concat {*}[dict values $sinks] $sram_pins] {
  dict set slew_of $pin [slew $pin]
}
set worst_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $slew_of] 0]
set over [llength [lmap {pin value} $slew_of { if { $value > $slew_limit } { set pin } else { continue } }]]
lappend job_rows [list all [dict create pins [dict size $slew_of] slew [dict get $slew_of $worst_pin] \
  slew_pin $worst_pin slew_over $over]]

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

  set arrival [dict create]
  set missing {}
  foreach pin [concat $flops $srams] {
    set value [insertion $pin $source]
    if { $value == "" } {
      lappend missing $pin
    } else {
      dict set arrival $pin $value
    }
  }
  if { [llength $missing] || [llength $flops] == 0 } {
    set first [expr { [llength $missing] ? [lindex $missing 0] : "no flops" }]
    lappend job_rows [list error $clock "$source reaches no arrival at [llength $missing] pins, first $first"]
    continue
  }

  set flop_values [lmap pin $flops { dict get $arrival $pin }]
  set sram_values [lmap pin $srams { dict get $arrival $pin }]
  set by_arrival [lsort -real -stride 2 -index 1 $arrival]
  set early_pin [lindex $by_arrival 0]
  set late_pin [lindex $by_arrival end-1]
  set earliest [dict get $arrival $early_pin]
  set latest [dict get $arrival $late_pin]
  set flop_mean [mean $flop_values]
  set figures [dict create flops [llength $flops] flop_min [tcl::mathfunc::min {*}$flop_values] flop_mean $flop_mean \
    flop_max [tcl::mathfunc::max {*}$flop_values] srams [llength $srams] insertion $latest insertion_pin $late_pin \
    skew [expr { $latest - $earliest }] early_pin $early_pin late_pin $late_pin]
  if { [llength $srams] } {
    dict set figures sram_min [tcl::mathfunc::min {*}$sram_values]
    dict set figures sram_mean [mean $sram_values]
    dict set figures sram_max [tcl::mathfunc::max {*}$sram_values]
    dict set figures ahead [expr { $flop_mean - [mean $sram_values] }]
  }

  set clock_slews [dict create]
  foreach pin [concat $flops $srams] {
    dict set clock_slews $pin [dict get $slew_of $pin]
  }
  set slew_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $clock_slews] 0]
  dict set figures slew [dict get $clock_slews $slew_pin]
  dict set figures slew_pin $slew_pin
  dict set figures slew_over [llength [lmap {pin value} $clock_slews {
    if { $value > $slew_limit } { set pin } else { continue } }]]
  lappend job_rows [list clock $clock $figures]

  # Each SRAM pin's skew is its largest difference to any other sink of the clock.
  foreach pin $srams {
    set value [dict get $arrival $pin]
    lappend job_rows [list pin $clock $pin [dict create insertion $value ahead [expr { $flop_mean - $value }] \
      skew [expr { max($value - $earliest, $latest - $value) }] slew [dict get $slew_of $pin]]]
  }
}

finish
