# Metal-only fix on the released chip's routed database
# Spare cells from the stage's list are taken off their ties onto functional
# nets, and only the changed nets are routed. Every cell, fill included, must
# keep its master and place: no repair, diode, filler or placement step runs.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_BASE).odb $::env(RESULTS_DIR)/6_0_base.odb
file copy -force $::env(ECO_BASE).sdc $::env(RESULTS_DIR)/6_0_base.sdc
load_design 6_0_base.odb 6_0_base.sdc
source $::env(MANDREL_SCRIPTS)/fastroute.tcl
set block [ord::get_db_block]

# The database escapes the brackets that the netlist's names keep.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# rewiring
global_route -start_incremental
set touched {}
set used {}
set ties {}
set created 0
set list [open $::env(SPARE_USE_LIST)]
while { [gets $list line] >= 0 } {
  switch [lindex $line 0] {
    use {
      set spare [$block findInst [lindex $line 1]]
      if { $spare == "NULL" || [[$spare getMaster] getName] != [lindex $line 4] } {
        utl::error FLW 1056 "metal fix: no spare [lindex $line 1] of [lindex $line 4]"
      }
      $spare setDoNotTouch 0
      lappend used $spare
      foreach connection [lrange $line 6 end] {
        lassign [split $connection =] pin name
        set iterm [$spare findITerm $pin]
        set old [$iterm getNet]
        if { $old != "NULL" } {
          $old setDoNotTouch 0
          lappend ties $old
          lappend touched $old
          $iterm disconnect
        }
        set net [$block findNet [db_name $name]]
        if { $net == "NULL" } {
          set net [odb::dbNet_create $block $name]
          incr created
        }
        $iterm connect $net
        lappend touched $net
      }
    }
    move {
      lassign $line - name pin net_name
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
      set net [$block findNet [db_name $net_name]]
      if { $iterm == "NULL" || $net == "NULL" } {
        utl::error FLW 1057 "metal fix: cannot move $name/$pin onto $net_name"
      }
      lappend touched [$iterm getNet] $net
      $iterm disconnect
      $iterm connect $net
    }
  }
}
close $list

# Every used input must now be driven and every used output must drive. A
# spare flop's Q_N may stay open.
foreach spare $used {
  set driving 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net == "NULL" } {
      utl::error FLW 1058 "metal fix: [$spare getName]/[[$iterm getMTerm] getName] is open"
    }
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      if { [llength [$net getITerms]] < 2 } {
        utl::error FLW 1059 "metal fix: [$spare getName]/[[$iterm getMTerm] getName] drives nothing"
      }
      incr driving
    }
  }
  if { $driving == 0 } {
    utl::error FLW 1059 "metal fix: [$spare getName] drives nothing"
  }
  $spare setDoNotTouch 1
}
foreach net [lsort -unique $ties] {
  $net setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1060 "metal fix: [llength $used] spares, $created new nets, [llength $touched] nets rewired"

# Antennas are mended by layer changes only, since a diode is a new cell, in
# up to two jumper rounds after detailed routing. On trial 40t six rounds
# left the one violation that the first had found, and a jumper pass on the
# global routes before detailed routing stopped the router with DRT-1231.
global_route -end_incremental -allow_congestion
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_fill_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] > 0 && $rounds < 2 } {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 1 -jumper_only
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_fill_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
