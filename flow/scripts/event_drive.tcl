# event output drive
# The event registers and the evt_clk divider stand at the south end of the
# spine, 60 to 900 um from their pads: the core's south edge above the pads
# is taken by the lower line-buffer macros and the event FIFO. Each pad gets
# its own buffer beside the register, so that data and forwarded clock leave
# through the same drive and differ by their routes only.
#
# A register's other loads (the scan chain's next flop, the serializer's own
# logic) hang behind one more buffer beside it: in run 19 the scan input of
# a flop 234 um away put 109 fF on evt_valid's register, whose clock to
# output took 0.80 ns against 0.39 ns for evt_clk's.
#
# The routes still differ: evt_clk's pad is 33 um from its divider and
# evt_valid's 485 um from its register, which in run 19 made the data 0.65
# ns later at the pads than the clock from the drive buffer on, against the
# 1.0 ns that the board leaves less uncertainty and derate. The data change
# where evt_clk falls, so the receiver's hold has about 6.4 ns to spare
# (run 19, every corner), and, as the specification allows, evt_clk is
# delayed on the chip by a chain of buffers ahead of its drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}
foreach pad [$block getInsts] {
  if { ![string match pad_evt_* [$pad getName]] } {
    continue
  }
  set input [$pad findITerm c2p]
  set driver [net_driver [$input getNet]]
  # The repairs before the tree may have buffered the long net to the pad.
  # Those buffers go, so that every event pad has only its own drive.
  set buffers {}
  while { $driver != {} && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    lappend buffers [$driver getName]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if { [llength $buffers] > 0 } {
    utl::info FLW 965 "[$pad getName]: [llength $buffers] repair buffers removed ([join $buffers {, }])"
    remove_buffers {*}$buffers
  }
  if { $driver == {} || ![string match sg13g2_*df* [[$driver getMaster] getName]] } {
    utl::error FLW 960 "[$pad getName] is not driven by a register"
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells $::env(EVENT_PAD_BUFFER)] 0] \
    -load_pins [get_pins [$pad getName]/c2p] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name [$pad getName]_drive -net_name [$pad getName]_drive_net
  set others {}
  foreach iterm [[[$driver findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if { $inst != $driver && ![string match [$pad getName]_drive* [$inst getName]] } {
      lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { [llength $others] > 0 } {
    insert_buffer -buffer_cell [lindex [get_lib_cells $::env(EVENT_LOAD_BUFFER)] 0] \
      -load_pins $others -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name [$pad getName]_loads -net_name [$pad getName]_loads_net
  }
  if { [$pad getName] == "pad_evt_clk" } {
    set drive [net_driver [[$pad findITerm c2p] getNet]]
    for { set i 0 } { $i < $::env(EVENT_CLOCK_DELAY_BUFFERS) } { incr i } {
      insert_buffer -buffer_cell [lindex [get_lib_cells $::env(CLOCK_DELAY_BUFFER)] 0] \
        -load_pins [get_pins "[$drive getName]/A"] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name pad_evt_clk_delay -net_name pad_evt_clk_delay_net
    }
    utl::info FLW 968 "evt_clk delayed by $::env(EVENT_CLOCK_DELAY_BUFFERS) $::env(CLOCK_DELAY_BUFFER) ahead of its drive"
  }
}
