.. ------------------------------------------------------------------
.. 31_scan_order.rst    Scan chains ordered along the clock trees
.. ------------------------------------------------------------------

===================================================
Run 31: scan chains ordered along the clock trees
===================================================

Run 31 is one ``make signoff`` of commit d485e53 in a second checkout of
that commit, with ``build/`` linked to its own folder. Commit d485e53
orders every scan chain again once the clock trees are built, and repairs
the timing ECO's hold on scan hops within one clock leaf to a margin of
their own (block specification, section 13.5). Nothing else that a stage
reads changed. The stages ran at 8 threads and the detailed routes at 14.
A reference build of the previous commit, 70094ff (release 1.0.1), ran
to the global route on the same machine before it.

Run 31 is a development run, not the release run of a fresh clone. Its
first start stopped in the clock-tree stage (section 2), and the stages
from synthesis on were run again after the fix.

1. Hold cells of the chains stitched by placement
=================================================

The signed-off databases of release 1.0.1 (run 30) were not on this
machine, so the reference build of commit 70094ff was made again to the
global route. Its synthesis and global placement equal run 31's byte for
byte. ``make flow-hold-cells`` follows each hold cell (``hold*``)
forward through buffers and delay cells to the pin that its chain ends
on, and classes a scan hop by whether its two flops' ``CLK`` pins are on
one net. The following table gives its counts.

==========================================  ==============  ==============
Reference build of 70094ff                  Clock trees     Global route
==========================================  ==============  ==============
Hold cells                                  5,073           5,538
Ending on SI, hop within one leaf           0               0
Ending on SI, hop between leaves            4,642           4,993
Ending on D                                 108             114
Ending on other logic, macros included      256             352
On a net with several sinks                 67              79
Scan hops, flop to flop                     15,427          15,427
Hops within one leaf                        6,661           6,661
Stitch length, flop to flop                 26,940 um       26,940 um
==========================================  ==============  ==============

These counts match run 30's record (5,073 hold buffers after the clock
trees). The hold slack of every ``SI`` on the built trees before any
repair explains them. It was read in a session that built the trees on
the reference build's placement as the stage does and stopped ahead of
repair (an analysis script that is not committed). Hops within one leaf
had 14.7 ps or more (median 19.4 ps). Hops between leaves lost about 16 ps more at the same
skew, the derate on the clock paths that the two flops do not share, and
1,931 of them were negative.

Run 30's frozen database after the timing ECO held 12,591 hold cells.
Those were not classed again here, because the database was gone. The
timing ECO repairs every endpoint to 20 ps, and 3,721 of the 6,661 hops
within one leaf were under 20 ps on the trees, so that margin alone put a
cell on about half of them.

2. Change and first start
=========================

``flow/scan_restitch.tcl`` runs in the clock-tree stage once the trees
are built. It walks each clock's tree depth first from its port, visits
the flops on a net and the branches below it nearest first, cuts the core
clock's order into seven chains of 2,184 flops, keeps the APB chain
apart, keeps the chain ends off crossing captures, and removes the
buffers left without loads on the old ``SI`` nets (23). The timing ECO
repairs hold in two passes: every endpoint but the hops within one leaf
to 20 ps, then those hops to ``eco_leaf_hop_margin_ps`` (10 ps).

The first start also ran ``repair_design`` after the new stitch in the
clock-tree session, and stopped there::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The same call after the trees without the new stitch passed (0 buffers),
and after the stitch in a session that read the tree from a database it
passed too (17 buffers on 6 nets). The resizer of the tree session keeps
pins of the removed buffers, so the call was taken out. The new stitch
nets are repaired for slew at the global route, as every net is.

3. Clock trees and global route
===============================

Each stage was judged against the reference build before the detailed
route was started. The following table gives the stages' own reports.

==========================================  ====================  ====================
Figure                                      Reference (70094ff)   Run 31 (d485e53)
==========================================  ====================  ====================
Hops within one leaf                        6,661 of 15,427       14,163 of 15,427
Stitch length, flop to flop                 26,940 um             40,725 um
Hold cells after the clock trees            5,073                 469
Setup / hold at SS after the trees          +8.6 / +13.0 ps       +8.3 / +25.8 ps
Hold at FF after the trees                  +8.6 ps               +8.9 ps
Design area after the trees                 21,966 um2 (61%)      21,493 um2 (59%)
Global route overflow                       0                     0
Hold before repair at FF, global route      -30.4 ps              -8.8 ps
Hold cells after the global route           5,538                 600
Setup at SS after repair, global route      -51.1 ps              -34.1 ps
Hold at FF after repair, global route       -3.7 ps               +3.1 ps
==========================================  ====================  ====================

The chain lengths are those of the placement stitch (2,184 flops in
chains 0 to 6, 147 in chain 7). The stitch is 51% longer, because the
flops of a gated leaf are spread over up to 36 um, and chains 5 and 6
(line path and AXI data) have 9,046 and 9,658 um of it.

4. Detailed route and timing ECO
================================

The detailed route went 30333, 4274, 3163, 107, 1 and 0 violations. The
final stage read setup -14.7 ps at SS and hold -0.5 ps at FF. The timing
ECO's first hold pass found 1,836 endpoints and inserted 1,471 hold
buffers. The second pass, on the 14,163 hops within one leaf, found none
under 10 ps::

    scan hops within one leaf: 14163
    [INFO RSZ-0046] Found 1836 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1471 hold buffers.
    [INFO RSZ-0033] No hold violations found.

The stage added 1,972 cells (run 30: 7,570), resized or moved 42 and
routed 3,955 nets again (15,006). Its route went 31277, 4261, 3084, 66,
2, 2 and 0 violations. The stage took 43 min against run 30's 1 h 11 min,
and the detailed route 31 min against 55 min. The swap
session gave one ``clk`` leaf buffer its SLVT twin (skew at SS 55.1 to
54.7 ps).

5. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with run 30, the frozen database of
release 1.0.1.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 30                    Run 31
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  12,591                    2,071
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

Run 30's stitch length was measured on its frozen database in the
session before, by a script that was not committed. Its power split is
the sign-off report's, rounded as the README gives it. Run 31's power is
169.147 mW against run 30's 169.143 mW, so the workload power did not
move. Why the standard cells' share did not fall with their area was not
analysed.

The hold cells of run 31's frozen database end as follows:

=========================================  =======
Endpoint of the hold cell's chain          Cells
=========================================  =======
SI, hop within one leaf                    0
SI, hop between leaves                     891
SI from a scan input                       6
D                                          127
Other logic, macro inputs included         997
A net with several sinks                   50
All                                        2,071
=========================================  =======

The worst hold paths are now functional. At FF it is ``line_data[299]``
to ``u_line_path.u_lane0.g_slot[4].slot_data[43]`` (+10.4 ps), and at SS
``line_addr[20]`` to ``u_line_path.g_tag[2].tag[20]`` (+13.4 ps). The
worst setup path at SS is ``u_bank3.a1_op[0]`` to ``u_bank3.a1_hit_a2``
(+14.4 ps).

The project's checks in the same target all pass: ``check-targets``
(12 of 12), ``check-clock-trees`` (12 of 12), ``scan-shift`` (15,435
flops in 8 chains, 0 mismatches) and ``four-state``.

6. Margin of hops within one leaf
=================================

The margin of 10 ps rests on this run. Each ``SI`` slack was read twice
in sessions of one corner each, with ``func.sdc`` and the test inputs
released as the flow times them: on the final stage's database with its
own extraction, which is what the timing ECO starts from, and on the
signed-off database with sign-off's extraction of each corner. The
following table gives the result at FF. At SS every hop has 39 ps or
more.

===========================================  =================  ==================
Hops at FF                                   Within one leaf    Between leaves
===========================================  =================  ==================
Hops                                         14,163             1,264
Final slack, least                           13.2 ps            16.0 ps
Final slack, median                          18.3 ps            49.3 ps
Hops unchanged by the ECO, compared          14,150             448
Slack lost, median                           0.0 ps             0.1 ps
Slack lost, 99th percentile                  2.6 ps             24.1 ps
Lost by hops under 25 ps before the ECO      at most 4.9 ps     at most 5.7 ps
===========================================  =================  ==================

A hop within one leaf that was near its margin lost at most 4.9 ps
through the timing ECO's leaf balance, its route of the whole block and
sign-off's extraction. With the 10 ps margin it ends with 5 ps of slack
or more, and the least of them ends at 13.2 ps. Between
leaves, 1% of the hops lost 24 ps or more, which the 20 ps margin of the
other endpoints covers.

These two readings use the project's own sessions on sign-off's
extraction, not sign-off's reports, which give the worst paths only.
OpenSTA passes no clock through a clock gate whose test enable is held
at 1, so the shift mode's constraints leave 4,811 gated flops untimed in
such a session. The readings therefore use the functional constraints
with the scan enable released.

7. Not done in this run
=======================

- Run 31 is not a clean release run: its checkout was a second clone,
  and its first start stopped.
- Its write-queue ECO (``make handoff``) was stopped during the ECO's
  route, so that the release run of a fresh clone could start on the
  machine alone. The ECO and the views were therefore not checked on
  this database.
- The stitch is 51% longer than the placement stitch. The order within a
  leaf is nearest neighbour only, and the leaves of one branch are taken
  by their centroids.
