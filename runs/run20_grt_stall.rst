Runs 20 and 21: opens, event outputs, and a global route that did not end
=========================================================================

Three changes on top of commit ac54280, each from a figure of run 19
(``runs/run19_clean_signoff.rst``), then three runs of them that stopped in
global routing, the change of placement that followed, and its clean run
(run 21), which stopped in global routing as well.

Trial on run 19's database: the four opens
------------------------------------------

Run 19's ECO left four nets without wire. Each was made by a buffer that the
round inserted (three by the routed clock balancing, one by setup repair)
and then joined to its neighbour net when a buffer between them was
removed (the balancing's later passes, and the removal of rebuffer chains,
``FLW-0961``). The incremental global router joins the routes of two nets
when the buffer between them goes, and a net made in the same round has no
route to join; the joined net is then no longer counted as changed, so it
got no route guide and the detailed router passed over it. An OpenROAD
issue thread, *est: No parasitics update after remove_buffer*, describes
the same cleared mark on a net merged by ``remove_buffers``.

On a copy of run 19's ECO result, the four nets were given a global route of
their own (``set_nets_to_route`` and ``global_route``) and the detailed
router ran again (4 threads, 562 s): all four were routed, with no rule
violation and no antenna violation, and every other net still had its
wire (45,334 wired nets before, 45,338 after). ``flow/scripts/eco.tcl``
now does this after its antenna rounds whenever a round leaves such nets
(``FLW-0967``), before its own check for them (``FLW-0962``).

Further changes (commit 8d3bf02)
--------------------------------

* The ECO's last ``repair_design`` uses the margins of the earlier stages
  (20% on slew and capacitance): run 19's sign-off found five pins up to 10%
  over the slew limit and the ``test_mode`` pad's input 4% over.
* Event outputs. In run 19 ``evt_valid``'s register drove, besides its pad
  buffer, its own logic and the scan input of a flop 234 um away (109 fF;
  clock to output 0.80 ns against 0.39 ns for ``evt_clk``'s divider), and
  its pad stands 485 um from the register where ``evt_clk``'s stands 33 um
  from its divider. Each event register's other loads now hang behind one
  ``sg13g2_buf_4`` beside it, and ``evt_clk`` gets eight ``sg13g2_buf_2``
  ahead of its drive (about 0.8 ns at the slow corner), which the hold side
  (6.4 ns to spare in run 19) pays. Placing the registers above their pads,
  as first tried, is not possible: the core's south edge above the event
  pads is taken by line buffers 0 and 4 and the event FIFO (the trial was
  stopped in placement).

The runs
--------

Trial 20 (ac54280 with the ECO change, 7 threads) and trial 20a (the same
with the event changes, 7 threads) ran ``make finish`` from clean clones;
run 20 was ``make signoff`` of commit 8d3bf02 from a clean checkout (8
threads). All three place as commit 3d8792e does (``GPL_KEEP_OVERFLOW =
0``, 360 hold delays in place).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Trial 20a
   * - Setup after the placement repair
     - -0.361 ns
     - -0.114 ns (11 endpoints)
   * - Setup after the tree and its repair
     - -0.635 ns
     - -0.272 ns (1 endpoint); hold +0.017 ns fast
   * - Tree stage's latest branch
     - 3.267 ns
     - 3.411 ns (701 delay buffers)
   * - First global route: overflow, time
     - 0 after 25 extra iterations, 141 s
     - 36 gcells after 50 iterations, 1,277 s (trial 20: 34 gcells, 1,092 s)

The overflow lies in the passages between the column tops and the sigma
table (x about 1,150 to 1,250 um and 1,470 to 1,580 um, y about 1,350 to
1,400 um), a third of it in gcells that the macros leave without capacity.
The overflow did not fall over the 50 iterations (63, 40, 36, 40 and 45
gcells at iterations 10 to 50). The incremental route after the stage's
``repair_design`` was then still maze routing (``mazeRouteMSMD`` under
``endIncremental``, read with gdb) after 68 minutes in trial 20a and 50
minutes in trial 20, where run 19's whole stage took 13 minutes. All
three runs were stopped there; nothing of them was routed or signed off.

The change (commits 6a2b7a9, 236b5c6, 5e62ad8)
---------------------------------------------

The placer keeps its own ``repair_design`` again, as in run 19, whose
global route ended without overflow. The hold delays that it removes are
noted before global placement and put back after it in front of the SRAM
pins they drove, under their own names (``FLW-0908``), so the floorplan
check's ``hold_cells`` still counts them. Two clean runs of that stopped in
placement: ``insert_buffer`` without a buffer name crashed in its name
maker (signal 11), and then stopped on a delay whose two SRAM pins the
placer's repair had put on two nets (``ODB-1200``). Both are mended, and
each mend was tried on a placed database before the next run.

Run 21: clean ``make signoff`` of commit 5e62ad8
-----------------------------------------------

Started at 18:54 from a clean checkout on 8 threads, with the locked
limits beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21
   * - Hold delays after placement
     - 0 of 360
     - 360 of 360 put back (``FLW-0908``)
   * - Setup after the placement repair
     - -0.361 ns
     - -0.831 ns (19 endpoints); hold +0.112 ns fast
   * - Setup after the tree and its repair
     - -0.635 ns
     - -0.864 ns (19 endpoints, ``quartic[98]`` of the binomial column as in run 19); hold +0.018 ns fast
   * - First global route: overflow, time
     - 0 gcells, 141 s
     - 1 gcell (channel below line buffer 7, y = 1,174 um), 1,019 s
   * - Incremental route after the stage's ``repair_design``
     - part of a 13-minute stage
     - not ended after 20 minutes (``GRT-0273``: non-default rules taken off clock nets to ease congestion)

The one gcell of overflow kept the router iterating in each incremental
call, as the 36 did in trial 20a. Run 21 was left running past this record
and is not counted: the sign-off below it was not reached in this session.

Trial 21a: global route without the stage's repair
-------------------------------------------------

Run 21's tree database was copied and the flow went on from global route
with ``SKIP_INCREMENTAL_REPAIR = 1`` (7 threads), which leaves out the
stage's ``repair_design``, setup and hold repair and their incremental
routes. It is a trial, not a run from a clean checkout. The first route
ended as in run 21 (1 gcell of overflow on Metal3, 1,010 s), and the next
incremental route, which had no net to reroute, stopped the stage at once
with ``GRT-0116`` (global routing finished with congestion): only the first
call allows congestion. Run 21's stalled incremental route would have met
the same check at its end. So the stage goes through only where the first
route ends without overflow, as run 19's did after 25 iterations.

Trial 21b: one more tenth of Metal3
----------------------------------

Trial 21a's one gcell of overflow is on Metal3, whose global routing
capacity the flow derates by half (``fastroute.tcl``, for the detailed
router's sake) while its usage is 24.7%. Trial 21b repeats the flow from
run 21's tree with Metal3 derated by 0.45 instead (7 threads). Its first
route ended without overflow after 538 s (demand 381,737, 14.15% of the
resource; 1,010 s and 1 gcell at 0.5). The stage's ``repair_design``
(inserted 96 buffers in 82 nets, resized 28; detailed placement then moved
one cell by up to 200 um, as in run 19) was followed by the incremental
route, which took the non-default rules off six clock nets to ease
congestion (``GRT-0273``) and was still running 14 minutes into it when
this record was written. The derating of 0.45 is committed
(``fastroute.tcl``) for the first route; the stall of the incremental
route is not solved by it.

Trial 21c: both
---------------

Trial 21c combines the two (Metal3 at 0.45 and ``SKIP_INCREMENTAL_REPAIR =
1``) from run 21's tree, 7 threads, beside a CI run. Its first route ended
without overflow (680 s), the incremental route after power recovery
passed, and the stage's own antenna repair inserted 207 diodes; the
incremental route that follows their legalization then took the
non-default rules off clock nets again (``GRT-0273``) and was still
running when this record was written.

Every stall so far came in an incremental route after a legalization
(after the repair, after the diodes) on a placement that holds the 360
hold delays: trials 20 and 20a (delays kept by the placer), run 21 and
trials 21b and 21c (delays put back after it). Run 19, whose placement had
none, routed its stage in 13 minutes. The delays stand in the pair channels
beside the SRAM pins, where the capture registers, serializers and BIST
collars already are, and run 21's one gcell of overflow lay in the
channel below line buffer 7. That the delays crowd the channels is the
likeliest cause; it has not been shown (no congestion map of the
stalled routes was read, since none is written before the route ends).

Not done at that point: no run of this section had reached detailed
routing.

Causes, and trials 21d to 21f
-----------------------------

Three things in the global router, read in its source (OpenROAD
``GlobalRouter.cpp``, ``updateDirtyRoutes``) and seen in the runs' logs,
together make the stall.

1. The tree builder gives the upper half of each tree's levels a
   double-spacing rule by default: 232 clock nets on run 21's tree
   (``CTS_NDR_0`` to ``CTS_NDR_68``). Where a route meets congestion the
   router drops that rule from one net (``GRT-0273``) and maze-routes
   again, so each such net costs one more routing pass: the first routes
   of run 21 and trial 21c each dropped one (1,019 s and 680 s), and
   their incremental routes dropped eight and five before they were
   stopped.
2. The stock stage ends every incremental route without
   ``-allow_congestion``. Where overflow is left after the first pass, the
   router then adds the nets through the congested gcells and routes
   again, up to 31 times, and stops with ``GRT-0232`` if overflow is still
   left; with no net to route it stops on ``GRT-0116`` (trial 21a).
3. The incremental route inside ``repair_antennas``, after the diodes'
   legalization, stays in maze routing for as long as the stage's session
   holds a congested route (trial 21c: over 25 minutes). The cause of
   this third one has not been found.

Trial 21d took run 21's tree database, took the rule off all 232 clock
nets before global routing (a trial-only script line) and ended the
incremental routes with ``-allow_congestion`` (commit c11d8ac, 7 threads).
The first route ended without overflow in 333 s (538 s with the rules in
trial 21b); the incremental route after the stage's ``repair_design``
(99 buffers) ended in 176 s with a few gcells still over (``GRT-0115``,
eight gcells of one track each in the pair channel between line buffers 6
and 7 at x = 1,775 um, y = 1,080 to 1,150 um, and two beside the sigma
table); setup and hold repair took 1,003 s and its incremental route 28 s.
The antenna repair then placed 218 diodes, and its incremental route was
still maze routing 15 minutes later, when the trial was stopped.

Trial 21e repeated 21d with ten congestion iterations per incremental
route instead of 50 and saved the database before the antenna repair. The
incremental route after ``repair_design`` took 178 s against 176 s, so
the iteration count is not what costs the time, and the antenna repair
stalled again. On the saved database, the same ``repair_antennas`` in a
new session placed the same 218 diodes, ran its later rounds (20 jumpers,
1 diode) and ended without a violation in 45 s; with ``-jumper_only`` it
left 114 violations.

Run 22, the clean ``make signoff`` of commit c11d8ac (tree built with
``-apply_ndr none``, commit 2d0e8e8), confirmed it at full size: first
route 422 s, incremental routes 158 s and 35 s, setup and hold repair
1,433 s (setup -1.370 ns on ``u_cfar.candidate_pass[0]`` after it, hold
-0.041 ns within the 0.05 ns margin), 138 diodes, and then the
stalled antenna route, stopped after 30 minutes.

The fixes, in the flow from commit a78cbc3 on:

* the tree is built with ``-apply_ndr none`` (``flow/config.mk``,
  ``CTS_ARGS``); clock nets take the default width and spacing;
* every incremental route of the global-route stage allows congestion
  (``flow/scripts/grt_prepare.tcl`` wraps ``global_route``), as do the
  ECO's (``flow/scripts/eco.tcl``); what overflow remains goes to the
  detailed router;
* the antenna repair after global routing runs in a session of its own
  (``flow/scripts/grt_antennas.tcl``, called by ``make grt`` after the
  stock stage). On trial 21e's saved database that script placed 219
  diodes, left no violation and ended in 36 s (trial 21f, which goes on
  to detailed routing from there).

A synthesis trial was also made: ABC's speed script in place of the area
script (``ABC_AREA = 0``), for the binomial column's adder (about 30 cells
deep, setup -0.81 ns at the tree on run 22). It mapped 2.9% more area
(3,042,507 um2 against 2,957,079 um2 with macros), and global placement
then aborted in the placer's timing-driven repair (an assertion in the
timing engine's required-time pass, signal 6). It was not pursued.
