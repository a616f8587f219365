# Signal and clock routing layers on the final database (make layers)

proc stop { message } {
  puts "LAYERS FAIL: $message"
  exit 1
}

# inputs
set database $::env(LAYERS_DB)
set config $::env(LAYERS_CONFIG)
if { ![file exists $database] } {
  stop "missing database $database"
}
if { ![file exists $config] } {
  stop "missing flow configuration $config"
}

set floor_name ""
set config_file [open $config]
foreach line [split [read $config_file] "\n"] {
  regexp {^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> floor_name
}
close $config_file
if { $floor_name == "" } {
  stop "no MIN_ROUTING_LAYER in $config"
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The ceiling is Metal5 whatever MAX_ROUTING_LAYER says, because TopMetal1 and
# TopMetal2 carry only the supplies and the pad connections.
set ceiling_name Metal5
foreach name [list $floor_name $ceiling_name] {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    stop "$name is not a routing layer of the technology"
  }
}
set floor [[$tech findLayer $floor_name] getRoutingLevel]
set ceiling [[$tech findLayer $ceiling_name] getRoutingLevel]

set layer_names {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING"
       || ([$layer getType] == "CUT" && [$layer getLowerLayer] != "NULL"
           && [[$layer getLowerLayer] getType] == "ROUTING") } {
    lappend layer_names [$layer getName]
    set shapes([$layer getName]) 0
    set access([$layer getName]) 0
  }
}

proc um { value } {
  format %.3f [expr { $value / double($::dbu) }]
}

proc quantity { count word } {
  return "$count $word[expr { $count == 1 ? "" : "s" }]"
}

proc location { x y } {
  return "([um $x], [um $y])"
}

# instance pin shapes below the floor, once per net
proc low_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getRoutingLevel] < $::floor } {
        lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $pins
}

# Counts one shape on its layer and judges it. A shape below the floor is
# accepted only where it lands on a pin of its own net on that layer, which is
# how the router reaches the Metal1 pins of the cells.
proc judge { net count_layer bottom top box text } {
  incr ::shapes([$count_layer getName])
  set low [$bottom getRoutingLevel]
  set high [$top getRoutingLevel]
  if { [$bottom getType] != "ROUTING" || [$top getType] != "ROUTING" || $low == 0 || $high == 0 } {
    lappend ::unknown [list [$net getName] $text]
    return
  }
  if { $high > $::ceiling } {
    lappend ::offenses [list [$net getName] $text]
    return
  }
  if { $low >= $::floor } {
    return
  }
  if { ![info exists ::pins([$net getName])] } {
    set ::pins([$net getName]) [low_pins $net]
  }
  lassign $box x0 y0 x1 y1
  foreach pin $::pins([$net getName]) {
    lassign $pin layer px0 py0 px1 py1
    if { $layer == [$bottom getName] && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0 } {
      incr ::access([$count_layer getName])
      return
    }
  }
  lappend ::offenses [list [$net getName] "$text, not on a pin of the net"]
}

# Bottom-layer enclosure of each via around its origin, for the pin test
proc via_foot { via } {
  if { ![info exists ::feet([$via getName])] } {
    set foot {}
    foreach box [$via getBoxes] {
      if { [$box getTechLayer] == [$via getBottomLayer] } {
        set foot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::feet([$via getName]) $foot
  }
  return $::feet([$via getName])
}

# masters with pins above the ceiling
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getRoutingLevel] > $ceiling } {
            set high_pins([$master getName]/[$mterm getName]) 1
          }
        }
      }
    }
  }
}

# nets
set offenses {}
set unknown {}
set unrouted {}
set routed 0
set pins_only 0
set single 0
set bond_nets 0
set bond_shapes 0
array set pad_pins {port 0 pad 0 bond 0}
array set checked {}
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]

foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type in {POWER GROUND} } {
    continue
  }
  incr checked($type)
  set name [$net getName]

  # routed wire, decoded path by path
  set wire [$net getWire]
  set wired [expr { $wire != "NULL" }]
  if { $wired } {
    $decoder begin $wire
    set previous {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      set layer [$decoder getLayer]
      if { $opcode in $path_starts } {
        set previous {}
      } elseif { $opcode in $points } {
        lassign [$decoder getPoint] x y
        if { $previous != {} } {
          lassign $previous previous_layer px py
          if { $previous_layer == $layer && ($px != $x || $py != $y) } {
            set half [expr { [$layer getWidth] / 2 }]
            set box [list [expr { min($px, $x) - $half }] [expr { min($py, $y) - $half }] \
                          [expr { max($px, $x) + $half }] [expr { max($py, $y) + $half }]]
            judge $net $layer $layer $layer $box \
              "wire on [$layer getName] from [location $px $py] to [location $x $y]"
          }
        }
        set previous [list $layer $x $y]
      } elseif { $opcode in $vias } {
        if { $opcode == $odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign [lrange $previous 1 2] x y
        lassign [via_foot $via] fx0 fy0 fx1 fy1
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        judge $net [$bottom getUpperLayer] $bottom $top \
          [list [expr { $x + $fx0 }] [expr { $y + $fy0 }] [expr { $x + $fx1 }] [expr { $y + $fy1 }]] \
          "via [$via getName] from [$bottom getName] to [$top getName] at [location $x $y]"
        set previous [list $layer $x $y]
      } elseif { $opcode == $odb::dbWireDecoder_RECT } {
        # The decoder gives no patch outline in Tcl, so a patch is placed by
        # the point that it hangs on.
        lassign [lrange $previous 1 2] x y
        set reach [$layer getWidth]
        judge $net $layer $layer $layer \
          [list [expr { $x - $reach }] [expr { $y - $reach }] [expr { $x + $reach }] [expr { $y + $reach }]] \
          "patch on [$layer getName] at [location $x $y]"
      }
    }
  }

  # special wires
  foreach swire [$net getSWires] {
    set wired 1
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set where "[location [$sbox xMin] [$sbox yMin]] to [location [$sbox xMax] [$sbox yMax]]"
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set bottom [$via getBottomLayer]
        judge $net [$bottom getUpperLayer] $bottom [$via getTopLayer] $box \
          "special via [$via getName] from [$bottom getName] to [[$via getTopLayer] getName] at $where"
      } else {
        set layer [$sbox getTechLayer]
        judge $net $layer $layer $layer $box "special wire on [$layer getName] from $where"
      }
    }
  }

  # Pins above the ceiling belong only to the pad cells, their bond pads and
  # the ports on the bond pads.
  set pad_cell 0
  set pad_items 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![info exists high_pins([$master getName]/[[$iterm getMTerm] getName])] } {
      continue
    }
    set kind [expr { [string match PAD* [$master getType]] ? "pad"
                     : [string match COVER* [$master getType]] ? "bond" : "" }]
    set pad_cell [expr { $pad_cell || $kind == "pad" }]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getRoutingLevel] <= $ceiling } {
        continue
      }
      if { $kind == "" } {
        lappend offenses [list $name "pin [$inst getName]/[[$iterm getMTerm] getName] on [$layer getName]\
          at [location [$rect xMin] [$rect yMin]] to [location [$rect xMax] [$rect yMax]], not a pad cell or bond pad"]
      } else {
        incr pad_items
        set counted($kind,[$iterm getId]) 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getRoutingLevel] <= $ceiling } {
          continue
        }
        if { $pad_cell } {
          incr pad_items
          set counted(port,[$bterm getId]) 1
        } else {
          lappend offenses [list $name "port [$bterm getName] on [$layer getName]\
            at [location [$box xMin] [$box yMin]] to [location [$box xMax] [$box yMax]], on a net with no pad cell"]
        }
      }
    }
  }
  if { $pad_items > 0 } {
    incr bond_nets
    incr bond_shapes $pad_items
  }

  # A net of two or more pins with no wire is not routed, so its layers
  # cannot be judged. The bond nets need none, since the bond pad covers the
  # pad pin.
  if { $wired } {
    incr routed
  } elseif { $pad_items > 0 } {
    incr pins_only
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted $name
  } else {
    incr single
  }
}
foreach key [array names counted] {
  incr pad_pins([lindex [split $key ,] 0])
}

# summary
puts "Routing layers of $database"
puts "Signals and clocks on $floor_name to $ceiling_name (MIN_ROUTING_LAYER from $config),\
  pin access below $floor_name"
puts ""
set total 0
set types {}
foreach type [lsort [array names checked]] {
  incr total $checked($type)
  lappend types "$checked($type) $type"
}
puts "nets checked: $total ([join $types {, }])"
puts "routed: $routed, bond nets with pins only: $pins_only, single pin without wire: $single,\
  unrouted: [llength $unrouted]"
puts ""
puts [format "%-10s %10s %11s" layer shapes "pin access"]
set wire_shapes 0
foreach name $layer_names {
  puts [format "%-10s %10d %11d" $name $shapes($name) $access($name)]
  incr wire_shapes $shapes($name)
}
puts ""
puts "above $ceiling_name: $bond_shapes pad pin shapes on $bond_nets nets ($pad_pins(port) ports,\
  $pad_pins(pad) pad cells, $pad_pins(bond) bond pads)"

set failures {}
if { $wire_shapes == 0 } {
  lappend failures "no routed wires"
}
if { [llength $unknown] > 0 } {
  puts ""
  puts "shapes on an unknown layer"
  foreach item $unknown {
    puts "  net [lindex $item 0]: [lindex $item 1]"
  }
  lappend failures "[quantity [llength $unknown] shape] on an unknown layer"
}
if { [llength $unrouted] > 0 } {
  puts ""
  puts "unrouted nets"
  foreach name [lrange $unrouted 0 19] {
    puts "  net $name"
  }
  if { [llength $unrouted] > 20 } {
    puts "  and [expr { [llength $unrouted] - 20 }] more"
  }
  lappend failures [quantity [llength $unrouted] "unrouted net"]
}
if { [llength $offenses] > 0 } {
  puts ""
  puts "offending shapes"
  set offending_nets {}
  foreach item $offenses {
    puts "  net [lindex $item 0]: [lindex $item 1]"
    dict set offending_nets [lindex $item 0] 1
  }
  lappend failures "[quantity [llength $offenses] shape] on [quantity [dict size $offending_nets] net]\
    outside $floor_name to $ceiling_name"
}

puts ""
if { [llength $failures] > 0 } {
  stop [join $failures {, }]
}
puts "LAYERS PASS: every signal and clock shape on $floor_name to $ceiling_name\
  or on a pin below it, and only pad pins above"
