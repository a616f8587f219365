# Copy of a final database with one fault on a spare flop
source [file join [file dirname [file normalize [info script]]] .. .. scripts spare_cells.tcl]
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# first spare flop that is tied off entirely
set victim NULL
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && [spare_flop $inst]
       && [llength [spare_flop_faults $inst]] == 0 } {
    set victim $inst
    break
  }
}
if { $victim == "NULL" } {
  puts "SPARE FAULT FAIL: no spare flop to plant a fault on in $::env(SPARE_DB)"
  exit 1
}

# The spares are dont_touch, which odb enforces on every connection change,
# so the copy clears it on the cells and nets that a fault touches.
proc release { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
release $victim

switch $::env(SPARE_FAULT) {
  open_clock {
    [$victim findITerm CLK] disconnect
    puts "planted open_clock at [$victim getName]: CLK left open"
  }
  driven_output {
    # A spare gate on one of the flop's tie nets is in its cluster. Failing
    # that, the nearest spare gate is.
    set gates [lmap inst [spare_cells $block] {
      expr { [is_tie $inst] || [$inst findITerm CLK] != "NULL" ? [continue] : $inst }
    }]
    set gate NULL
    foreach iterm [$victim getITerms] {
      if { [$iterm isInputSignal] } {
        foreach other [[$iterm getNet] getITerms] {
          if { $gate == "NULL" && [lsearch -exact $gates [$other getInst]] >= 0 } {
            set gate [$other getInst]
          }
        }
      }
    }
    if { $gate == "NULL" } {
      lassign [$victim getLocation] x y
      set nearest {}
      foreach inst $gates {
        lassign [$inst getLocation] gate_x gate_y
        lappend nearest [list [expr { abs($gate_x - $x) + abs($gate_y - $y) }] $inst]
      }
      set gate [lindex [lsort -integer -index 0 $nearest] 0 1]
    }
    if { $gate == "" || $gate == "NULL" } {
      puts "SPARE FAULT FAIL: no spare gate beside [$victim getName]"
      exit 1
    }
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
        break
      }
    }
    release $gate
    set net [odb::dbNet_create $block spare_fault_net]
    [$victim findITerm Q] connect $net
    $input disconnect
    $input connect $net
    puts "planted driven_output at [$victim getName]: Q drives [$gate getName]/[[$input getMTerm] getName]\
      on net spare_fault_net"
  }
  default {
    puts "SPARE FAULT FAIL: unknown fault $::env(SPARE_FAULT)"
    exit 1
  }
}
write_db $::env(SPARE_FAULT_DB)
