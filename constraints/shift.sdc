# Mandrel-MFD scan shift and capture constraints

# core clock
# The tester runs core_clk at 25 MHz. Test mode switches the pixel and ring
# domains onto it, so it is the only clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# propagated after the tree
# The flow reads this file again once the clock tree is built, and the clocks
# must stay propagated then.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# test mode
# The tester holds test_mode high for the whole test. The clock muxes then take
# core_clk and every reset synchroniser passes rst_n straight through. scan_en
# is left free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# tester inputs
# The tester drives every input, scan_en and rst_n included, between 2 and
# 10 ns after the rising edge of core_clk at the pins.
set tester_inputs [get_ports {scan_in[*] scan_en rst_n pix_data[*] pix_valid pix_line_start ring_din ring_load}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs

# tester outputs
# The tester strobes every output 4 ns before the next rising edge and needs no
# hold time after it. A chain that ends on a falling-edge flop then still has
# half a period, less the strobe, for the 4 mA pad into 10 pF.
set tester_outputs [get_ports {scan_out[*] evt_clk evt_data[*] evt_valid ready overflow ring_dout}]
set_output_delay -clock core_clk -max 4.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
