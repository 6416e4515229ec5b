.. ------------------------------------------------------------------
.. 29_clean_release.rst    make signoff of both databases on an empty build/
.. ------------------------------------------------------------------

================================================================
Run 29: ``make signoff`` of both databases from a clean checkout
================================================================

Run 29 is one ``make signoff`` on a fresh clone of commit d9ea497, with
``build/`` a link to an empty folder and nothing carried over from an
earlier run. It rebuilt the frozen block from the RTL to the timing
ECO's GDS, ran the project's checks and the whole ``signoff run`` on it,
then took the write-queue ECO on that database, ran its checks and its
whole ``signoff run``, and built the views of both databases. Stages ran
at 8 threads and the detailed routes at 14, one at a time. Both
configurations end with SIGNOFF PASS.

1. Frozen stages
================

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  06:46:45
Synthesis (``1_synth.v``)              06:49:03    2 min 18 s
Floorplan                              06:50:56    1 min 53 s
Placement and scan stitching           06:55:05    4 min 9 s
Clock trees and hold repair            07:02:48    7 min 43 s
Global route and repair                07:16:59    14 min 11 s
Detailed route (``5_route``)           08:23:03    1 h 6 min
Final stage and extraction             08:26:37    3 min 34 s
Timing ECO with its route (``7_eco``)  09:45:30    1 h 19 min
Routed swap session                    09:48:53    3 min 23 s
GDS                                    09:49:11    18 s
Project checks                         09:56:10    6 min 59 s
``signoff run`` (1,045 s)              10:13:36    17 min 26 s
=====================================  ==========  ===========

The frozen part took 3 h 26 min 51 s. Both detailed routes gave, after
each iteration, the same violation counts as runs 21 and 24 (the final
stage: 30510, 4331, 3124, 80, 6, 6, 0; the timing ECO's route of the
whole block: 31535, 4596, 3075, 116, 4, 0), and every stage up to the
timing ECO wrote the same reports as run 21: 67,092 synthesized cells,
5,073 hold buffers after the clock trees with 34 of them on macro inputs,
no global-route overflow, and the timing ECO adding 7,616 cells. Run 26's
drift did not come back on this machine. The route took 1 h 1 min
(peak 33.6 GB) and the timing ECO's route 1 h 2 min 37 s (peak 37.2 GB).

The routed swap session of commit ed4d6cb, here on run 21's route for the
first time, found no pin over 304 ps and no failing path, and swapped
three ``clk`` leaf buffers to SLVT (``reports/7_eco_swaps.txt``)::

    cells swapped to SLVT (set 1)                         0
    swaps undone for hold                                 0
    pins over 304 ps after the swaps                      0
    clk leaf buffers swapped to SLVT                      3
    clk leaf swaps undone for slack                       0
    clk skew at SS before (ps)                         57.6
    clk skew at SS after (ps)                          55.0
    leaf clkbuf_leaf_0_clk_root3553_regs BUFx8_ASAP7_75t_SL
    leaf clkbuf_leaf_1_clk_root3553_regs BUFx8_ASAP7_75t_SL
    leaf clkbuf_leaf_669_clk_root3553_regs BUFx8_ASAP7_75t_SL

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ========================  ========================
Item (sign-off unless named)          Run 21                    Run 29
====================================  ========================  ========================
Setup func SS / TT / FF (ps)          +16.9 / +116.5 / +168.2   +16.9 / +117.5 / +169.6
Setup shift SS / TT / FF (ps)         +796.7 / +880.4 / +923.8  +796.7 / +880.4 / +923.8
TNS, every mode and corner            0                         0
Hold SS / TT / FF (ps)                +9.6 / +12.6 / +8.4       +8.2 / +12.0 / +8.4
Slew at SS, worst                     288.6 ps                  288.6 ps
Capacitance, worst (FF)               not recorded              21.54 fF (limit 23.04)
DRC deck / router violations          0 / 0                     0 / 0
IR drop VDD / VSS                     1.164 / 1.373%            1.164 / 1.374%
Power (TT, workload)                  169.2 mW                  169.2 mW
Cells synthesized / placed            67,092 / 86,147           67,092 / 86,147
clk skew SS / FF (check-clock-trees)  57.6 / 54.1 ps            55.0 / 52.7 ps
clk insertion SS (ps)                 313.8 to 371.4            313.8 to 368.8
clk insertion FF (ps)                 not recorded              186.7 to 239.4
apb_pclk skew SS / FF                 4.6 / 4.6 ps              4.6 / 4.6 ps
apb_pclk insertion SS / FF (ps)       up to 97.3 at SS          92.6-97.3 / 52.9-57.5
Port skew clk, SS, worst mode         27.9 ps                   23.8 ps (limit 53.3)
Verdict                               PASS                      PASS
====================================  ========================  ========================

The worst setup path at SS is ``u_overflow.grow_index_q[0][0]`` to
``u_overflow.entry_units[0][12]`` (+16.9 ps); the worst output path
``u_core_reset_sync.released`` to ``m_axi_awvalid`` (+19.8 ps). The worst
hold path at SS is ``line_data[513]`` to the scan input of
``u_line_path.u_lane0.g_slot[10].slot_data[11]`` (+8.2 ps), whose capture
leaf is one of the three swapped, and at FF ``closed_index[9]`` to the
scan input of ``closed_index[0]`` (+8.4 ps). The worst ``VDD`` point is
at ``macro_clock_buffer_14`` (129.06, 48.87 um), the worst ``VSS`` point
on ``u_bank0.u_slot0.u_macro`` (6.34, 34.90 um).

The project's checks in the same target: ``check-clock-trees`` passes (12
of 12), ``scan-shift`` passes (15,435 flops in 8 chains, 0 mismatches),
``four-state`` passes, and ``check-targets`` passes eight items and fails
one, utilization at the floorplan, 56.44% against 56% (section 5); the
placed design fills 57.66% of the core, the SLVT share is 10.8% of placed
cells, and no pin is off its edge.

3. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO (scripts of commit d9ea497)
on the database of section 2:

======================================  ==========  ===========
Step                                    Ended at    Took
======================================  ==========  ===========
Patched synthesis (``1_synth.v``)       10:15:14    1 min 24 s
Netlist patch and start                 10:18:58    3 min 44 s
Placement, repair and global route      10:25:15    6 min 17 s
Route of the whole block from guides    11:53       1 h 27 min 10 s
Extraction, last session                12:07:05    about 14 min
GDS                                     12:07:36    31 s
Project checks                          12:16:25    8 min 49 s
``signoff run``                         12:45:54    29 min 29 s
======================================  ==========  ===========

The route ran at 14 threads with a peak of 35.6 GB and went 33246, 5101,
3430, 158, 6, 4, 4 and 0 violations. Its start differs from run 28's by
the three leaf swaps of section 1, so its figures are not run 28's.

The netlist patch added 519 cells and removed 106 (the same as in runs 27
and 28). After legalization, repair and the repair at global route the
stage had 771 new cells, 583 of them placed by the legalizer (mean move
3.33 um, largest 11.83 um), 5 cells resized in place and none of the
signed-off block's 92,134 cells moved; 1,124 nets got new global routes.
The new paths went from -92.0 ps setup at SS on the placement estimate
to +76.1 ps after their repair, read -62.3 ps on the global route and
+98.7 ps after the repair there. The last session on the extraction::

    cells swapped to SLVT (set 1)                         0
    cells swapped to SLVT (set 2)                         5
    swaps undone for hold                                 0
    pins over 304 ps after the swaps                      0
    clk leaf buffers swapped to SLVT                      2
    clk leaf swaps undone for slack                       0
    clk skew at SS before (ps)                         55.5
    clk skew at SS after (ps)                          54.9
    leaf clkbuf_leaf_667_clk_root3553_regs BUFx8_ASAP7_75t_SL
    leaf clkbuf_leaf_3_clk_root3553_regs BUFx8_ASAP7_75t_SL

Sign-off (``signoff run signoff/sakai_pbm_eco.toml --record``)::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ========================  ========================
Item (sign-off unless named)               Frozen, run 29            ECO, run 29
=========================================  ========================  ========================
Setup func SS / TT / FF (ps)               +16.9 / +117.5 / +169.6   +6.5 / +117.7 / +172.5
Setup shift SS / TT / FF (ps)              +796.7 / +880.4 / +923.8  +796.5 / +880.3 / +923.8
TNS, every mode and corner                 0                         0
Hold SS / TT / FF (ps)                     +8.2 / +12.0 / +8.4       +7.7 / +12.2 / +8.6
Slew at SS, worst                          288.6 ps                  303.1 ps
Capacitance, worst (FF)                    21.54 fF                  21.41 fF
DRC deck / router violations               0 / 0                     0 / 0
IR drop VDD / VSS                          1.164 / 1.374%            1.157 / 1.374%
Power (TT, workload)                       169.2 mW                  169.2 mW
Placed cells                               86,147                    86,812
Cells added / removed / resized / moved    none                      771 / 106 / 5 / 0
clk skew SS / FF (check-clock-trees)       55.0 / 52.7 ps            54.9 / 53.1 ps
clk insertion SS (ps)                      313.8 to 368.8            313.5 to 368.4
clk insertion FF (ps)                      186.7 to 239.4            185.9 to 239.0
apb_pclk skew SS / FF                      4.6 / 4.6 ps              4.3 / 4.1 ps
apb_pclk insertion SS / FF (ps)            92.6-97.3 / 52.9-57.5     92.7-97.0 / 53.1-57.2
Port skew clk, worst mode                  23.8 ps                   23.5 ps
Frozen ports, pins, order, outline, place  not applicable            0 changes
Verdict                                    PASS                      PASS
=========================================  ========================  ========================

The worst setup path at SS is the frozen block's own,
``u_overflow.grow_index_q[0][0]`` to ``u_overflow.entry_units[0][12]``
(+6.5 ps, +16.9 ps on the frozen database: the route of the whole block
from guides moved its wires); the worst output path is
``u_core_reset_sync.released`` to ``m_axi_wvalid`` (+44.9 ps). The worst
hold paths are the frozen database's (+7.7 ps at SS, +8.6 ps at FF). The
project's checks on the ECO database: ``check-clock-trees`` passes (12 of
12), ``scan-shift`` passes (15,435 flops in 8 chains).

4. Views
========

``make views`` (four OpenROAD sessions at a time, each corner in a
session of its own) built the views of both databases and ended at
13:03:24: ``VIEW CHECK PASS`` on each, and the ECO database has the
frozen database's pins. Port slack under the hand-off SDC moved by more
than 1 ps on 117 to 559 of the 716 ports; the largest moves are +29.8 ps
(``m_axi_awvalid`` setup, func, SS) and -10.5 ps (``m_axi_awaddr[19]``
setup, func, TT). The table is in the integration notes, section 9.

5. Time, release and what stays open
====================================

The whole ``make signoff`` ran from 06:46:45 to 13:03:24, 6 h 16 min
39 s, and ended with exit status 2 because ``check-targets`` fails
utilization (pending); every other part passed. Runs of
``signoff run --release`` (below) shared the machine with it from 10:32
to 10:38, in the first minutes of the ECO's route, and from 12:10 on,
through the ECO's sign-off and the views, so those steps took longer
than they would alone.

``make release`` then ran in the same checkout on these databases, from
13:13:55 to 14:04:41, alone on the machine::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two earlier attempts, started beside the ECO's sign-off and the views,
were stopped by this session's memory watchdogs (an STA process of the
``corners`` check was killed), not by a failing check; their results were
discarded. Release 1.0 is the commit of the README that gives these
lines, tagged ``v1.0``; its databases are run 29's.

- The utilization item stays pending. The check holds the floorplan to
  56% within a site and a row in both directions, and the outline is
  frozen, so the figure follows the synthesized area alone. Two more
  synthesis trials of the frozen RTL in this session (Yosys, results not
  kept) join the two of run 28: ABC without a delay target gave 67,114
  cells and 9,455.8 um2 in Yosys's count (the flow's netlist: 67,114
  cells, 9,453.6 um2), and ABC's area mapping (``strash; dch -f; map -a;
  topo``) gave 69,766 cells and 9,517.8 um2, 0.7% more. Neither ABC
  setting moves the figure, and the kit's ``xp`` cells take it to about
  53%. No change was taken into the flow; the best figure is 56.44%.
- The ECO database's setup margin at SS is +6.5 ps, on a path of the
  frozen block that the ECO's route of the whole block moved.
