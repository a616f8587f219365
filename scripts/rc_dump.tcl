# Wire capacitance of every net of a database, as the flow estimates it and
# as a SPEF gives it, for the calibration in set_rc.tcl (rc_fit.py).
#   RC_DB     database (.odb)
#   RC_SDC    constraints
#   RC_SPEF   extraction at the slow corner
#   RC_GUIDES route guides of the database, for the global-route estimate
#             (optional)
#   RC_OUT    folder for est_place.txt, est_grt.txt and spef.txt
#   RC_FILE   wire figures for the estimates (optional): the platform's
#             setRC.tcl by default, or the flow's set_rc.tcl to judge it
# Each line: net name, total and wire capacitance in farad.
foreach name {RC_DB RC_SDC RC_SPEF RC_OUT} {
  if { ![info exists ::env($name)] } {
    puts stderr "rc_dump.tcl: $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
if { [info exists ::env(RC_FILE)] && $::env(RC_FILE) != "" } {
  source $::env(RC_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set scene [sta::cmd_scene]

proc dump { file } {
  global scene
  set out [open $file w]
  set count 0
  foreach net [get_nets *] {
    puts $out "[get_full_name $net] [$net capacitance $scene max] [$net wire_capacitance $scene max]"
    incr count
  }
  close $out
  if { $count == 0 } {
    puts stderr "rc_dump.tcl: no nets in $file"
    exit 1
  }
}

estimate_parasitics -placement
dump $::env(RC_OUT)/est_place.txt
if { [info exists ::env(RC_GUIDES)] && $::env(RC_GUIDES) != "" } {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source [file dirname [info script]]/../flow/scripts/fastroute.tcl
  read_guides $::env(RC_GUIDES)
  estimate_parasitics -global_routing
  dump $::env(RC_OUT)/est_grt.txt
}
read_spef $::env(RC_SPEF)
dump $::env(RC_OUT)/spef.txt
