.. ------------------------------------------------------------------
.. 44_clean_signoff.rst    make signoff with the tracker's want mask
.. ------------------------------------------------------------------

=================================================
Run 44: ``make signoff`` with the want mask
=================================================

Run 44 is one ``make signoff`` on a fresh clone of commit 8bd0c75, with
``build/`` a link to an empty folder, run at the Makefile's 8 threads and
the router's 14, from 03:51:29. The commit holds release 1.4's flow and
the tracker mend of commit dc0ce1c: during the pair hold, a class that a
bank has just been given no longer counts as wanted, and list-start pairs
are formed one at a time (block specification, section 6.7). It also
lists the directed run ``descriptors_out_parked_refill`` in both sign-off
configurations' extra bench.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  03:51:29
Synthesis (``1_synth.v``)              03:53:14    1 min 45 s
Floorplan                              03:55:29    2 min 15 s
Placement and scan stitching           03:59:44    4 min 15 s
Clock trees, new stitch, hold repair   04:07:42    7 min 58 s
Global route and repair                04:17:42    10 min 0 s
Detailed route and final stage         05:08:08    50 min 26 s
Timing ECO with its route and swaps    06:15:20    67 min 12 s
GDS, project checks, ``signoff run``   06:45:33    30 min 13 s
=====================================  ==========  ===========

The frozen part took 2 h 54 min 4 s, an hour more than run 43's. One
``make bench-directed`` and four builds of the directed bench, at 4
threads each, ran beside it until about 04:30, and the detailed route and
the timing ECO stage took 50 and 67 minutes, against 31 and 47 in run 43.
The following table gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +19.4 (0)         +28.2 / +9.2
Global route, before repair      -92.7 (-2095.6)   +2.3 / -12.4
Global route, after hold repair  +1.4 (0)          +26.0 / +10.0
Global route, end of stage       -16.8 (-16.8)     +30.2 / -4.1
Final stage                      -12.4 (-46.4)     +16.0 / -5.5
Timing ECO, after its route      +0.8 (0)          +35.8 / +10.1
Timing ECO, after its swaps      +8.0 (0)          +31.7 / +10.1
===============================  ================  ===============

The timing ECO added 2,099 cells and resized or moved 17
(``reports/7_eco_changes.txt``): 282 leaf balance buffers in three
rounds (243, 35 and 4 early leaves of 1,249), 260 buffers on 161 nets
for 170 slew and 19 capacitance violations, and 1,557 hold cells in two
rounds, the first leaving 3 endpoints under its margin (RSZ-0064). The
setup repair resized 5 cells for 4 failing endpoints, and the wire split
took no net. The swap session took ``clk`` skew at SS from 68.4 to
54.6 ps with 16 tree cells swapped to SLVT and no data-path cell
(``reports/7_eco_swaps.txt``). The route of the whole block went 30815,
4518, 3023, 76, 10, 10 and 0 violations.

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the frozen database with run 43's.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 43                    Run 44
=====================================  ========================  ========================
Synthesized cells                      68,158                    67,741
Hold cells (``make flow-hold-cells``)  2,246                     2,283
Placed cells                           76,776                    76,343
Cell area                              11,843.3 um2              11,820.4 um2
Utilization (sign-off figure)          60.43%                    60.37%
Wire length                            686,842 um                685,068 um
Power, workload at TT                  169.0 mW                  169.1 mW
Setup func SS / TT / FF (ps)           +20.0 / +117.5 / +168.7   +8.0 / +122.6 / +172.4
Hold SS / TT / FF (ps)                 +24.7 / +20.6 / +8.8      +31.7 / +19.3 / +10.1
Slew, worst                            264.0 ps at SS            276.2 ps at SS
Capacitance, worst (FF)                20.59 fF                  21.48 fF
IR drop VDD / VSS                      1.162 / 1.374%            1.061 / 1.373%
clk skew SS / FF (check-clock-trees)   54.3 / 55.4 ps            54.6 / 53.6 ps
Port skew clk, func, SS / FF           31.2 / 30.5 ps            22.3 / 22.3 ps
Verdict                                PASS                      PASS
=====================================  ========================  ========================

The worst setup path at SS runs from the tracker's ``close_pointer[0]``
to the descriptor macro's address (+8.0 ps). Every project check in the
target passed: ``check-targets`` (12 of 12), ``check-clock-trees`` (12 of
12), ``scan-shift`` (15,474 flops in 8 chains, 0 mismatches) and
``four-state``::

    clock trees: clk at SS: 15324 sinks, skew 54.6 ps, insertion 283.4 to 337.9 ps
    clock trees: clk at FF: 15324 sinks, skew 53.6 ps, insertion 176.4 to 230.0 ps

The bench, coverage and mutants checks counted ten of the directed
bench's runs as an extra bench, ``descriptors_out_parked_refill`` among
them. Coverage read 99.62% of lines and 99.23% of branches, and the
mutants check caught 28 of 30 overall and 19 of 20 in control logic, with
the same three survivors as run 43.

3. Write-queue ECO
==================

``make handoff`` took the write-queue ECO on the frozen database from
06:45. The netlist patch added 510 cells (``reports/8_1_patch.txt``).
The new paths read -48.5 ps of setup at SS on placement estimates before
their repair and +103.0 ps after it. The repair on placement estimates
gave 15 signed-off nets a buffer of their own beside their driver for
their new loads, among them ``u_tracker.free_open`` with 35 new loads.
The global route's estimate then found 11 slow boundary nets, and its
repair split 5 more, 20 in all, leaving the new paths at +54.8 ps
(``reports/8_write_queue_placement.txt``). The stage added 582 cells and
removed 106, and moved none of the signed-off block's cells
(``reports/8_write_queue_changes.txt``). The route of the whole block
went 32382, 5132, 3670, 237, 6, 2, 2 and 0 violations, and the GDS was
written at 08:08:01. The swap session found no pin over the flow's
304 ps margin and swapped two clock tree cells, with ``clk`` skew at SS
from 55.8 to 52.5 ps (``reports/8_write_queue_swaps.txt``).

The sign-off run of ``make signoff-eco``, and a ``signoff run
--release`` of the ECO configuration started beside it, were stopped at
08:50, after their slack checks had passed, when the session that had
started them was restarted. ``make handoff`` was run again in the same
clone from 08:51. It rebuilt nothing, since its inputs were unchanged,
and ran the ECO database's checks and sign-off again::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, ``frozen`` among them (0 changes to ports, pins, pin
order, outline and placement), and so did ``check-clock-trees`` (52.5 ps
at SS and 51.0 ps at FF) and ``scan-shift``. The worst setup path at SS
runs from bank 1's ``sweep_done`` to the overflow controller's
``slot_index`` (+7.3 ps).

The following table compares the ECO database with run 43's.

=====================================  ========================  ========================
Item (sign-off)                        Run 43                    Run 44
=====================================  ========================  ========================
Cells added / removed / moved          505 / 106 / 0             582 / 106 / 0
Boundary nets split                    15                        20
Placed cells                           77,175                    76,819
Setup func SS / TT / FF (ps)           +18.9 / +117.3 / +168.8   +7.3 / +121.2 / +171.0
Hold SS / TT / FF (ps)                 +24.9 / +19.0 / +9.0      +30.0 / +21.8 / +12.8
Slew, worst at SS                      274.2 ps                  293.5 ps
Capacitance, worst (FF)                20.43 fF                  21.86 fF
IR drop VDD / VSS                      1.161 / 1.374%            1.061 / 1.373%
clk skew SS / FF (check-clock-trees)   54.5 / 55.6 ps            52.5 / 51.0 ps
Verdict                                FAIL (stale rows)         PASS
=====================================  ========================  ========================

The second ``make handoff`` also built the views of both databases, and
``scripts/check_views.py`` passed on each, with the hand-off models' port
slack within 0.01 ps of the databases'. The ECO moved the port slack of
273 ports by more than 1 ps at SS in ``func``, by up to -13.7 ps
(``rnd_head_rsp_addr[18]``, setup).

4. Release
==========

In the run's clone, ``signoff run --release`` of the frozen
configuration ran from 06:46, beside the ECO stage::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same command of the ECO configuration ran again from 09:16, once the
second ``make handoff`` had written the ECO database's figures::

    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both databases are signed off against the same limits, and every project
check passed on both. Release 1.5 is tagged on the commit that records
this run, whose design files equal 8bd0c75's.

5. Not checked
==============

The ECO database's sign-off pass comes from ``make handoff`` run again
in the same clone after the stop, not from the first ``make signoff``
alone. The views were built by that second ``make handoff``. The CI
rehearsal of commit 3575327, which records this run, passed in 25 min 4
s beside no other job. The rising clock-to-output of ``m_axi_awvalid``
in the ``func`` models reads 642.2 ps at SS, against 548.5 ps in run
43's, with +71.7 ps of setup under the hand-off SDC at SS. The cause of
that change was not looked into. The gate swap was tried on one
placement, and ``clk`` skew stands 5.4 to 9.0 ps under the plan's 60 ps
on both databases. The load split's 256 ps threshold was set from run
41's figures alone.
