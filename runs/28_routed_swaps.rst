.. ------------------------------------------------------------------
.. 28_routed_swaps.rst    Threshold swaps after the routed stages' route
.. ------------------------------------------------------------------

=================================================
Run 28: threshold swaps after the routed stages
=================================================

Run 28 is one ``make signoff`` in the clean checkout of run 26, after the
new last session of the timing ECO on run 26's routed database. Both the
frozen and the write-queue ECO databases end with SIGNOFF PASS.

1. What was open
================

Two items were open after runs 26 and 27, both left by a route from
guides that runs after the stage's last repair:

- Run 26's timing ECO (``7_eco``) routed the whole block again and left
  two clock-gate enables over the 320 ps slew limit at SS, where runs 21
  and 24 had 288.6 ps (sign-off, electrical)::

      slew/func/SS  2 pins over; worst u_line_path.g_tag[9].u_gate.u_icg/ENA
                    0.338 ns (at most 0.32), u_line_path.u_lane3.g_slot[9].u_gate.u_icg/ENA
                    0.3378 ns (at most 0.32)

- Run 27's write-queue ECO routed the whole block again and took ``clk``
  skew at SS from 56.0 to 60.2 ps against the plan's 60 ps
  (``make check-clock-trees``).

2. Diagnosis
============

Both were read on the routed databases and their extraction in
OpenROAD sessions of 4 threads (scripts not kept):

- Both enables sit on one net, ``u_line_path.g_tag[9].u_gate.enable``,
  driven by ``_071701_`` (AND3x1, LVT) at (95, 61) um with loads at
  (116, 47), (116, 43) and (94, 49) um: 22.9 fF of wire and 24.3 fF in
  all. The driver's output slew is 318.4 ps and the far pins read
  338.0 ps, the figure that sign-off gives. The path has +569.7 ps of
  setup, so only the slew is short.
- Of 15,290 register clock pins on run 27's database, the five driven by
  one balance leaf, ``leaf_balance9351`` (BUFx4, LVT), arrive at 370.0 to
  373.5 ps at SS; the next latest leaf ends at 365.3 ps and the earliest
  register at 313.3 ps. Without that leaf the spread is 52.0 ps.

Neither stage repairs anything after its route, and neither fix needs a
new wire: each LVT cell of the kit has an SLVT twin with the same outline
and pins.

3. Fix
======

Commit ed4d6cb adds ``flow/routed_swaps.tcl`` and makes it the last
session of both routed stages (``flow/eco_swaps.tcl`` for the timing ECO,
the ``routed`` session of ``flow/eco_change.tcl`` for the write-queue
ECO). On the extraction it:

- swaps the drivers of pins over 304 ps (5% under the limit) and the
  cells on paths that miss setup at SS to their SLVT twins, the ECO's new
  cells first, and gives back the LVT master to a swapped cell on a path
  that then misses hold;
- swaps each ``clk`` leaf buffer whose registers arrive more than 55 ps
  after the earliest register to its SLVT twin, until the spread is
  within 55 ps, and undoes those swaps if a corner's setup or hold slack
  falls below zero;
- writes the database, DEF and netlist again when a master changed. The
  extraction stands, since no wire changes.

Trial on copies of the two databases (4 threads each, results not kept):

=========================================  ==============  ==============
Item                                       Run 26 7_eco    Run 27 ECO
=========================================  ==============  ==============
Cells swapped for slew or setup            1               0
Pins over 304 ps after the swaps           0               0
``clk`` leaf buffers swapped               1               1
``clk`` skew at SS before / after (ps)     56.0 / 53.5     60.2 / 52.1
Setup SS before / after (ps)               +13.8 / +13.8   +2.0 / +2.0
Hold SS before / after (ps)                +11.2 / +6.0    +11.5 / +11.5
Hold FF before / after (ps)                +6.4 / +6.4     +5.6 / +5.6
=========================================  ==============  ==============

4. Run 28
=========

Run 28 is the new session on run 26's routed ``7_eco`` in the clean
checkout of run 26, pulled to commit ed4d6cb, and then ``make signoff``
there. The stages up to ``6_final`` and the route session of ``7_eco``
were not run again: their scripts did not change in content, only
``flow/sakai_pbm/setup.tcl`` gained the two swap settings, so their
outputs were marked up to date (``make -t``). The swap session took
3 min 23 s (02:40:19 to 02:43:42, 8 threads); the sign-off run 1,235 s.

The session swapped ``_071701_`` to AND3x1 SLVT and the leaf buffer
``clkbuf_leaf_669_clk_root3553_regs`` to BUFx8 SLVT::

    cells swapped to SLVT (set 1)                         1
    swaps undone for hold                                 0
    pins over 304 ps after the swaps                      0
    clk leaf buffers swapped to SLVT                      1
    clk leaf swaps undone for slack                       0
    clk skew at SS before (ps)                         56.0
    clk skew at SS after (ps)                          53.5

Sign-off (``signoff run signoff/sakai_pbm.toml --record``)::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ========================  ========================
Item (sign-off unless named)          Run 26                    Run 28
====================================  ========================  ========================
Setup func SS / TT / FF (ps)          +13.8 / +118.5 / +175.7   +13.6 / +122.4 / +177.2
Setup shift SS / TT / FF (ps)         +796.9 / +880.5 / +923.9  +796.9 / +880.5 / +923.9
TNS, every mode and corner            0                         0
Hold SS / TT / FF (ps)                +11.2 / +14.6 / +6.4      +6.0 / +9.9 / +6.4
Slew at SS, worst                     338.0 ps (2 over 320)     298.0 ps (0 over)
Capacitance, worst                    20.51 fF                  20.51 fF
DRC deck / router violations          0 / 0                     0 / 0
IR drop VDD / VSS                     1.163 / 1.373%            1.163 / 1.373%
Power (TT, workload)                  169.1 mW                  169.1 mW
clk skew SS / FF (check-clock-trees)  56.0 / 51.1 ps            53.5 / 49.4 ps
clk insertion SS / FF (ps)            365.5 / 235.5             363.0 / 233.8
apb_pclk skew SS / FF                 4.1 / 4.1 ps              4.1 / 4.1 ps
Port skew clk, SS, worst mode         26.4 ps                   26.5 ps
Verdict                               FAIL                      PASS
====================================  ========================  ========================

The worst setup path at SS is ``m_axi_wready`` to
``u_line_path.u_lane0.u_w_gate.u_icg/ENA`` (+13.6 ps), and the worst hold
path at SS ``line_data[8]`` to the scan input of
``u_line_path.u_lane0.g_slot[10].slot_data[18]`` (+6.0 ps): that leaf
buffer's registers now launch about 2.5 ps earlier. The project's checks
in the same ``make signoff``: ``check-clock-trees`` passes (12 of 12),
``scan-shift`` passes (15,435 flops in 8 chains), ``four-state`` passes,
and ``check-targets`` fails utilization at the floorplan, 56.44% against
56%, as before.

The routed picture (``runs/sakai_pbm_routed.png``) is run 26's database;
run 28 changed two masters and no wire or place.

This database was not made by one ``make signoff`` from an empty
``build/``: it is run 26's route with the new last session.

5. Write-queue ECO in the same make signoff
===========================================

The ``make signoff`` of run 28 went on to ``make handoff``: the
write-queue ECO on the database above (scripts of commit ed4d6cb), its
sign-off run, and the views of both databases. Its start differs from
run 27's by the two swapped masters, and every step up to the route
repeated run 27's figures: 754 cells added (519 from the netlist patch,
235 repair buffers), 106 removed, 2 resized in place, 0 moved, 79 cells
with pins reconnected, 1,098 nets with new global routes; new paths
+40.9 ps at SS on the global route after its repair. The route of the
whole block from its guides (14 threads, 1 h 10 min 36 s, peak 35.3 GB)
went 33131, 5288, 3829, 92, 6, 6 and 0 violations, as in run 27.

The last session found no cell to swap for slew or setup and one late
leaf, the same one as in the trial::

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

=========================================  ========================  ========================
Item (sign-off unless named)               Run 27                    Run 28 ECO
=========================================  ========================  ========================
Setup func SS / TT / FF (ps)               +2.2 / +105.1 / +164.4    +3.8 / +103.7 / +164.5
Setup shift SS / TT / FF (ps)              +797.6 / +881.0 / +924.3  +797.6 / +881.0 / +924.3
TNS, every mode and corner                 0                         0
Hold SS / TT / FF (ps)                     +11.5 / +15.3 / +5.6      +6.8 / +10.5 / +5.6
Slew at SS, worst                          300.5 ps                  300.5 ps
DRC deck / router violations               0 / 0                     0 / 0
IR drop VDD / VSS                          1.157 / 1.373%            1.157 / 1.373%
Power (TT, workload)                       169.2 mW                  169.2 mW
Cells added / removed / resized / moved    754 / 106 / 3 / 0         754 / 106 / 3 / 0
clk skew SS / FF (check-clock-trees)       60.2 / 50.2 ps            52.1 / 49.0 ps
clk insertion SS / FF (ps)                 373.5 / not recorded      365.4 / 234.1
apb_pclk skew SS / FF                      4.2 / 4.1 ps              4.2 / 4.1 ps
Port skew clk, worst mode                  33.1 ps                   25.5 ps
Frozen ports, pins, order, outline, place  0 changes                 0 changes
Verdict                                    PASS                      PASS
=========================================  ========================  ========================

The worst setup figure at SS is the output path from
``u_core_reset_sync.released`` to ``m_axi_awvalid`` (+3.8 ps); the worst
internal path is ``u_bank3.a1_op[0]`` to ``u_bank3.a1_hit_a2`` (+10.7 ps).
The worst hold path at SS is the same scan hop as on the frozen database
(+6.8 ps), and at FF ``u_bank0.a3_index[0]`` to the scan input of
``line_data[688]`` (+5.6 ps). The project's checks on the ECO database:
``check-clock-trees`` passes (12 of 12), ``scan-shift`` passes (15,435
flops in 8 chains).

``make views`` then built the views of both databases: ``VIEW CHECK
PASS`` on each, and the ECO database has the frozen database's pins. Port
slack under the hand-off SDC moved by more than 1 ps on 80 to 563 of the
716 ports, by at most -16.4 ps (``m_axi_awvalid`` setup, func, SS),
against -21.5 ps (``m_axi_awaddr[9]``) in run 27, whose late leaf drove
the address registers.

``runs/sakai_pbm_eco_routed.png`` and ``runs/sakai_pbm_eco_area.png``
were drawn again by ``make eco-image`` and came out byte for byte as run
27's.

6. Time and what stays open
===========================

The script of run 28 ran from 02:40:19 to 05:28:33 (2 h 48 min 14 s):
the swap session, the GDS, the project's checks and the sign-off run of
the frozen database (20 min 35 s of sign-off), the ECO (patch and global
route 10 min, route 1 h 11 min, last session, GDS), its checks and
sign-off run, and the views. ``make signoff`` ends with exit status 2,
because ``check-targets`` fails utilization (pending).

- Both configurations sign off, but not from one ``make signoff`` on an
  empty ``build/``: the frozen stages up to the timing ECO's route are
  run 26's. A clean run of the whole target (about 7 h by runs 26 and 28)
  is still to be made, and release 1.0 waits for it.
- The utilization item stays pending. The check holds the floorplan to
  56% within a site and a row in both directions, and the outline is
  frozen, so the figure follows the synthesized area alone. Two
  synthesis trials of the frozen RTL (Yosys, results not kept) measured
  that area: ABC's delay target at 1,000 ps in place of 900 ps gave the
  same netlist (67,114 cells, 9,453.6 um2), and the kit's ``xp`` cells
  allowed gave 66,435 cells and 8,272.8 um2 (12.5% less), which would put
  the floorplan near 53%, as far under the figure as it is now over.
  Neither was taken into the flow.
- The ECO's output setup margin at SS is 3.8 ps.
- ``make release`` ran after run 28, in the same checkout at commit
  34a4699 (05:33 to 06:26): ``SIGNOFF PASS sakai_pbm: 29 passed`` and
  ``SIGNOFF PASS sakai_pbm_eco: 30 passed`` under the release bars.
  Release 1.0 was not declared, because the databases do not come from
  one ``make signoff`` on an empty ``build/``.
