# slack per capture clock, setup at slow and hold at both corners
proc report_clock_slack { stage } {
  set lines {}
  foreach check {setup hold hold} corner {slow slow fast} delay {max min min} {
    set sums [dict create]
    set ends [find_timing_paths -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    foreach end $ends {
      set clock [$end target_clk]
      set name [expr { $clock == "NULL" ? "unclocked" : [get_name $clock] }]
      if { [$end is_path_delay] } {
        set kind bounds
      } elseif { [$end is_output_delay] } {
        set kind outputs
      } else {
        set kind registers
      }
      set slack [expr { [$end slack] * 1e9 }]
      if { ![dict exists $sums "$name $kind"] } {
        dict set sums "$name $kind" [list 0 0.0 $slack]
      }
      lassign [dict get $sums "$name $kind"] count tns wns
      if { $slack < 0 } {
        set count [expr { $count + 1 }]
        set tns [expr { $tns + $slack }]
      }
      dict set sums "$name $kind" [list $count $tns [expr { min($wns, $slack) }]]
    }
    dict for {group sum} $sums {
      lassign $sum count tns wns
      lappend lines [format "%-6s %-5s %-28s WNS %8.3f ns  TNS %10.3f ns  %5d failing" \
        $check $corner $group $wns $tns $count]
    }
  }
  set report [open $::env(REPORTS_DIR)/${stage}_clock_slack.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
