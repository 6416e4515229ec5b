.. ------------------------------------------------------------------
.. 34_clean_signoff.rst    make signoff of the mended RTL on an empty build/
.. ------------------------------------------------------------------

=================================================
Run 34: ``make signoff`` of the mended RTL, clean
=================================================

Run 34 is one ``make signoff`` on a fresh clone of commit 9a35ff0, with
``build/`` a link to an empty folder. The commit holds the RTL of the
four mends (block specification, sections 5.5, 6.4, 6.8 and 6.10) in its
final form, with the flow and settings of run 32. The stages ran at 8
threads and the detailed routes at 14.

At 21:42, during the timing ECO, the checkout was moved forward to commit
ae41cac and at 21:47 to 7f4879b. Those commits change only the bench
(the locked main bench restored and the directed bench added), the
documents, the write-queue patch's interface hunk, the Makefile's test
target and the sign-off configurations' extra bench. No input of the
frozen stages changed, and the frozen sign-off run and the write-queue
ECO read 7f4879b.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  20:08:21
Synthesis (``1_synth.v``)              20:09:46    1 min 25 s
Floorplan                              20:11:27    1 min 41 s
Placement and scan stitching           20:14:29    3 min 2 s
Clock trees, new stitch, hold repair   20:19:42    5 min 13 s
Global route and repair                20:26:32    6 min 50 s
Detailed route and final stage         21:08:46    42 min 14 s
Timing ECO with its route and GDS      22:07:14    58 min 28 s
Project checks, ``signoff run``        22:29:51    22 min 37 s
=====================================  ==========  ===========

The frozen part took 2 h 21 min 30 s (run 32: 1 h 52 min 21 s). The
detailed routes ran while benches were built and run beside them.

The mended RTL synthesized to 67,312 cells (run 32: 67,092) with 15,463
registers. The restitch made eight chains of 15,459 flops, with 14,188 of
15,451 hops within one clock leaf and 39,210 um of stitch. Global routing
had no overflow. The detailed route went 30918, 4460, 3178, 116, 5 and 0
violations and the timing ECO's route 31338, 4180, 2881, 76, 4, 4 and 0.

The following table gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Global route, after repair       -10.4 (-47.5)     +13.9 / +2.9
Final stage                      -8.4 (-13.2)      +0.5 / +2.7
Timing ECO, after its route      +2.9 (0)          +24.6 / +11.3
===============================  ================  ===============

The timing ECO added 1,756 cells, 1,288 of them hold buffers, and its
swap session took 15 clock leaf buffers to SLVT, which brought ``clk``
skew at SS from 72.5 to 67.0 ps.

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with run 32, the frozen database of
release 1.1.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 32                    Run 34
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  2,071                     2,035
Scan hops within one clock leaf        14,163 of 15,427          14,188 of 15,451
Synthesized cells                      67,092                    67,312
Placed cells                           75,518                    75,598
Cell area                              11,740.5 um2              11,741.7 um2
Utilization (sign-off figure)          60.14%                    60.15%
Stitch length, flop to flop            40,725 um                 39,210 um
Wire length                            685,876 um                679,505 um
Power, workload at TT                  169.1 mW                  169.2 mW
Of it in the macros                    146.9 mW                  146.9 mW
Setup func SS / TT / FF (ps)           +14.4 / +143.3 / +197.2   +2.9 / +150.4 / +205.8
Setup shift SS / TT / FF (ps)          +796.4 / +880.3 / +924.0  +596.7 / +731.1 / +806.0
Hold SS / TT / FF (ps)                 +13.4 / +15.5 / +10.4     +24.6 / +21.0 / +11.3
Slew at SS, worst                      292.1 ps                  282.1 ps
Capacitance, worst (FF)                21.02 fF                  19.62 fF
IR drop VDD / VSS                      1.031 / 1.373%            1.110 / 1.374%
clk skew SS / FF (check-clock-trees)   54.7 / 50.6 ps            67.0 / 52.2 ps
clk insertion SS (ps)                  312.6 to 367.3            284.9 to 351.9
clk insertion FF (ps)                  184.2 to 234.8            170.3 to 222.5
apb_pclk skew SS / FF                  5.3 / 5.4 ps              12.8 / 14.0 ps
Port skew clk, worst corner            21.1 ps                   24.0 ps
Hold buffers at the clock trees        469, 37 on macro inputs   685, 185 on macro inputs
Verdict                                PASS                      PASS
=====================================  ========================  ========================

The project's checks in the same target: ``check-targets`` (12 of 12),
``scan-shift`` (15,459 flops in 8 chains, 0 mismatches) and
``four-state`` pass. ``check-clock-trees`` fails one of its 12 items::

    clock trees: clk at SS: 15310 sinks, skew 67.0 ps, insertion 284.9 to 351.9 ps
    FAIL clock trees: clk skew 67.0 ps at SS, over 60 ps

The early end is one gated branch of the line path. The 64 flops of
``u_line_path.u_lane3.g_slot[9]`` arrive from 284.9 ps, and 722 sinks
arrive before 296 ps, against 350.9 to 351.9 ps for the latest,
``u_line_path.u_lane2.g_slot[0]``. The tree builder balances the slots'
gated branches against the free ones only coarsely, and the timing ECO's
leaf balance and swaps act on late leaves and buffers, not on an early
gated branch. Sign-off's own clock checks pass (skew figure 63.2 ps).
Run 32's placement put the same branches within 54.7 ps. The plan's
target of 60 ps is therefore open for this database, and a change of
the flow to balance gated branches was not tried.

3. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO on the database of section
2, and it stopped at 22:39:52 in the stage's repair on the global route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker.spare_order\[2\]$_DFFE_PP_/QN' and net '_003331_' at grid (153615, 110295): found route to 1 pins, expected 3

The netlist patch had added 567 cells and removed 101, and none of the
signed-off block's 81,590 cells had moved. The new paths had +78.6 ps of
setup at SS on placement estimates after their repair and -128.3 ps on
the global route, so the stage began its repair there, as in run 32
(+54.3 ps after it). The net named is one that the patch connects to a
new gate (``eco_wq_105898``), and its route from the first incremental
global route reached one of its three pins.

Three changes of ``flow/eco_change.tcl`` were tried with ``make
eco-global-route`` in the same checkout, each from the signed-off
database. Routing the new cells' nets once more, each marked by a
reconnection of its pin, let the repair pass, but the stage then stopped
at the end of the repair's own incremental route with ``[ERROR EST-0104]
inconsistent parasitics state``. Placing that reroute before the first
estimate on the global route, and taking the estimate back to placement
before the repair's route, stopped with the same error. None of those
changes was kept. Its sign-off and the views of both
databases (``make handoff``) were not built, and ``make signoff`` ended
with exit status 2 at 22:40:04, after 2 h 31 min 43 s.

A fourth change routes the block globally in full (``global_route
-congestion_iterations 50 -allow_congestion``) and estimates on that
route before the repair's incremental route. With it, ``make
eco-global-route`` passed at 23:52:38: the repair on the global route
took the new paths from -128.3 ps to +45.9 ps of setup at SS (hold +29.3
ps at FF) with 763 new cells, though the estimate warned of missing routes
to a few pins (EST-0350, for example ``u_overflow.sweep_done_q[2]``).
That change is committed in ``flow/eco_change.tcl``. ``make handoff``
then routed the whole block from 23:54, and at 00:52 its detailed route
was in its tenth pass with 116 violations (634, 445, 286, 155 and 116 in
the passes before), against run 32's eight passes to 0. The ECO
database's sign-off, the views and the ECO's release bars were not
reached before this record was written.

4. Release bars of the frozen database
======================================

``signoff run signoff/sakai_pbm.toml --release`` on the frozen database,
in the same checkout::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 23:11 to 23:28 and exited with status 0. The ECO
configuration's release run needs the ECO database and was not run.
