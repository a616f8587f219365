# clock fanout
# The tree builder's first buffer below a clock gate can drive 16 or 32
# buffers of the next level, and the kit's fanout limit of 8 binds clock
# nets too. The loads of such a net are split by place into groups of at
# most 8, and each group gets a buffer of its own at its centre. A driver
# that still has too many loads is split again in the next pass.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_cell [lindex [get_lib_cells $::env(CLOCK_SPLIT_BUFFER)] 0]
set fanout_limit 8

# halves the list of {iterm x y} across its longer side until each part
# holds at most the limit
proc split_groups { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $span_x >= $span_y ? 1 : 2 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set split 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set wide {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if { [llength $loads] > $fanout_limit } {
      lappend wide [list $net $loads]
    }
  }
  if { [llength $wide] == 0 } {
    break
  }
  estimate_parasitics -placement
  foreach entry $wide {
    lassign $entry net loads
    foreach group [split_groups $loads $fanout_limit] {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set location [list [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu }] \
        [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu }]]
      set pins [lmap load $group { get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" }]
      incr split
      insert_buffer -buffer_cell $split_cell -load_pins $pins -location $location \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
      # insert_buffer may append a number to the names, so the new net is
      # found from a load.
      [[lindex $group 0 0] getNet] setSigType CLOCK
    }
  }
}
utl::info FLW 956 "$split clock buffers added to keep clock nets at a fanout of $fanout_limit"
