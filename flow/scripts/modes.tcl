# Switching a session between the func and shift constraints
# OpenSTA cannot drop a whole SDC, so each proc undoes what the other mode's
# file sets: constraints/func.sdc and constraints/shift.sdc. A constraint
# added to either file must be undone here too, or it leaks into the other
# mode's repair.

proc constraints_shift { } {
  set event_outputs [get_ports {evt_data[*] evt_valid}]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to $event_outputs
  foreach hold {0 1} {
    set kind [expr { $hold ? "-hold" : "-setup" }]
    unset_path_exceptions $kind -from [get_ports rst_n]
    unset_path_exceptions $kind -to [get_ports {ready overflow}]
    unset_path_exceptions $kind -from [get_ports {scan_in[*]}]
    unset_path_exceptions $kind -to [get_ports {scan_out[*]}]
    foreach {from to} {pix_clk core_clk core_clk pix_clk ring_clk core_clk core_clk ring_clk} {
      unset_path_exceptions $kind -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  foreach clock {pix_clk ring_clk core_clk} {
    unset_input_delay -clock [get_clocks $clock] [all_inputs]
  }
  unset_input_delay -clock [get_clocks pix_clk] -clock_fall [all_inputs]
  foreach clock {evt_clk ring_clk} {
    unset_output_delay -clock [get_clocks $clock] [all_outputs]
  }
  delete_generated_clock [get_clocks evt_clk]
  delete_clock [get_clocks {pix_clk ring_clk}]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  read_sdc [file normalize $::env(MANDREL_SCRIPTS)/../../constraints/shift.sdc]
}

proc constraints_func { } {
  unset_input_delay -clock [get_clocks core_clk] [all_inputs]
  unset_output_delay -clock [get_clocks core_clk] [all_outputs]
  unset_case_analysis [get_ports test_mode]
  read_sdc $::env(MANDREL_SDC)
}
