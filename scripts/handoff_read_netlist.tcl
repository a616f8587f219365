# Hand-off netlist read back with the kit views, the SPEF and one mode's SDC

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# The kit's antenna diode has supply pins in its LEF but none in its Liberty,
# so the timer warns on each of its supply connections. They are counted
# below from the netlist itself instead.
if { [info exists ::env(HANDOFF_SUPPLIES)] } {
  suppress_message STA 201
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mandrel_chip

set failed 0
proc result { ok item text } {
  if { $ok } {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

# cells
set cells [get_cells *]
set unbound [lmap cell $cells { expr { [get_lib_cells -quiet -of_objects $cell] == {} ? [get_full_name $cell] : [continue] } }]
result [expr { [llength $cells] > 0 && [llength $unbound] == 0 }] cells \
  "[llength $cells] instances, [string trim "[llength $unbound] without a Liberty cell [lrange $unbound 0 3]"]"
if { [info exists ::env(HANDOFF_INSTANCES)] } {
  result [expr { [llength $cells] == $::env(HANDOFF_INSTANCES) }] same_cells \
    "[llength $cells] instances against $::env(HANDOFF_INSTANCES) in the netlist without supplies"
}

# supply connections
# Every instance must tie at least one pin to a supply port.
if { [info exists ::env(HANDOFF_SUPPLIES)] } {
  set supplies $::env(HANDOFF_SUPPLIES)
  set missing [lmap supply $supplies { expr { [get_ports -quiet $supply] == {} ? $supply : [continue] } }]
  result [expr { [llength $missing] == 0 }] supply_ports "ports $supplies, [string trim "[llength $missing] missing $missing"]"

  set instances 0
  set unpowered {}
  set instance {}
  set netlist [open $::env(HANDOFF_NETLIST)]
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^ \S+ (\\\S+ |\S+) \(} $line -> name] } {
      set instance [string trim $name]
      set powered 0
      incr instances
    }
    if { $instance == {} } {
      continue
    }
    foreach {connection net} [regexp -all -inline {\.(?:\\\S+ |\w+)\(([^()]*)\)} $line] {
      if { $net in $supplies } {
        set powered 1
      }
    }
    if { [string match {*);} $line] } {
      if { !$powered } {
        lappend unpowered $instance
      }
      set instance {}
    }
  }
  close $netlist
  result [expr { $instances == [llength $cells] && [llength $unpowered] == 0 }] supply_pins \
    "$instances instances in the text, [string trim "[llength $unpowered] without a supply connection [lrange $unpowered 0 3]"]"
}

# parasitics
# A driver may stay unannotated for three reasons only: it drives no net (the
# dummy loads of the clock tree), its net joins a port straight to one pad
# pin, where the bond pad covers the pad's pin and there is no wire to
# extract, or its net holds the driver alone (a spare tie cell whose loads a
# metal-only fix moved onto functional nets), which has no wire either.
if { [info exists ::env(HANDOFF_SPEF)] } {
  read_spef $::env(HANDOFF_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    puts $report
    utl::error FLW 961 "report_parasitic_annotation gave no counts"
  }
  set listed [lmap line [split $report "\n"] { expr { [string match " *" $line] ? [string trim $line] : [continue] } }]
  set unconnected 0
  set bond 0
  set loadless 0
  set others {}
  foreach name $listed {
    if { [get_ports -quiet $name] != {} } {
      set net [get_nets -quiet $name]
    } elseif { [get_pins -quiet $name] != {} } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend others $name
      continue
    }
    if { $net in {{} NULL} } {
      incr unconnected
    } elseif { [llength [get_ports -quiet -of_objects $net]] == 1 && [llength [get_pins -quiet -of_objects $net]] == 1 } {
      incr bond
    } elseif { [llength [get_ports -quiet -of_objects $net]] == 0 && [llength [get_pins -quiet -of_objects $net]] == 1 } {
      incr loadless
    } else {
      lappend others $name
    }
  }
  set nets [llength [get_nets *]]
  result [expr { $nets > 0 && [llength $listed] == $unannotated && $partial == 0 && [llength $others] == 0 }] parasitics \
    "$nets nets, $unannotated drivers unannotated ($bond bond connections, $unconnected dummy loads,\
     $loadless nets of their driver alone, [string trim "[llength $others] others [lrange $others 0 4]"]), $partial partially annotated"
}

# constraints
if { [info exists ::env(HANDOFF_SDC)] } {
  read_sdc $::env(HANDOFF_SDC)
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  result [expr { [llength $clocks] > 0 }] constraints "clocks $clocks"
  if { [info exists ::env(HANDOFF_SPEF)] } {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
}

if { $failed > 0 } {
  puts "handoff_read_netlist: $failed failed"
  exit 1
}
