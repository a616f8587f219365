# Spare cells on the released chip's routed database
# The clusters stand in the sites that spare_sites.py chose. Their inputs are
# tied in the cluster and their outputs stay open, so no net of the released
# chip changes, and only the tie nets are routed.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(ECO_BASE).odb $::env(RESULTS_DIR)/6_0_base.odb
file copy -force $::env(ECO_BASE).sdc $::env(RESULTS_DIR)/6_0_base.sdc
load_design 6_0_base.odb 6_0_base.sdc
source $::env(MANDREL_SCRIPTS)/fastroute.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set released 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    incr released
  }
}

remove_fillers
global_route -start_incremental

# cells and tie nets from the site list
set sites [open $::env(SPARE_SITES_LIST)]
set spares {}
set ties {}
while { [gets $sites line] >= 0 } {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master_name x y orient
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 1050 "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend spares $inst
    }
    net {
      lassign $line - name driver pin
      set net [odb::dbNet_create $block $name]
      [[$block findInst $driver] findITerm $pin] connect $net
      lappend ties $net
    }
    load {
      lassign $line - name load pin
      [[$block findInst $load] findITerm $pin] connect [$block findNet $name]
    }
  }
}
close $sites

# Every input must be tied, and no load may exceed the kit's fanout of 8.
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      utl::error FLW 1051 "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL"
         && [[$iterm getMTerm] getName] ni {L_LO L_HI} } {
      utl::error FLW 1052 "spares: [$inst getName]/[[$iterm getMTerm] getName] drives a net"
    }
  }
}
foreach net $ties {
  if { [llength [$net getITerms]] > 9 } {
    utl::error FLW 1053 "spares: [$net getName] has [expr { [llength [$net getITerms]] - 1 }] loads"
  }
}
global_connect
check_placement -verbose

# No later stage may size, remove or buffer a spare.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
}
utl::info FLW 1054 "spares: [llength $spares] cells and [llength $ties] tie nets beside $released released cells"

global_route -end_incremental -allow_congestion
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_fill_drc.rpt -verbose 1]
detailed_route {*}$route_args
source $::env(MANDREL_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_1_fill_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
