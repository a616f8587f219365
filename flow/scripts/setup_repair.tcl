# setup repair without rebuffer chains
# repair_timing can leave chains of dozens of rebuffer cells on a side path,
# each driving only the next one, and the path then fails on the chain itself
# (run 12 after the tree, runs 16a's global route and ECO: 138 and 245 cells
# in chains, the worst path through 30 of them). The chains go, and the paths
# are repaired once more without new buffers. remove_buffers with no name
# would strip every buffer of the design, so it runs only on a list.
proc repair_setup { args } {
  repair_timing -setup {*}$args -skip_buffer_removal -verbose
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] } {
      lappend chain [$inst getName]
    }
  }
  utl::info FLW 961 "[llength $chain] rebuffer cells in chains removed"
  if { [llength $chain] > 0 } {
    remove_buffers {*}$chain
    repair_timing -setup {*}$args -skip_buffer_removal -skip_buffering -verbose
  }
}
