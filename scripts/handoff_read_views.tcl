# Chip abstract and timing models, read back under a board-level wrapper

set failed 0
proc result { ok item text } {
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

# ports of the final netlist
# The wrapper is written from the netlist's own port list, so that a pin that
# the views lack cannot drop out of the wrapper as well.
set declarations {}
set netlist [open $::env(HANDOFF_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
    break
  }
}
close $netlist
if { [llength $declarations] == 0 } {
  utl::error FLW 971 "no ports found in $::env(HANDOFF_NETLIST)"
}
set bits {}
foreach declaration $declarations {
  lassign $declaration direction range name
  if { [regexp {\[(\d+):(\d+)\]} $range -> high low] } {
    for { set index $low } { $index <= $high } { incr index } {
      dict set bits "$name\[$index\]" $direction
    }
  } else {
    dict set bits $name $direction
  }
}

# wrapper
set wrapper [open $::env(HANDOFF_WRAPPER) w]
puts $wrapper "module mandrel_board ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $wrapper "  $direction [expr { $range == {} ? {} : "$range " }]$name;"
}
puts $wrapper "  mandrel_chip u_chip ([join [lmap declaration $declarations { format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# views
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_LIB_DIR)/mandrel_chip_$corner.lib
}
read_verilog $::env(HANDOFF_WRAPPER)
link_design mandrel_board

# abstract outline and pins
# Every signal pin must be a bond pad on the top routing layer, and every
# supply must have at least one.
set master [[ord::get_db] findMaster mandrel_chip]
if { $master == "NULL" } {
  utl::error FLW 972 "$::env(HANDOFF_LEF) holds no macro mandrel_chip"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set top_layer {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    set top_layer [$layer getName]
  }
}
result [expr { $width > 0 && $height > 0 && [$master getType] == "BLOCK" }] lef_outline \
  "[$master getType] $width x $height um"

set missing {}
set off_layer {}
set extra {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName]
    }
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    if { [llength $shapes] > 0 } {
      dict set supplies $name [llength [$mterm getMPins]]
    }
  } elseif { ![dict exists $bits $name] } {
    lappend extra $name
  } elseif { [llength $shapes] == 0 } {
    lappend missing $name
  } elseif { [lsort -unique $shapes] != $top_layer } {
    lappend off_layer "$name ([lsort -unique $shapes])"
  }
}
dict for {name direction} $bits {
  if { [$master findMTerm $name] == "NULL" } {
    lappend missing $name
  }
}
set problems {}
foreach {label names} [list "missing or without a shape" [lsort $missing] "not in the netlist" $extra "off $top_layer" $off_layer] {
  if { [llength $names] > 0 } {
    lappend problems "$label: $names"
  }
}
result [expr { [llength $problems] == 0 }] lef_pins \
  "[dict size $bits] signal ports of the netlist, [join [linsert $problems 0 "pins on $top_layer"] {; }]"
set absent [lmap supply $::env(HANDOFF_SUPPLIES) { expr { [dict exists $supplies $supply] ? [continue] : $supply } }]
result [expr { [llength $absent] == 0 }] lef_supplies \
  "pads per supply: [join [lmap {supply pads} $supplies { string cat "$supply $pads" }] {, }][expr { [llength $absent] ? "; missing: $absent" : {} }]"

# timing models
# Ports held by case analysis in the func mode get no arcs. Every other input
# needs a setup check or a clock tree path, and every output a clock to output
# arc.
foreach corner $corners {
  set cell [get_lib_cells -quiet mandrel_chip_$corner/mandrel_chip]
  if { $cell == {} } {
    result 0 lib_$corner "no cell mandrel_chip in library mandrel_chip_$corner"
    continue
  }
  set wrong {}
  dict for {name direction} $bits {
    set port [get_lib_pins -quiet mandrel_chip_$corner/mandrel_chip/$name]
    if { $port == {} || [get_property $port direction] != $direction } {
      lappend wrong $name
    }
  }
  set roles [dict create]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [get_name [$arc_set to]] [$arc_set role]
    incr arcs
  }
  set without {}
  dict for {name direction} $bits {
    set have [expr { [dict exists $roles $name] ? [dict get $roles $name] : {} }]
    if { $name in $::env(HANDOFF_STATIC_PORTS) } {
      continue
    } elseif { $direction == "output" && "Reg Clk to Q" ni $have } {
      lappend without $name
    } elseif { $direction == "input" && "setup" ni $have && "max clock tree path" ni $have } {
      lappend without $name
    }
  }
  set problems {}
  foreach {label names} [list "missing or of another direction" $wrong "without arcs" $without] {
    if { [llength $names] > 0 } {
      lappend problems "$label: $names"
    }
  }
  result [expr { [llength $problems] == 0 && $arcs > 0 }] lib_$corner \
    "$arcs arc sets, [join [linsert $problems 0 "[dict size $bits] ports"] {; }]"
}

# clock to output at the board load
# The wrapper's clocks are propagated, so every delay runs from the clock pad.
# Their periods do not enter the arrivals.
foreach clock {core_clk pix_clk ring_clk} {
  create_clock -name $clock -period 10 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_BOARD_LOAD) [all_outputs]
set delays [dict create]
foreach corner $corners {
  foreach port $::env(HANDOFF_REPORT_PORTS) {
    set path_ends [find_timing_paths -unconstrained -to [get_ports $port] -scenes $corner -path_delay max]
    if { [llength $path_ends] == 0 } {
      result 0 delay_$port "no path to $port at $corner"
      continue
    }
    set point [lindex [get_property [lindex $path_ends 0] points] end]
    dict set delays $port $corner [get_property $point arrival]
  }
}
dict for {port by_corner} $delays {
  set values [lmap corner $corners { expr { [dict exists $by_corner $corner] ? [dict get $by_corner $corner] : "none" } }]
  set ordered [expr { [llength $values] == [llength $corners] && "none" ni $values }]
  for { set index 1 } { $ordered && $index < [llength $values] } { incr index } {
    if { [lindex $values $index] >= [lindex $values [expr { $index - 1 }]] } {
      set ordered 0
    }
  }
  set text [lmap corner $corners value $values { expr { [string is double $value] ? [format "%s %.2f ns" $corner $value] : "$corner none" } }]
  result $ordered delay_$port "[join $text {, }] at $::env(HANDOFF_BOARD_LOAD) pF"
}

if { $failed > 0 } {
  puts "handoff_read_views: $failed failed"
  exit 1
}
