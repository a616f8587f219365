# Event outputs against the forwarded evt_clk, one corner a session, as
# sign-off times them. With both corners in one session the generated
# clock's latency mixes them.
set corner $::env(EVENT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $views cells pads srams
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(EVENT_DB)
set ::clock_tree_built 1
read_sdc $::env(EVENT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(EVENT_SPEF)] && [file exists $::env(EVENT_SPEF)] } {
  read_spef $::env(EVENT_SPEF)
} else {
  estimate_parasitics -placement
}

set ports [get_ports {evt_data[*] evt_valid}]
report_checks -path_delay max -to $ports -format end -group_path_count 20 -endpoint_path_count 1
report_checks -path_delay min -to $ports -format end -group_path_count 20 -endpoint_path_count 1
report_checks -path_delay max -to $ports -format full_clock_expanded -digits 3
report_checks -path_delay min -to $ports -format full_clock_expanded -digits 3
