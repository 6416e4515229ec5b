.. ------------------------------------------------------------------
.. 39_clean_signoff.rst    make signoff of release 1.3 on an empty build/
.. ------------------------------------------------------------------

=======================================================
Run 39: ``make signoff`` of the second mends, clean
=======================================================

Run 39 is one ``make signoff`` on a fresh clone of commit 597f2d9, with
``build/`` a link to an empty folder, run alone at the Makefile's 8
threads and the router's 14. The commit holds the RTL of run 38 (the
two mends of block specification sections 6.8 and 6.10), the crossing
entry of the snapshot reset flag's return in both sign-off
configurations, and the timing ECO's leaf balance in up to three
rounds. It differs from run 38's commit in those two changes and in
the README and run records.

Both databases signed off (SIGNOFF PASS, 28 checks on the frozen
database and 29 on the ECO database), every project check that the
target runs passed, the views of both passed their check, and ``make
release`` then passed the release bars on both. This is release 1.3.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  14:36:46
Synthesis (``1_synth.v``)              14:37:36    50 s
Floorplan                              14:38:44    1 min 8 s
Placement and scan stitching           14:41:11    2 min 27 s
Clock trees, new stitch, hold repair   14:46:01    4 min 50 s
Global route and repair                14:51:34    5 min 33 s
Detailed route and final stage         15:26:33    34 min 59 s
Timing ECO with its route and swaps    16:12:42    46 min 9 s
GDS, project checks, ``signoff run``   16:31:57    19 min 15 s
=====================================  ==========  ===========

The frozen part took 1 h 55 min 11 s (run 38: 2 h 0 min 2 s). The RTL
synthesized to 67,663 cells with 15,474 flops, as in run 38, and the
clock-tree stage reported the same slack as run 38's. From the global
route on the two runs differ by a few ps (the repeatability item of
the README's status). The restitch made eight chains of 15,470 flops,
with 14,198 of 15,462 hops within one clock leaf and 40,634 um of
stitch. Global routing had no overflow before or after its repair. The
detailed route went 31753, 4207, 2989, 83 and 0 violations and the
timing ECO's route 31065, 4208, 3191, 114, 9 and 0.

The following table gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +16.3 (0)         +29.6 / +8.0
Global route, before repair      -74.4 (-2130.3)   -9.4 / -9.8
Global route, after hold repair  +0.2 (0)          +11.3 / +10.0
Global route, end of stage       -20.1 (-39.9)     +17.0 / +1.6
Final stage                      -15.4 (-37.6)     +6.8 / +5.9
Timing ECO, after its route      -58.8 (-58.8)     +10.3 / +8.4
Timing ECO, after its swaps      +16.9 (0)         +10.3 / +7.9
===============================  ================  ===============

The timing ECO's leaf balance inserted 485 delay buffers in three
rounds (331, 113 and 41 early leaves of 1,250), and its repair 255
buffers on 154 nets and 1,303 hold buffers: 2,043 cells added, 23
resized or moved (``reports/7_eco_changes.txt``). After its route one
endpoint missed setup at SS by 58.8 ps. The swap session took four
cells to SLVT and 12 leaf buffers of one late branch
(``clkbuf_leaf_*_clk_root3477_regs``) to their SLVT twins, which
brought setup at SS to +16.9 ps and ``clk`` skew at SS from 64.2 to
54.8 ps (``reports/7_eco_swaps.txt``).

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the figures with run 38's frozen
database, which failed sign-off on the unlisted crossing.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 38                    Run 39
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  1,921                     1,981
Scan hops within one clock leaf        14,198 of 15,462          14,198 of 15,462
Synthesized cells                      67,663                    67,663
Placed cells                           75,988                    76,127
Cell area                              11,776.7 um2              11,789.7 um2
Utilization (sign-off figure)          60.24%                    60.28%
Stitch length, flop to flop            40,634 um                 40,634 um
Wire length                            686,696 um                685,654 um
Power, workload at TT                  169.3 mW                  169.3 mW
Of it in the macros                    146.9 mW                  146.9 mW
Setup func SS / TT / FF (ps)           +4.8 / +118.9 / +167.2    +16.9 / +137.1 / +188.4
Setup shift SS / TT / FF (ps)          +571.7 / +715.9 / +795.7  +562.8 / +707.7 / +789.1
Hold SS / TT / FF (ps)                 +13.6 / +18.8 / +12.5     +10.3 / +17.6 / +7.9
Slew at SS, worst                      282.9 ps                  297.5 ps
Capacitance, worst (FF)                19.98 fF                  20.45 fF
IR drop VDD / VSS                      1.122 / 1.373%            1.108 / 1.372%
clk skew SS / FF (check-clock-trees)   74.5 / 72.3 ps            54.8 / 59.1 ps
clk insertion SS (ps)                  313.8 to 388.2            334.9 to 389.6
clk insertion FF (ps)                  183.2 to 255.5            197.0 to 256.1
apb_pclk skew SS / FF                  5.4 / 5.8 ps              5.3 / 5.7 ps
Port skew clk, func, SS                27.6 ps                   19.3 ps
Sign-off's clock skew figure           70.0 ps                   55.1 ps
Verdict                                FAIL (crossings)          PASS
=====================================  ========================  ========================

The project's checks in the same target pass: ``check-targets`` (12 of
12 on the placed database), ``check-clock-trees`` (12 of 12 on the
frozen database), ``scan-shift`` (15,470 flops in 8 chains, 0
mismatches) and ``four-state``::

    clock trees: clk at SS: 15320 sinks, skew 54.8 ps, insertion 334.9 to 389.6 ps
    clock trees: clk at FF: 15320 sinks, skew 59.1 ps, insertion 197.0 to 256.1 ps

Skew at FF lies 0.9 ps under the 60 ps target. The register arrivals at
FF were read in a scratch OpenROAD session on the frozen database and
its extraction (not kept). The earliest registers at FF are the data
registers of the gated slot ``u_line_path.u_lane2.g_slot[5]`` (197.0
ps) and the latest the bank state registers of ``u_bank1`` and
``u_bank2`` (256.1 ps). The leaf balance and the leaf swaps judge the
arrivals at SS only, where the same slot is not among the earliest.

3. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO on the frozen database of
section 2 from 16:31:57 to 17:36:13 (1 h 4 min 16 s). The netlist patch
added 515 cells and removed 104 (``reports/8_1_patch.txt``), and the
stage's repairs brought the added cells to 644, with one cell resized
in place (``reports/8_write_queue_changes.txt``). None of the signed-off
block's 82,116 cells moved. The new paths had +65.5 ps of setup at SS
on placement estimates and +37.8 ps on the global route after their
repair, with the warnings of missing routes (EST-0350) of the README's
status. The route of the whole block went 32906, 5459, 4139, 350, 147,
146, 87, 87, 19, 19, 19, 10, 10 and 0 violations, and read +7.2 ps of
setup and +12.7 ps of hold at SS on its extraction. The swap session
changed no cell, with ``clk`` skew at SS at 53.1 ps, and left one pin
over the flow's 304 ps slew margin (``reports/8_write_queue_swaps.txt``).

``signoff run signoff/sakai_pbm_eco.toml --record`` (within ``make
signoff-eco``)::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed with 0 changes to ports, pins, pin order, outline and
placement, and every name of the exceptions that ``make eco-except``
wrote in the build (104 removed cells) matched a change. The following
table compares the figures with run 38's ECO database.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 38, ECO database      Run 39, ECO database
=====================================  ========================  ========================
Cells added, removed                   695, 104                  644, 104
Synthesized cells (patched RTL)        68,016                    68,016
Placed cells                           76,579                    76,667
Cell area                              11,846.7 um2              11,854.0 um2
Utilization (sign-off figure)          60.44%                    60.46%
Wire length                            711,997 um                709,636 um
Power, workload at TT                  169.4 mW                  169.3 mW
Setup func SS / TT / FF (ps)           +9.4 / +118.8 / +166.3    +7.2 / +132.0 / +185.1
Setup shift SS / TT / FF (ps)          +572.0 / +716.1 / +795.8  +561.8 / +706.9 / +788.4
Hold SS / TT / FF (ps)                 +14.8 / +19.4 / +12.6     +12.7 / +14.1 / +7.7
Slew at SS, worst                      291.5 ps                  305.5 ps
IR drop VDD / VSS                      1.123 / 1.373%            1.109 / 1.372%
clk skew SS / FF (check-clock-trees)   72.8 / 71.0 ps            53.1 / 59.5 ps
Port skew clk, func, SS                24.8 ps                   20.6 ps
Mutants caught (all, control)          28 of 30, 19 of 20        28 of 30, 19 of 20
Verdict                                FAIL (crossings)          PASS
=====================================  ========================  ========================

``check-clock-trees`` (12 of 12) and ``scan-shift`` (15,470 flops in 8
chains) passed on the ECO database::

    clock trees: clk at SS: 15320 sinks, skew 53.1 ps, insertion 337.5 to 390.6 ps
    clock trees: clk at FF: 15320 sinks, skew 59.5 ps, insertion 197.5 to 256.9 ps

The route of the whole block moved ``clk`` skew by -1.7 ps at SS and
+0.4 ps at FF, which leaves 0.5 ps under the target at FF.

4. Views
========

The views of both databases were built from 17:54:00 to 17:59:40 (5 min
40 s), and ``scripts/check_views.py`` passed on both (``VIEW CHECK
PASS``). ``make signoff`` ended at 17:59:40 with exit status 0, after 3
h 22 min 54 s. The port slack of the ECO database against the frozen
one under the hand-off SDC (``build/views/eco/port_slack.txt``)::

    mode   corner  ports  moved  largest move (ps)
    func   SS        716    391  -15.1 rnd_head_rsp_addr[11] setup
    func   TT        716    154  -9.7 rnd_head_rsp_addr[18] setup
    func   FF        716     82  -7.3 rnd_head_rsp_addr[18] setup
    shift  SS        716    147  -14.5 rnd_head_rsp_addr[11] setup
    shift  TT        716     97  -9.2 rnd_head_rsp_addr[18] setup
    shift  FF        716     89  -8.0 scan_in[3] setup

5. Release bars
===============

``make release`` ran alone in the same clone after ``make signoff``,
from 18:01:05 to 18:26:25 (25 min 20 s), with the figures that ``make
signoff`` had recorded in the clone's ``runs/signoff.csv``, which is the
file committed with this record::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check passed 18 of 18 items on each.

6. Not done
===========

The leaf balance and the leaf swaps judge ``clk`` arrivals at SS only,
and skew at FF (59.1 and 59.5 ps) was not a goal of either, so a
rebuild may miss it at FF (README, status). The write-queue ECO's hold
cells were not counted. No layout of the trial of run 38 was used here.
