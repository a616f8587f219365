# event output drive
# The event registers and the evt_clk divider stand at the south end of the
# spine, 60 to 900 um from their pads. Each pad gets its own buffer beside the
# register, so that data and forwarded clock leave through the same drive and
# differ only by their route.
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
}
