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

Run 17b: the ECO of commit 792f8c9 on run 17's routed chip
----------------------------------------------------------

Run 17's build through detailed routing (commit ecab210, the same sources
and settings up to that stage) was copied, and the ECO stage of commit
792f8c9, without the slew bound, ran on it and then the final report, the
GDS merge, seal ring and fill, on 8 threads. ``signoff run`` then ran
slack, electrical, routing, parasitics and clocks, and after them drc, lvs
and antenna, in that copy, which has no copy of the locked limits beside
it. This is not a run from a clean checkout, and lock, the bench, mutants,
equivalence, gatesim, power and IR drop were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (clean run)
     - Run 17b
   * - Setup, slow corner (sign-off)
     - -1.233 ns, 17 endpoints
     - -0.918 ns, 10 endpoints
   * - Hold and removal (sign-off)
     - met everywhere (+0.061 ns)
     - ``shift``: removal -0.046 ns (1 endpoint, ``rst_n`` to ``u_ring_port.command[31]``), hold -0.027 ns at the fast corner (2 endpoints, the ring bridge's done synchroniser)
   * - Routing, parasitics (sign-off)
     - two clock nets open
     - pass
   * - Clocks (sign-off)
     - pass, 27 items
     - pass, 27 items
   * - Slew, capacitance, fanout misses, slow
     - 73, 57, 12
     - 101, 51, 12
   * - Antenna (sign-off)
     - pass
     - 2 nets over (ratios 282 and 452 against 200)
   * - Insertion, skew, SRAM lead, slow (``make clocks``)
     - 2.794, 0.690, 0.233 ns
     - 3.054, 0.651, 0.248 ns
   * - Hold buffers and delay cells
     - 2.82%
     - 2.44%
   * - Flow's setup at the end of the repair, and after routing
     - -0.184 and -0.527 ns (flow's extraction)
     - -0.140 and -0.999 ns (extracted as sign-off does)

The flow's figure after routing now comes within 0.08 ns of sign-off's
(-0.999 against -0.918 ns), where run 16's was 0.7 ns apart, so the ECO
judges the chip as sign-off will. The same worst path remains, from
``pipe_req`` to the line writer's write enables over long broadcast nets
on small drivers, and routing took 0.86 ns back from what the repair had
reached, because the repair's new nets are estimated from placement and
their routes detour. The ``shift`` misses are new: the fast corner's
capacitance, now 0.88 of nominal in the ECO, shortens hold paths that the
repair had fixed with 0.05 ns of margin. The antenna misses sit on the
inputs of the SRAM collars' BIST control delay cells, on nets that the
ECO's repairs made, where the first round of jumpers left ratios that the
later diode rounds did not reach.

LVS passes all 27 items on run 17b's GDS. The kit's DRC deck, with seal ring and fill, finds no violation.

Own checks on run 17b's database: ``make clocks`` fails on the skew (0.651
ns), the floorplan check on the final database fails on the same capture
register as run 16 (fixed in placement by commit 2fa6b63, after run 17's
placement), and the layer, fill, TopMetal2, pad list and scan shift checks
pass.

.. image:: images/route_17b.png
   :width: 400
