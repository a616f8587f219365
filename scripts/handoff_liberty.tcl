# Timing model of the chip at one corner

# Only this corner's views are loaded. With several corners loaded in one run,
# the fast model takes the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name mandrel_chip_$corner -cell_name mandrel_chip $::env(HANDOFF_OUT)
