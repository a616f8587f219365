# Mandrel-MFD functional constraints

# core clock
create_clock -name core_clk -period 8.5 [get_ports core_clk]

# event clock
# The forwarded clock is defined on its port. A generated clock on the divider
# flop's own output stops the clock tree builder.
create_generated_clock -name evt_clk -source [get_ports core_clk] -divide_by 2 [get_ports evt_clk]

# pixel clock
create_clock -name pix_clk -period 20.0 [get_ports pix_clk]

# ring clock
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]

# propagated after the tree
# The flow reads this file again once the clock tree is built, and the clocks
# must stay propagated then.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree the forwarded clock would reach its pad with no delay,
  # while its data pays a flop and a 16 mA pad into 10 pF. We give evt_clk
  # the same path as an estimate, 5.0 ns at the slow corner, so that placement
  # does not chase a miss that the tree removes.
  set_clock_latency -source 5.0 [get_clocks evt_clk]
}

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drive and load
# The kit's Liberty counts capacitance in pF, so 10.0 is the 10 pF board load.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk pix_clk ring_clk rst_n pix_data[*] pix_valid pix_line_start ring_din ring_load test_mode scan_en scan_in[*]}]
set_load 10.0 [get_ports {evt_clk evt_data[*] evt_valid ready overflow ring_dout scan_out[*]}]

# test straps
# The board ties test_mode and scan_en low in functional use, so both are held
# at 0 and the clock muxes pass the pad clocks.
set_case_analysis 0 [get_ports test_mode]

# The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so
# that repair buffers its fan-out of over 4,000 scan flops and fixes hold on
# the shift paths. Sign-off holds it at 0 here and times it in shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 2.0 [get_ports scan_en]
}

# pixel input
# Every port budget here counts from the clock edge at the pins, which is how
# sign-off times pad ports, so none takes a reference pin.
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start}]
set_input_delay -clock pix_clk -max 5.0 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs
set_input_delay -clock pix_clk -clock_fall -max 5.0 -add_delay $pixel_inputs
set_input_delay -clock pix_clk -clock_fall -min 1.0 -add_delay $pixel_inputs

# event output
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_output_delay -clock evt_clk -max 7.5 $event_outputs
set_output_delay -clock evt_clk -min -1.5 $event_outputs

# The event registers change only on the core_clk edge at which evt_clk falls,
# half an evt_clk period after the receiver's sampling edge, and the testbench
# asserts it. The timer's default hold check pairs them with the edge at which
# evt_clk rises instead, so hold moves one core_clk period later.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $event_outputs

# register ring
set_input_delay -clock ring_clk -max 36.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# chip reset
# rst_n is asserted asynchronously and released through a two-stage
# synchroniser in each domain, so its raw path only needs a bound of one core
# period.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# status outputs
# The board reads ready and overflow as levels, without core_clk, so they get a
# bound of two core cycles from their registers instead of a clocked budget.
set_max_delay 17.0 -ignore_clock_latency -to [get_ports {ready overflow}]
set_false_path -hold -to [get_ports {ready overflow}]

# scan ports
# With scan_en held low the chains carry no functional data, and shift mode
# times these ports against the tester. Here they only get a bound, and no hold
# check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 17.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# clock domain crossings
# The three pad clocks are asynchronous. Every functional path between them
# starts at a Gray pointer, a toggle, a level or a held register and ends in a
# two-flop synchroniser, in a register that such a synchroniser qualifies, or
# in the pixel domain's reset synchroniser. Each direction is bounded to one
# core period without clock latency, which keeps the bits of a Gray pointer
# within one read cycle of each other, and hold is not checked across. The
# bounds also take the scan chain links between domains, which carry no data
# while scan_en is low.

# pixel to core
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# core to pixel
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# ring to core
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
