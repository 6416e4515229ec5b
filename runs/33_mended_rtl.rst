.. ------------------------------------------------------------------
.. 33_mended_rtl.rst    First layout of the mended RTL, stopped
.. ------------------------------------------------------------------

=============================================
Run 33: ``make signoff`` of 7681800, stopped
=============================================

Run 33 is one ``make signoff`` on a fresh clone of commit 7681800, with
``build/`` a link to an empty folder. The commit mends the overflow
controller's flush selection, the banks' sweep limit, the end-of-pass
count behind STATUS[4] and the snapshot handshake against a core reset.
The flow and its settings are those of run 32. The stages ran at 8
threads and the detailed route at 14.

The run was stopped at 20:07, in the timing ECO's last swap session,
because the bench phase snapshot_cut_by_reset failed 25 of 40 judged
trials on this RTL (the commit message of 9a35ff0 gives the cause).
Its figures below are the flow's own reports, and nothing was signed
off. Its build folder was removed before run 34.

1. Stages
=========

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  18:18:40
Floorplan                              18:20:54    2 min 14 s
Placement and scan stitching           18:23:13    2 min 19 s
Clock trees, new stitch, hold repair   18:28:02    4 min 49 s
Global route and repair                18:33:30    5 min 28 s
Detailed route and final stage         19:14:53    41 min 23 s
Timing ECO with its route              20:03:31    48 min 38 s
=====================================  ==========  ===========

The detailed route took 7 minutes longer than run 32's while the bench
was built and run beside it.

2. Results
==========

The mended RTL synthesized to 67,731 cells with 15,462 flops (run 32:
67,092 and 15,435), 11.3% of them SLVT. The restitch at the clock trees
made eight chains of 15,458 flops with 14,189 of 15,450 hops within one
leaf and 40,692 um of stitch. Global routing had no overflow.

The following table gives the flow's slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Global route, after repair       -64.8 (-105.5)    +20.3 / +7.1
Final stage                      -32.3 (-76.8)     +14.5 / +3.2
Timing ECO input, extracted      -44.9 (-89.9)     +14.5 / +3.2
Timing ECO, after its route      -0.2 (-0.2)       +30.1 / +12.6
===============================  ================  ===============

The timing ECO added 1,579 cells, 1,259 of them hold buffers, and
repaired two setup endpoints from -10.4 to +13.9 ps before its route.
After the route the worst path was ``awvalid_q`` to
``m_axi_awaddr[11]`` at -0.2 ps, which the swap session that follows
the route had not yet judged when the run was stopped.
