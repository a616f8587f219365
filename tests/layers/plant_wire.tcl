# One signal net taken up to TopMetal1 over its own Metal5 wire (make layers-fault)

read_db $::env(LAYERS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

set via {}
foreach candidate [$tech getVias] {
  if { [$candidate getBottomLayer] == $metal5 && [$candidate getTopLayer] == $top_metal1 } {
    set via $candidate
    break
  }
}
if { $via == {} } {
  error "no via from Metal5 to TopMetal1 in the technology"
}

# first signal net with a Metal5 segment
set decoder [odb::dbWireDecoder]
set victim {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  $decoder begin [$net getWire]
  set previous {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH } {
      set previous {}
    } elseif { $opcode == $odb::dbWireDecoder_POINT } {
      set point [$decoder getPoint]
      if { $previous != {} && [$decoder getLayer] == $metal5 && [lindex $previous 0] == $metal5
           && [lrange $previous 1 2] != $point } {
        set victim $net
        set from [lrange $previous 1 2]
        set to $point
        break
      }
      set previous [list [$decoder getLayer] {*}$point]
    } elseif { $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set previous [lreplace $previous 0 0 [$decoder getLayer]]
    }
  }
  if { $victim != {} } {
    break
  }
}
if { $victim == {} } {
  error "no signal net with a Metal5 segment"
}

# Up at one end of the segment, along TopMetal1 and down at the other end, so
# the net stays connected and only the new shapes leave Metal5.
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $metal5 ROUTED
$encoder addPoint {*}$from
$encoder addTechVia $via
$encoder addPoint {*}$to
$encoder addTechVia $via
$encoder end

set net_file [open $::env(LAYERS_FAULT_NET) w]
puts $net_file [$victim getName]
close $net_file
set dbu [$block getDbUnitsPerMicron]
puts [format "planted a TopMetal1 wire on %s from (%.3f, %.3f) to (%.3f, %.3f)" [$victim getName] \
  {*}[lmap value [concat $from $to] { expr { $value / double($dbu) } }]]
write_db $::env(LAYERS_FAULT_DB)
