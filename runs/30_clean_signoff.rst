.. ------------------------------------------------------------------
.. 30_clean_signoff.rst    make signoff with exit 0 on an empty build/
.. ------------------------------------------------------------------

==========================================================
Run 30: ``make signoff`` of both databases with exit 0
==========================================================

Run 30 is one ``make signoff`` on a fresh clone of commit 668b86b, with
``build/`` a link to an empty folder, run alone on the machine. Commit
668b86b changes only how ``make check-targets`` judges utilization: the
starting figure is judged on the netlist at RTL freeze, whose areas the
flow settings now record, and the current netlist's figure is printed
without a bar (block specification, section 10.1). No RTL, constraint,
flow step or setting that a stage reads changed, so the stages are those
of run 29. Stages ran at 8 threads and the detailed routes at 14, one at
a time.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  18:52:35
Synthesis (``1_synth.v``)              18:53:59    1 min 24 s
Floorplan                              18:55:41    1 min 42 s
Placement and scan stitching           18:59:10    3 min 29 s
Clock trees and hold repair            19:06:54    7 min 44 s
Global route and repair                19:19:09    12 min 15 s
Detailed route (``5_route``)           20:19:32    1 h 0 min
Final stage and extraction             20:23:07    3 min 35 s
Timing ECO with its route (``7_eco``)  21:34:01    1 h 11 min
Routed swap session                    21:37:28    3 min 27 s
GDS                                    21:37:48    20 s
Project checks                         21:45:52    8 min 4 s
``signoff run`` (1,451 s)              22:10:04    24 min 12 s
=====================================  ==========  ===========

The frozen part took 3 h 17 min 29 s. The detailed route took 55 min 20 s
(peak 34.1 GB) and the timing ECO's route 55 min 31 s (peak 37.2 GB).

2. Where run 30 left run 29
===========================

Synthesis, the floorplan and global placement wrote the same files as run
29, byte for byte (``1_synth.v``, ``2_floorplan.odb``,
``3_1_global.odb``): 67,092 cells, 15,439 flops, 56.44% at the
floorplan. The placed DEF differs from run 29's in the orientation of
four cells of 70,643 and from run 26's in one, with the same locations.
``optimize_mirroring`` after legalization reported 27,674 mirrored cells
and 511,756.1 um of HPWL (run 29: 27,674 and 511,756.7 um; run 26:
27,673 and 511,756.2 um). The same call after hold repair at the clock
trees ended on run 26's database, not run 29's: ``4_cts.odb`` is equal
to run 26's byte for byte and mirrored 32,183 cells against run 29's
32,184. The mirroring step is therefore not repeatable from run to run
on one machine, and every later difference follows from it. Run 26's
record put its drift at the first detailed route. Its database already
had the other mirroring at the clock trees.

From the clock trees on, run 30 repeated run 26 at every stage. The
global route's M2 resources (686,273 against run 29's 686,274), its timing
before repair (hold TNS at SS -277.0 ps against -278.2 ps) and after
repair (setup at SS -51.1 ps against -54.3 ps) are run 26's. The router's
violations after each iteration were run 26's, count for count:

==========================  ====================================  ====================================
Detailed route              Run 29                                Run 30 (and run 26)
==========================  ====================================  ====================================
Final stage (``5_route``)   30510, 4331, 3124, 80, 6, 6, 0        30032, 4457, 3071, 117, 7, 1, 1, 0
Timing ECO (``7_eco``)      31535, 4596, 3075, 116, 4, 0          31263, 4270, 3115, 74, 5, 5, 0
==========================  ====================================  ====================================

The timing ECO added 7,570 cells (run 29: 7,616), resized or moved 39
(36) and routed 15,006 nets again (15,106). Hold repair after the clock
trees inserted 5,073 hold buffers in both runs, 34 of them on macro
inputs. The database ends with 12,591 hold cells (``hold*``), against
12,655 in run 29.

The routed swap session swapped what run 28 swapped on run 26's route,
the driver of the two clock-gate enables and one ``clk`` leaf buffer
(``reports/7_eco_swaps.txt``, equal to run 28's)::

    cells swapped to SLVT (set 1)                         1
    swaps undone for hold                                 0
    pins over 304 ps after the swaps                      0
    clk leaf buffers swapped to SLVT                      1
    clk leaf swaps undone for slack                       0
    clk skew at SS before (ps)                         56.0
    clk skew at SS after (ps)                          53.5
    leaf clkbuf_leaf_669_clk_root3553_regs BUFx8_ASAP7_75t_SL

3. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals run 28's except the RTL simulation
time. The following table compares run 30 with run 29.

====================================  ========================  ========================
Item (sign-off unless named)          Run 29                    Run 30
====================================  ========================  ========================
Setup func SS / TT / FF (ps)          +16.9 / +117.5 / +169.6   +13.6 / +118.5 / +176.7
Setup shift SS / TT / FF (ps)         +796.7 / +880.4 / +923.8  +796.9 / +880.5 / +923.9
TNS, every mode and corner            0                         0
Hold SS / TT / FF (ps)                +8.2 / +12.0 / +8.4       +6.0 / +9.9 / +6.4
Slew at SS, worst                     288.6 ps                  298.0 ps
Capacitance, worst (FF)               21.54 fF                  20.85 fF
DRC deck / router violations          0 / 0                     0 / 0
IR drop VDD / VSS                     1.164 / 1.374%            1.163 / 1.373%
Power (TT, workload)                  169.2 mW                  169.1 mW
Cells synthesized / placed            67,092 / 86,147           67,092 / 86,102
Cell area                             12,830.0 um2              12,825.5 um2
Utilization (sign-off figure)         63.16%                    63.15%
Wire length                           698,361 um                697,688 um
clk skew SS / FF (check-clock-trees)  55.0 / 52.7 ps            53.5 / 49.4 ps
clk insertion SS (ps)                 313.8 to 368.8            309.5 to 363.0
clk insertion FF (ps)                 186.7 to 239.4            184.4 to 233.8
apb_pclk skew SS / FF                 4.6 / 4.6 ps              4.1 / 4.1 ps
apb_pclk insertion SS / FF (ps)       92.6-97.3 / 52.9-57.5     92.6-96.8 / 53.0-57.1
Port skew clk, worst mode             23.8 ps                   26.5 ps (limit 53.3)
Verdict                               PASS                      PASS
====================================  ========================  ========================

Every figure that moved did so because the routes are run 26's, not run
29's. The worst setup path at SS is ``m_axi_wready`` to
``u_line_path.u_lane0.u_w_gate.u_icg/ENA`` (+13.6 ps), and the worst
hold path at SS ``line_data[8]`` to the scan input of
``u_line_path.u_lane0.g_slot[10].slot_data[18]`` (+6.0 ps), the paths of
run 28. The worst slew is on the clock-gate enables that the swap session
repaired (``u_line_path.g_tag[9].u_gate.u_icg/ENA``, 298.0 ps against
320 ps).

The project's checks in the same target all pass:

- ``check-targets``, 12 of 12. The freeze netlist's 10,395.6 um2 of cells
  and 9,815.4 um2 of macros give a core of 219.402 x 164.700 um at 56%
  and 4:3 and fill it to 55.93%. The current netlist fills 56.44% at the
  floorplan and the placed design 57.66%, printed and not judged. The
  SLVT share is 10.8% of placed cells, and no pin is off its edge.
- ``check-clock-trees``, 12 of 12.
- ``scan-shift``, 15,435 flops in 8 chains, 0 mismatches.
- ``four-state``, no control output unknown after either reset.

4. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO (scripts of commit
668b86b, unchanged since run 29) on the database of section 3. Its start
is run 28's frozen database, and every step repeated run 28's ECO.

======================================  ==========  ===========
Step                                    Ended at    Took
======================================  ==========  ===========
Patched synthesis (``1_synth.v``)       22:11:43    1 min 39 s
Netlist patch and start                 22:15:48    4 min 5 s
Placement, repair and global route      22:22:50    7 min 2 s
Route of the whole block from guides    23:42:30    1 h 19 min
Extraction and swap session             23:46:38    4 min 8 s
GDS                                     23:46:57    19 s
Project checks and ``signoff run``      00:22:37    35 min 40 s
======================================  ==========  ===========

The netlist patch added 519 cells and removed 106, as in runs 27 to 29.
After legalization, repair and the repair at global route the stage had
754 new cells (run 29: 771), 584 of them placed by the legalizer (mean
move 3.33 um, largest 11.83 um), 2 cells resized in place and none of
the signed-off block's 92,089 cells moved; 1,098 nets got new global
routes (1,124). The new paths went from -91.9 ps setup at SS on the
placement estimate to +73.4 ps after their repair, read -84.8 ps on the
global route and +40.9 ps after the repair there (run 29: +76.1 and
+98.7 ps after the repairs). The route of the whole block went 33131,
5288, 3829, 92, 6, 6 and 0 violations, run 28's counts (run 29: 33246,
5101, 3430, 158, 6, 4, 4, 0). The last session swapped one late balance
leaf, as in run 28::

    cells swapped to SLVT (set 1)                         0
    cells swapped to SLVT (set 2)                         0
    swaps undone for hold                                 0
    pins over 304 ps after the swaps                      0
    clk leaf buffers swapped to SLVT                      1
    clk leaf swaps undone for slack                       0
    clk skew at SS before (ps)                         60.2
    clk skew at SS after (ps)                          52.1
    leaf leaf_balance9351 BUFx4_ASAP7_75t_SL

Sign-off (``signoff run signoff/sakai_pbm_eco.toml --record``)::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of the report equals run 28's ECO except the RTL simulation
time. The following table compares it with run 29's ECO.

=========================================  ========================  ========================
Item (sign-off unless named)               ECO, run 29               ECO, run 30
=========================================  ========================  ========================
Setup func SS / TT / FF (ps)               +6.5 / +117.7 / +172.5    +3.8 / +103.7 / +164.5
Setup shift SS / TT / FF (ps)              +796.5 / +880.3 / +923.8  +797.6 / +881.0 / +924.3
TNS, every mode and corner                 0                         0
Hold SS / TT / FF (ps)                     +7.7 / +12.2 / +8.6       +6.8 / +10.5 / +5.6
Slew at SS, worst                          303.1 ps                  300.5 ps
Capacitance, worst (FF)                    21.41 fF                  20.76 fF
DRC deck / router violations               0 / 0                     0 / 0
IR drop VDD / VSS                          1.157 / 1.374%            1.157 / 1.373%
Power (TT, workload)                       169.2 mW                  169.2 mW
Placed cells                               86,812                    86,750
Cells added / removed / resized / moved    771 / 106 / 5 / 0         754 / 106 / 2 / 0
clk skew SS / FF (check-clock-trees)       54.9 / 53.1 ps            52.1 / 49.0 ps
clk insertion SS (ps)                      313.5 to 368.4            313.3 to 365.4
clk insertion FF (ps)                      185.9 to 239.0            185.1 to 234.1
apb_pclk skew SS / FF                      4.3 / 4.1 ps              4.2 / 4.1 ps
Port skew clk, worst mode                  23.5 ps                   25.5 ps
Frozen ports, pins, order, outline, place  0 changes                 0 changes
Verdict                                    PASS                      PASS
=========================================  ========================  ========================

The worst setup figure at SS is the output path from
``u_core_reset_sync.released`` to ``m_axi_awvalid`` (+3.8 ps, +20.2 ps
on the frozen database), and the worst internal path ``u_bank3.a1_op[0]``
to ``u_bank3.a1_hit_a2`` (+10.7 ps). The worst hold paths are the frozen
database's scan hops (+6.8 ps at SS, +5.6 ps at FF). The project's checks
on the ECO database: ``check-clock-trees`` passes (12 of 12) and
``scan-shift`` passes (15,435 flops in 8 chains).

5. Views
========

``make views`` (four OpenROAD sessions at a time, each corner in a
session of its own) built the views of both databases and ended at
00:36:46: ``VIEW CHECK PASS`` on each, and the ECO database has the
frozen database's pins. Port slack under the hand-off SDC moved by more
than 1 ps on 80 to 563 of the 716 ports; the largest move in every mode
and corner is ``m_axi_awvalid`` setup, -16.4 ps in ``func`` at SS (run
29: +29.8 ps). The ECO routes the whole block again from its guides, so
the port nets' wires move too. The table is in the integration notes,
section 9.

6. Time, release and what stays open
====================================

The whole ``make signoff`` ran alone on the machine from 18:52:35 to
00:36:46, 5 h 44 min 11 s, and ended with exit status 0: SIGNOFF PASS for
``sakai_pbm`` and ``sakai_pbm_eco``, and ``check-targets``,
``check-clock-trees``, ``scan-shift``, ``four-state`` and the views'
check all passed. Run 29 took 6 h 16 min 39 s with other runs beside its
ECO and views. Run 30's ECO route took 1 h 19 min 40 s against run 28's
1 h 10 min 36 s.

``make release`` then ran in the same checkout on these databases, from
00:39:46 to 01:28:29, and exited with status 0::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0.1 is the commit of the README that gives these lines, tagged
``v1.0.1``; its databases are run 30's.

What stays open:

- Two routes. Runs 29 and 30 ran the same flow on one machine and ended
  on different routes, and section 2 traces the difference to
  ``optimize_mirroring``. Both routes sign off, but a rebuild ends on one
  of at least two databases. The cause inside the mirroring step was not
  looked for in this run.
- The ECO database's setup margin at SS is +3.8 ps, on the output path
  to ``m_axi_awvalid`` (+20.2 ps on the frozen database), which the ECO's
  route of the whole block moved.
- The ECO's new cells stand outside the area that the floorplan reserved
  beside the free path, as in runs 27 to 29.
