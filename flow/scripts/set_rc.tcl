# wire parasitics for the flow's estimates
# The platform's figures come from small designs. On this chip the long nets
# come out of extraction well above them: run 17b's final database, read
# with sign-off's slow-corner SPEF, had 1.22 times the placement estimate's
# wire capacitance on nets estimated at 50 to 150 fF and 1.36 times above
# 150 fF, and 1.43 to 1.45 times the global-route estimate on nets over
# 50 fF (Metal5's platform figure is half of the other layers'). Short nets
# came out at 1.03 and 0.85 times. The repairs before routing sized drivers
# on those estimates, and left sg13g2_buf_1 and sg13g2_buf_2 on 0.2 to
# 0.34 pF nets that sign-off found up to 0.9 ns short.
# The estimates are scaled so that the long nets, which set the repairs,
# read about as extraction gives them; short nets then read somewhat high.
# Clock wires keep the platform's figures, on which the tree is balanced.
source $::env(PLATFORM_DIR)/setRC.tcl

set mandrel_place_scale 1.25
set mandrel_route_scale 1.4

# The platform's own lines are read back and set again scaled, so that no
# figure of it is copied here. A line that does not parse stops the stage.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] "\n"] {
  if { [regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> r c] } {
    set_wire_rc -signal -resistance [expr { $r * $mandrel_place_scale }] \
      -capacitance [expr { $c * $mandrel_place_scale }]
    incr scaled
  } elseif { [regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c] } {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $mandrel_route_scale }]
    incr scaled
  }
}
close $rc_file
if { $scaled != 5 } {
  utl::error FLW 975 "setRC.tcl gave $scaled of the 5 lines to scale"
}
utl::info FLW 976 "signal wires x$mandrel_place_scale (placement), Metal2-Metal5 capacitance x$mandrel_route_scale (global route)"
