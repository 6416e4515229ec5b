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

4. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO, whose scripts did not
change, on the database of section 3.

======================================  ==========  ===========
Step                                    Ended at    Took
======================================  ==========  ===========
Patched synthesis (``1_synth.v``)       06:40:49    1 min 0 s
Netlist patch and start                 06:41:07    18 s
Placement, repair and global route      06:47:13    6 min 6 s
Route of the whole block from guides    07:20:48    33 min 35 s
Extraction, swap session and GDS        07:25:00    4 min 12 s
Project checks and ``signoff run``      07:44:04    19 min 4 s
Views of both databases                 07:50:24    6 min 20 s
======================================  ==========  ===========

The netlist patch added 519 cells and removed 106, as in runs 27 to 30.
After legalization the stage had 579 new cells, mean move 3.14 um and
largest 11.06 um, and none of the signed-off block's 81,505 cells moved.
After the repair at the global route it had 789 new cells (run 30: 754).
The new paths had +85.1 ps of setup at SS on the placement estimate
after their repair and +54.3 ps on the global route after the repair
there. The route of the whole block went 33397, 5300, 3820, 227, 12, 4,
4 and 0 violations and took 33 min against run 30's 1 h 19 min. The
last session swapped nothing (``clk`` skew at SS 51.0 ps before and
after).

Sign-off (``signoff run signoff/sakai_pbm_eco.toml --record``)::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table compares it with run 30's ECO database.

=========================================  ========================  ========================
Item (sign-off unless named)               ECO, run 30               ECO, run 32
=========================================  ========================  ========================
Setup func SS / TT / FF (ps)               +3.8 / +103.7 / +164.5    +10.3 / +139.3 / +193.5
Setup shift SS / TT / FF (ps)              +797.6 / +881.0 / +924.3  +796.7 / +880.5 / +924.1
TNS, every mode and corner                 0                         0
Hold SS / TT / FF (ps)                     +6.8 / +10.5 / +5.6       +17.2 / +16.9 / +11.3
Slew at SS, worst                          300.5 ps                  289.4 ps
Capacitance, worst (FF)                    20.76 fF                  20.76 fF
DRC deck / router violations               0 / 0                     0 / 0
IR drop VDD / VSS                          1.157 / 1.373%            1.032 / 1.373%
Power (TT, workload)                       169.2 mW                  169.2 mW
Placed cells                               86,750                    76,201
Cell area                                  12,901.3 um2              11,819.7 um2
Cells added / removed / moved              754 / 106 / 0             789 / 106 / 0
clk skew SS / FF (check-clock-trees)       52.1 / 49.0 ps            51.0 / 52.2 ps
clk insertion SS (ps)                      313.3 to 365.4            316.3 to 367.3
clk insertion FF (ps)                      185.1 to 234.1            184.5 to 236.7
apb_pclk skew SS / FF                      4.2 / 4.1 ps              5.0 / 4.9 ps
Port skew clk, worst mode                  25.5 ps                   21.7 ps
Frozen ports, pins, order, outline, place  0 changes                 0 changes
Verdict                                    PASS                      PASS
=========================================  ========================  ========================

The worst setup path at SS is ``u_bank3.a1_op[0]`` to
``u_bank3.a1_hit_a2`` (+10.3 ps, +14.4 ps on the frozen database), and
the worst hold path at FF is the frozen database's, ``line_data[299]``
to ``u_line_path.u_lane0.g_slot[4].slot_data[43]`` (+11.3 ps). The
project's checks on the ECO database pass: ``check-clock-trees`` (12 of
12) and ``scan-shift`` (15,435 flops in 8 chains).

5. Views
========

``make views`` built the views of both databases: ``VIEW CHECK PASS`` on
each, and the ECO database has the frozen database's pins. Port slack
under the hand-off SDC moved by more than 1 ps on 92 to 564 of the 716
ports. The largest move is ``m_axi_awvalid`` setup, -25.1 ps in
``func`` at SS (run 30: -16.4 ps), because the ECO routes the whole
block again from its guides. The table is in the integration notes,
section 9.

6. Time and release
===================

The whole ``make signoff`` ran alone on the machine from 04:47:28 to
07:50:24, 3 h 2 min 56 s, and ended with exit status 0 (run 30: 5 h 44
min 11 s). ``make release`` then ran in the same checkout on these
databases, from 08:13:24 to 08:39:03, and exited with status 0::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is the commit of the README that gives these lines, tagged
``v1.1``. Every figure of section 3 meets the goals of the change: 2,071
hold cells against at most 6,327, with every sign-off item and project
check passing, and the write-queue ECO signed off again on the new
frozen database.
