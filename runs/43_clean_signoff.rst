.. ------------------------------------------------------------------
.. 43_clean_signoff.rst    make signoff with ICGx3 clock gates
.. ------------------------------------------------------------------

==================================================
Run 43: ``make signoff`` with ICGx3 clock gates
==================================================

Run 43 is one ``make signoff`` on a fresh clone of commit d256327, with
``build/`` a link to an empty folder, run alone at the Makefile's 8
threads and the router's 14, from 09:27:46. The commit holds run 42's
RTL (the pair hold and the formation mend of the tracker) and three
changes made from run 42's record: every clock gate is swapped to ICGx3
ahead of the clock trees, the leaf swaps may take a cell whose registers
all arrive over 20 ps after the earliest, and the scan-shift script
simulates every clock gate master. A CI rehearsal of commit d1a241e ran
beside its first 16 minutes.

The synthesis, placement, clock-tree and global-route stages gave the
same reports as the scratch stages of run 42's record that first tried
the gate swap.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  09:27:46
Synthesis (``1_synth.v``)              09:28:45    59 s
Floorplan                              09:29:56    1 min 11 s
Placement and scan stitching           09:32:27    2 min 31 s
Clock trees, new stitch, hold repair   09:37:20    4 min 53 s
Global route and repair                09:43:38    6 min 18 s
Detailed route and final stage         10:14:54    31 min 16 s
Timing ECO with its route and swaps    11:02:04    47 min 10 s
GDS, project checks, ``signoff run``   11:21:55    19 min 51 s
=====================================  ==========  ===========

The frozen part took 1 h 54 min 9 s. The following table gives the
flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +14.5 (0)         +29.4 / +9.1
Global route, before repair      -123.3 (-17322.3) -20.4 / -37.6
Global route, after hold repair  -20.4 (-20.4)     +30.3 / +10.0
Global route, end of stage       -67.3 (-1044.5)   +18.0 / -15.1
Final stage                      -80.1 (-893.0)    -5.8 / -29.4
Timing ECO, after its route      +20.0 (0)         +24.7 / +1.3
Timing ECO, after its swaps      +20.0 (0)         +24.7 / +8.8
===============================  ================  ===============

The timing ECO added 2,003 cells (``reports/7_eco_changes.txt``): 311
leaf balance buffers in three rounds (220, 67 and 24 early leaves of
1,247), 260 buffers for 181 slew violations, and 1,432 hold cells. Its
wire split took no net. Its swap session took ``clk`` skew at SS from
75.4 to 54.3 ps with 24 tree cells swapped to SLVT
(``reports/7_eco_swaps.txt``). The final stage's latest register
arrived at 369.6 ps at SS, against 429.9 ps in run 42.

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ========================  ========================
Item (sign-off unless named)           Run 42                    Run 43
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  2,171                     2,246
Placed cells                           76,486                    76,776
Cell area                              11,812.9 um2              11,843.3 um2
Utilization (sign-off figure)          60.35%                    60.43%
Wire length                            687,536 um                686,842 um
Power, workload at TT                  169.1 mW                  169.0 mW
Setup func SS / TT / FF (ps)           +16.4 / +147.7 / +194.9   +20.0 / +117.5 / +168.7
Hold SS / TT / FF (ps)                 +15.0 / +6.8 / +0.3       +24.7 / +20.6 / +8.8
Slew, worst                            291.7 ps at SS            264.0 ps at SS
Capacitance, worst (FF)                20.76 fF                  20.59 fF
IR drop VDD / VSS                      1.067 / 1.374%            1.162 / 1.374%
clk skew SS / FF (check-clock-trees)   80.5 / 67.9 ps            54.3 / 55.4 ps
Port skew clk, func, SS / FF           27.4 / 24.5 ps            31.2 / 30.5 ps
Verdict                                PASS                      PASS
=====================================  ========================  ========================

Every project check in the target passed: ``check-targets`` (12 of 12),
``check-clock-trees`` (12 of 12), ``scan-shift`` (15,474 flops in 8
chains, 0 mismatches) and ``four-state``::

    clock trees: clk at SS: 15324 sinks, skew 54.3 ps, insertion 293.3 to 347.5 ps
    clock trees: clk at FF: 15324 sinks, skew 55.4 ps, insertion 178.8 to 234.1 ps

The worst ``VDD`` point is ``macro_clock_buffer_13`` (94.39, 50.49 um)
and the worst ``VSS`` point ``u_bank0.u_slot0.u_macro`` (6.34, 34.90 um).

3. Write-queue ECO
==================

``make handoff`` took the write-queue ECO on the frozen database from
11:22. The netlist patch added 486 cells (``reports/8_1_patch.txt``).
The repair on placement estimates gave 15 signed-off nets a buffer of
their own beside their driver for their new loads, among them
``u_tracker.free_open`` with 35 new loads, and the global route's
estimate then found no slow boundary net and no slew or capacitance
violator (``reports/8_write_queue_placement.txt``). The new paths had
+60.2 ps of setup at SS on placement estimates and +147.5 ps on the
global route. The stage added 505 cells and removed 106, and moved none
of the signed-off block's cells (``reports/8_write_queue_changes.txt``).
The route of the whole block went 32716, 4773, 3731, 131, 4 and 0
violations, and the GDS was written at 12:11:57. The swap session found
no pin over the flow's 304 ps margin and swapped three clock tree cells,
with ``clk`` skew at SS from 59.0 to 54.5 ps
(``reports/8_write_queue_swaps.txt``).

``signoff run signoff/sakai_pbm_eco.toml --record`` (within ``make
signoff-eco``)::

    FAIL  electrical   13 of 15 items passed, 419 s
            fail pending/slew/func/SS: nothing fails under the pending row sakai_pbm_eco:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row sakai_pbm_eco:electrical:slew/shift/SS: remove the row
    SIGNOFF FAIL sakai_pbm_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

No pin was over a limit: the worst slew was 274.2 ps at SS
(``_095019_/A1``) and the worst capacitance 20.43 fF at FF. The two
failing items are run 41's pending rows, which the run's checkout still
held. Every other check passed, ``frozen`` among them (0 changes to
ports, pins, pin order, outline and placement), and so did
``check-clock-trees`` (54.5 ps at SS and 55.6 ps at FF) and
``scan-shift``. Setup read +18.9 ps at SS, hold +24.9 ps at SS and
+9.0 ps at FF, and the drops 1.161% on ``VDD`` and 1.374% on ``VSS``.

The following table compares the ECO database with run 41's.

=====================================  ========================  ========================
Item (sign-off)                        Run 41                    Run 43
=====================================  ========================  ========================
Cells added / removed / moved          493 / 35 / 0              505 / 106 / 0
Placed cells                           76,495                    77,175
Setup func SS / TT / FF (ps)           +2.0 / +139.3 / +192.3    +18.9 / +117.3 / +168.8
Hold SS / TT / FF (ps)                 +12.3 / +14.3 / +11.3     +24.9 / +19.0 / +9.0
Slew, worst at SS                      327.2 ps (one pin over)   274.2 ps
clk skew SS / FF (check-clock-trees)   55.2 / 58.8 ps            54.5 / 55.6 ps
Verdict                                FAIL (electrical)         FAIL (stale pending rows)
=====================================  ========================  ========================

4. Release
==========

Commit dd51a7d removes both pending rows and changes no design file. The
clone was brought to that commit, and ``make release`` ran both sign-off
configurations on run 43's databases with the release bars, from
12:36::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both databases are signed off against the same limits, and every project
check passed on both. The views of both databases were built by ``make
views`` within ``make signoff``, and ``scripts/check_views.py`` passed on
each, with the hand-off models' port slack within 0.01 ps of the
databases'. Release 1.4 is tagged on the commit that records this run,
whose design files equal d256327's.

5. Not checked
==============

The gate swap was tried on one placement. ``clk`` skew stands 4.6 to
5.5 ps under the plan's 60 ps on both databases, and the leaf balance and
the leaf swaps judge SS only. The load split's 256 ps threshold was set
from run 41's figures alone. The ECO's placement report counts every new
cell outside the kept area, as in runs 27 to 41.
