# One mode's constraints, resolved as sign-off reads them on the final database

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The constraint files test these two, and sign-off reads them with both set:
# the tree is built (propagated clocks, no estimated evt_clk latency) and
# scan_en is held at 0 outside shift.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
