# before global placement
# Timing-driven placement starts with remove_buffers and no argument, which
# strips every buffer, the planned hold delays of the SRAM wrappers too
# (keep_cells.tcl). Held with dont_touch, they stop the placer's own
# repair_design (RSZ-3006). For this step, remove_buffers without arguments
# takes every buffer except those delays, and global_place_post.tcl gives
# the command back.
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_dlygate4sd3_1"
       && [string match {*u_cell} [$inst getName]] } {
    incr hold_cells
  }
}
if { $hold_cells == 0 } {
  utl::error FLW 905 "no hold_delay cells found before global placement"
}

# The placer's own repair_design, kept once overflow falls below 1, removes
# buffers of its own accord, and in run 19 it took every hold delay with it.
# Each delay's name and the SRAM pins that it drives are noted here, and
# global_place_post.tcl puts back any delay that is gone.
set ::mandrel_hold_delays [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_dlygate4sd3_1"
       && [string match {*u_cell} [$inst getName]] } {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set ::mandrel_hold_delays [$inst getName] $loads
  }
}
rename ::remove_buffers ::mandrel_remove_buffers
proc ::remove_buffers { args } {
  if { [llength $args] > 0 } {
    return [::mandrel_remove_buffers {*}$args]
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match {*u_cell} [$inst getName]] && $master == "sg13g2_dlygate4sd3_1" } {
      continue
    }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend names [$inst getName]
    }
  }
  utl::info FLW 906 "remove_buffers: [llength $names] buffers removed, hold delays kept"
  # An empty list would strip every buffer.
  if { [llength $names] > 0 } {
    ::mandrel_remove_buffers {*}$names
  }
}
