# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set pad_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# Spreads pads evenly between two positions along a row (um from the die
# origin), one pad centre in the middle of each equal share.
proc place_pad_run { row pads from to } {
  set missing [lmap pad $pads { expr { [[ord::get_db_block] findInst $pad] == "NULL" ? $pad : [continue] } }]
  if { [llength $missing] > 0 } {
    utl::error FLW 903 "pads missing from the netlist: $missing"
  }
  set share [expr { ($to - $from) / double([llength $pads]) }]
  set index 0
  foreach pad $pads {
    set width [expr { [[[[ord::get_db_block] findInst $pad] getMaster] getWidth] \
                      / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    set centre [expr { $from + ($index + 0.5) * $share }]
    place_pad -row $row -location [expr { round($centre - $width / 2.0) }] $pad
    incr index
  }
}

# side limits
# On the north and east sides the pads from the first I/O supply on stand
# over the notch, spread over that part alone, so that no signal pad has to
# be routed around the notch. Each share is wider than a pad, so an I/O
# filler always separates two pads: some of the kit's supply pads break its
# rules where they abut another pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_start [expr { $pad_offset + $::env(IO_LENGTH) }]
set row_end_x [expr { [$die xMax] / double($dbu) - $row_start }]
set row_end_y [expr { [$die yMax] / double($dbu) - $row_start }]
set notch_x [expr { ([$core xMax] - [$core dx] / 3.0) / $dbu }]
set notch_y [expr { ([$core yMax] - [$core dy] / 3.0) / $dbu }]

# west side, bottom to top
place_pad_run IO_WEST {
  pad_pix_data_0 pad_pix_data_1 pad_pix_data_2 pad_pix_data_3 pad_pix_data_4
  pad_pix_data_5 pad_pix_data_6 pad_pix_data_7 pad_pix_data_8 pad_vdd_w0
  pad_pix_clk pad_pix_valid pad_pix_line_start pad_pix_data_9 pad_pix_data_10
  pad_pix_data_11 pad_pix_data_12 pad_pix_data_13 pad_pix_data_14 pad_pix_data_15
} $row_start $row_end_y

# south side, west to east
place_pad_run IO_SOUTH {
  pad_vdd_s0 pad_vss_s0 pad_iovdd_s0 pad_iovss_s0 pad_evt_valid
  pad_evt_data_7 pad_evt_data_6 pad_evt_data_5 pad_evt_data_4 pad_evt_clk
  pad_evt_data_3 pad_evt_data_2 pad_evt_data_1 pad_evt_data_0 pad_iovss_s1
  pad_iovdd_s1 pad_vss_s1 pad_vdd_s1 pad_vss_s2 pad_vdd_s2
} $row_start $row_end_x

# north side, west to east
place_pad_run IO_NORTH {
  pad_core_clk pad_vss_n0 pad_vdd_n0 pad_rst_n pad_ready pad_overflow
  pad_vss_n1 pad_vdd_n1 pad_ring_clk pad_ring_din pad_ring_load pad_ring_dout
} $row_start $notch_x
place_pad_run IO_NORTH {
  pad_iovdd_n0 pad_iovss_n0 pad_vss_n2 pad_vdd_n2 pad_iovdd_n1 pad_iovss_n1
} $notch_x $row_end_x

# east side, bottom to top
place_pad_run IO_EAST {
  pad_vss_e0 pad_vdd_e0 pad_scan_in_0 pad_scan_out_0 pad_scan_in_1
  pad_scan_out_1 pad_vss_e1 pad_scan_in_2 pad_scan_out_2 pad_scan_in_3
  pad_scan_out_3 pad_test_mode pad_scan_en
} $row_start $notch_y
place_pad_run IO_EAST {
  pad_iovdd_e0 pad_iovss_e0 pad_iovdd_e1 pad_iovss_e1
} $notch_y $row_end_y

# corners, fillers, bond pads
place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

remove_io_rows
