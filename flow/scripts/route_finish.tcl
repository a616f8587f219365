source $::env(MANDREL_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $::all_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
