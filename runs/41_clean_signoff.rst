.. ------------------------------------------------------------------
.. 41_clean_signoff.rst    make signoff of release 1.4 on an empty build/
.. ------------------------------------------------------------------

=======================================================
Run 41: ``make signoff`` of the three mends, clean
=======================================================

Run 41 is one ``make signoff`` on a fresh clone of commit a3be04e, with
``build/`` a link to an empty folder, run alone at the Makefile's 8
threads and the router's 14, from 22:32:31. The commit holds the RTL of
run 40 (the two mends of release 1.2's faults and the pair hold) and
the three flow fixes of run 40's record: the row cut one row further
from the macros' top and bottom edges, the wire split of loads whose
slew the wire sets, and the long-net hold round of the timing ECO. The
first 14 minutes of a run of commit c21f645, which has the same flow up
to the timing ECO, were stopped and thrown away when the hold round's
net lookup was mended, and this run started again from an empty
``build/``. A CI rehearsal of commit a3be04e ran beside its first 13
minutes.

The frozen database signed off (SIGNOFF PASS, 28 checks) and every
project check in the target passed. The write-queue ECO database failed
its sign-off on one pin's slew, so the run is not a release, and
``make release`` was not run.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  22:32:31
Synthesis (``1_synth.v``)              22:33:30    59 s
Floorplan                              22:34:38    1 min 8 s
Placement and scan stitching           22:36:47    2 min 9 s
Clock trees, new stitch, hold repair   22:41:05    4 min 18 s
Global route and repair                22:45:53    4 min 48 s
Detailed route and final stage         23:15:14    29 min 21 s
Timing ECO with its route and swaps    23:57:15    42 min 1 s
GDS, project checks, ``signoff run``   00:15:38    18 min 23 s
=====================================  ==========  ===========

The frozen part took 1 h 43 min 7 s (run 39: 1 h 55 min 11 s). The RTL
synthesized to 67,758 cells with 15,478 flops, as in run 40. The
restitch made eight chains of 15,474 flops, with 14,204 of 15,466 hops
within one clock leaf and 40,471 um of stitch. Global routing had no
overflow before or after its repair. The detailed route went 30112,
4266, 2855, 98, 6 and 0 violations and the timing ECO's route 30745,
4397, 3095, 79, 11, 11 and 0.

The following table gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +20.7 (0)         +24.2 / +9.1
Global route, before repair      -96.2 (-2207.1)   -7.2 / -10.8
Global route, after hold repair  -39.8 (-88.1)     +23.8 / +10.0
Global route, end of stage       -22.5 (-86.2)     +24.4 / +5.1
Final stage                      +5.1 (0)          +7.5 / -4.8
Timing ECO, after its route      +3.5 (0)          +12.8 / +12.1
Timing ECO, after its swaps      +3.5 (0)          +12.8 / +12.1
===============================  ================  ===============

The timing ECO added 1,889 cells (``reports/7_eco_changes.txt``): 395
leaf balance buffers in three rounds (291, 80 and 24 early leaves of
1,248), one wire split buffer, 250 repair buffers and 1,243 hold
buffers. The wire split took 49 loads of the scan enable net ``net3318``.
The first hold round kept 5,058 nets whole and inserted 1,236 hold
cells, ending under its margin on some endpoints (RSZ-0064), and the
second inserted 7. The swap session changed no cell on a data path,
found no pin over the flow's 304 ps margin, and swapped five late leaf
buffers to SLVT, which brought ``clk`` skew at SS from 63.3 to 55.8 ps
(``reports/7_eco_swaps.txt``).

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the figures with run 39 (release 1.3) and
run 40, which failed.

=====================================  ========================  ========================  ========================
Item (sign-off unless named)           Run 39                    Run 40                    Run 41
=====================================  ========================  ========================  ========================
Hold cells (``make flow-hold-cells``)  1,981                     2,090                     1,855
Synthesized cells                      67,663                    67,758                    67,758
Placed cells                           76,127                    76,093                    76,037
Cell area                              11,789.7 um2              11,790.9 um2              11,785.2 um2
Utilization (sign-off figure)          60.28%                    60.28%                    60.27%
Wire length                            685,654 um                678,960 um                682,723 um
Power, workload at TT                  169.3 mW                  169.2 mW                  169.1 mW
Setup func SS / TT / FF (ps)           +16.9 / +137.1 / +188.4   -45.2 / +90.3 / +168.4    +3.5 / +136.9 / +189.6
Hold SS / TT / FF (ps)                 +10.3 / +17.6 / +7.9      +14.3 / +17.0 / +12.6     +12.8 / +14.0 / +12.1
Slew, worst                            297.5 ps at SS            339.6 ps at FF            277.7 ps at SS
Capacitance, worst (FF)                20.45 fF                  not read                  20.81 fF
IR drop VDD / VSS                      1.108 / 1.372%            2.016 / 1.372%            1.080 / 1.372%
clk skew SS / FF (check-clock-trees)   54.8 / 59.1 ps            57.1 / 52.4 ps            55.8 / 59.4 ps
Port skew clk, func, SS / FF           19.3 / 17.2 ps            not read                  20.3 / 24.1 ps
Verdict                                PASS                      FAIL (ir, slack,          PASS
                                                                 electrical)
=====================================  ========================  ========================  ========================

The worst ``VDD`` point moved from run 40's clock buffer under the
descriptor macro to ``macro_clock_buffer_14`` (129.06, 49.95 um), and
the worst ``VSS`` point is ``macro_clock_buffer_18`` (94.39, 83.70 um).
The project's checks in the same target pass: ``check-targets`` (12 of
12), ``check-clock-trees`` (12 of 12), ``scan-shift`` (15,474 flops in 8
chains, 0 mismatches) and ``four-state``::

    clock trees: clk at SS: 15324 sinks, skew 55.8 ps, insertion 328.6 to 384.3 ps
    clock trees: clk at FF: 15324 sinks, skew 59.4 ps, insertion 192.9 to 252.3 ps

Setup at SS holds +3.5 ps, less than release 1.3's +16.9 ps, and ``clk``
skew at FF lies 0.6 ps under the 60 ps target, as in release 1.3.

3. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO on the frozen database
from 00:15:38. The netlist patch added 441 cells
(``reports/8_1_patch.txt``), and the stage's repairs brought the added
cells to 493, with 35 removed and none of the signed-off block's cells
moved (``reports/8_write_queue_changes.txt``). The new paths had +142.0
ps of setup at SS on placement estimates and +48.6 ps on the global
route after their repair. The route of the whole block went 32648,
5580, 4082, 505, 238, 206, 126, 123, 44, 35, 31, 29, 28, 28, 4, 4, 1, 1,
1 and 0 violations and ended at 01:29. The swap session changed no cell,
with ``clk`` skew at SS at 55.2 ps, and left four pins over the flow's
304 ps margin (``reports/8_write_queue_swaps.txt``).

``signoff run signoff/sakai_pbm_eco.toml --record`` (within ``make
signoff-eco``)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst eco_wq_093354/B 0.3272 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_wq_093354/B 0.3272 ns (at most 0.32)
    SIGNOFF FAIL sakai_pbm_eco (not signed off): 28 passed; failed: electrical

Every other check passed, ``frozen`` among them (0 changes to ports,
pins, pin order, outline and placement), and so did
``check-clock-trees`` (55.2 ps at SS and 58.8 ps at FF) and
``scan-shift``. Setup read +2.0 ps at SS, hold +12.3 ps at SS and +11.3
ps at FF, and the drops 1.08% on ``VDD`` and 1.37% on ``VSS``.

The pin was read in a scratch OpenROAD session on the ECO database and
its extraction (not kept). It is input B of a new XOR of the tag
compare at (138.8, 89.4 um). Its net ``_013451_`` is driven by the QN
pin of the signed-off tag register ``u_line_path.g_tag[12].tag[11]``
(SDFHx1) at (122, 59 um), which also drives two loads beside it, over
22.6 fF of wire. The driver's own slew is 317.6 ps at SS (rise), so the
register's drive, not the last stretch of wire, sets it. The ECO's
repair holds every signed-off cell and the swap session leaves
registers alone, so neither changed it. Run 39 had the same kind of pin
at 305.5 ps (``eco_wq_092159/B``).

4. Not done
===========

``make release`` was not run and no tag was made. The views of this
run were not read for the integration notes, which stay those of
release 1.3. The write-queue ECO's slew is the next work: a
buffer at the tag register for the compare's load, or the compare's
cells placed nearer the tags, then one more ``make signoff``.

