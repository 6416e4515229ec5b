.. ------------------------------------------------------------------
.. 32_clean_signoff.rst    make signoff of the scan order on an empty build/
.. ------------------------------------------------------------------

==================================================
Run 32: ``make signoff`` of the scan order, clean
==================================================

Run 32 is one ``make signoff`` on a fresh clone of commit fdc1744, with
``build/`` a link to an empty folder, run alone on the machine. Its flow
is that of commit d485e53 (run 31), with the scan chains ordered along
the clock trees and the timing ECO's own margin for hops within one leaf;
fdc1744 changes only documents, records and a comment in the flow
settings. The stages ran at 8 threads and the detailed routes at 14.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  04:47:28
Synthesis (``1_synth.v``)              04:48:34    1 min 6 s
Floorplan                              04:49:53    1 min 19 s
Placement and scan stitching           04:52:31    2 min 38 s
Clock trees, new stitch, hold repair   04:56:46    4 min 15 s
Global route and repair                05:02:23    5 min 37 s
Detailed route and final stage         05:36:55    34 min 32 s
Timing ECO with its route (``7_eco``)  06:22:04    45 min 9 s
GDS                                    06:22:21    17 s
Project checks and hold cells          06:26:28    4 min 7 s
``signoff run``                        06:39:49    13 min 21 s
=====================================  ==========  ===========

The frozen part took 1 h 52 min 21 s, against run 30's 3 h 17 min 29 s.

2. Against run 31
=================

Synthesis and global placement wrote run 31's files byte for byte. The
placed DEF differs from run 31's in the orientation of one cell, the
mirroring drift of earlier runs, and the clock-tree database
(``4_cts.odb``) is again equal to run 31's byte for byte, as are every
later database, the final one (``7_eco.odb``) included. The detailed
route went 30333, 4274, 3163, 107, 1 and 0 violations and the timing
ECO's route 31277, 4261, 3084, 66, 2, 2 and 0, as in run 31.

3. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 31's. The following table compares run 32 with
run 30, the frozen database of release 1.0.1.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 30                    Run 32
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  12,591                    2,071
Scan hops within one clock leaf        6,661 of 15,427           14,163 of 15,427
Placed cells                           86,102                    75,518
Cell area                              12,825.5 um2              11,740.5 um2
Utilization (sign-off figure)          63.15%                    60.14%
Stitch length, flop to flop            26,940 um                 40,725 um
Wire length                            697,688 um                685,876 um
Power, workload at TT                  169.1 mW                  169.1 mW
Of it in the macros                    146.9 mW                  146.9 mW
Of it in the standard cells            22.2 mW                   22.3 mW
Setup func SS / TT / FF (ps)           +13.6 / +118.5 / +176.7   +14.4 / +143.3 / +197.2
Setup shift SS / TT / FF (ps)          +796.9 / +880.5 / +923.9  +796.4 / +880.3 / +924.0
Hold SS / TT / FF (ps)                 +6.0 / +9.9 / +6.4        +13.4 / +15.5 / +10.4
Slew at SS, worst                      298.0 ps                  292.1 ps
Capacitance, worst (FF)                20.85 fF                  21.02 fF
IR drop VDD / VSS                      1.163 / 1.373%            1.031 / 1.373%
clk skew SS / FF (check-clock-trees)   53.5 / 49.4 ps            54.7 / 50.6 ps
clk insertion SS (ps)                  309.5 to 363.0            312.6 to 367.3
clk insertion FF (ps)                  184.4 to 233.8            184.2 to 234.8
Port skew clk, SS                      25.2 ps                   21.1 ps
Verdict                                PASS                      PASS
=====================================  ========================  ========================

Run 30's stitch length was measured on its database in an earlier
session by a script that was not committed; a rebuild of its commit
gives the same 26,940 um at the clock trees (run 31, section 1). The
hold cells end on the pins given in run 31's record, section 5. The
project's checks in the same target pass: ``check-targets`` (12 of 12),
``check-clock-trees`` (12 of 12), ``scan-shift`` (15,435 flops in 8
chains, 0 mismatches) and ``four-state``.

4. Write-queue ECO and views
============================

``make handoff`` then started the write-queue ECO on the database of
section 3. It and the views had not ended when this section was written.
