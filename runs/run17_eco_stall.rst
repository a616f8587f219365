Run 17: the fixes for run 16, stopped in the ECO's global route
================================================================

``make signoff`` started as one command from a clean checkout of commit
ecab210, which carries the fixes for run 16's misses: the routed clock
balancing reads the extraction alone, the ECO extracts as sign-off does
(the kit's via resistances, capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one), its repairs hold every net to 0.6 ns of slew,
and antenna repair tries layer changes first. Synthesis, placement, the
tree, global and detailed routing ran as in run 16 (the same commit's RTL
and the same settings up to the route stage).

What the ECO showed before it stopped
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup WNS before the ECO, slow corner
     - -2.095 ns (flow's extraction)
     - -3.091 ns, 284 endpoints (extracted as sign-off does)
   * - Delay buffers removed again by the routed balancing
     - 58 removals
     - 1 removal
   * - Nets repaired for slew by ``repair_design``
     - 77
     - 871 (840 buffers, 513 cells resized)
   * - Setup WNS at the end of the ECO's repair (flow)
     - -0.184 ns
     - +0.037 ns
   * - Cells added and nets to route again
     - 302 and 603
     - 1,155 and 3,038

With the parasitics that sign-off reads, the repair reached positive slack
for the first time. The extraction alone made the figure before the ECO
1 ns worse than the flow's own had read it, which is the gap that run 16
showed between -0.527 ns in the flow and -1.233 ns at sign-off.

The ECO then stopped in ``global_route -end_incremental``: after the 3,038
changed nets were handed to the incremental router it ran on one thread,
printing only ``GRT-0273`` (non-default rules dropped to relieve
congestion), for over 15 minutes without ending. A trial of the same ECO on
run 16b's routed database (1,065 cells added, 2,743 nets) had stayed in the
same place for two hours before it was stopped. The 840 buffers of the slew
repair crowd the channels that the incremental router then cannot clear.
The run was stopped at that point, so it has no sign-off.

What followed
-------------

The slew bound of the ECO's repairs is taken out again (commit of this
record), so that the flow does not stall, and the other fixes stay. The
chip stays at run 16's figures. A slew bound needs room for its buffers:
applied earlier in the flow (after the tree, where legalisation places
them before any routing) rather than on the routed chip.
