# Parasitics of the final database for hand-off

# One SPEF serves every timing corner only while the platform's rules hold a
# single process corner (one density model). Rules with more would need one
# SPEF each, so they stop the script.
set rules [open $::env(HANDOFF_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules]]
close $rules
if { $models != 1 } {
  utl::error FLW 955 "$::env(HANDOFF_RULES) holds $models process corners, not one"
}

read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_DIR)/mandrel_chip.spef
