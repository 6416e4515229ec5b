.. ------------------------------------------------------------------
.. 42_clean_signoff.rst    make signoff of the formation mend
.. ------------------------------------------------------------------

=========================================================
Run 42: ``make signoff`` of the tracker's formation mend
=========================================================

Run 42 is one ``make signoff`` on a fresh clone of commit e4f638c, with
``build/`` a link to an empty folder, from 06:46:10. The commit adds two
changes to run 41's: the tracker joins a free descriptor only into a pair
of a class that a bank without the pair hold wants while the hold is up
(block specification, section 6.7), and the write-queue ECO gives the new
loads of a slow signed-off net a buffer of their own beside the driver.
A CI rehearsal, the directed bench and scratch timing sessions ran
beside it, so its stage times do not compare with run 41's.

The frozen database signed off (SIGNOFF PASS, 28 checks), but two of the
project's checks failed on it: ``check-clock-trees`` (``clk`` skew
80.5 ps at SS and 67.9 ps at FF) and ``scan-shift`` (no model of a clock
gate that the leaf swaps had swapped to SLVT). The run was stopped at
09:27 in the write-queue ECO's detailed route, so that run 43 could start
with the mends below.

1. Directed run of the mend
===========================

The directed run ``descriptors_out_ended_banks_pairs`` now switches one
list each into chunk classes 1, 2 and 3 in banks 0 and 1 with no
descriptor free, ahead of its list starts there. On the tracker of commit
8352206 it ends on its own message::

    ERROR cycle 445055 (474428710): descriptors_out_ended_banks_pairs: no notice 1 within 15000 cycles of the fetch of (0, 1), 2 partial renders since, STATUS 00000015, 0 free descriptors, 7123 free units

On commit e4f638c it passes::

    descriptors_out_ended_banks_pairs: 0 free descriptors at the fetch of (0, 1), notice 1 302 cycles after it with 1 partial renders of pass 1 between, 6 bins partially rendered in pass 2, lists fetched and freed, 444297 cycles

The other eight directed runs and the main bench's twelve pass on
e4f638c, with 3.485 appends and 0.836 lines a cycle in ``workload``, as
before.

2. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  06:46:10
Synthesis (``1_synth.v``)              06:47:46    1 min 36 s
Floorplan                              06:49:39    1 min 53 s
Placement and scan stitching           06:53:02    3 min 23 s
Clock trees, new stitch, hold repair   06:59:43    6 min 41 s
Global route and repair                07:09:11    9 min 28 s
Detailed route and final stage         07:58:26    49 min 15 s
Timing ECO with its route and swaps    08:47:44    49 min 18 s
GDS, project checks, ``signoff run``   09:03:48    16 min 4 s
=====================================  ==========  ===========

The RTL synthesized to 68,158 cells (run 41: 67,758). The following table
gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +12.2 (0)         +17.1 / +9.2
Global route, before repair      -169.3 (-32296.9) -51.5 / -39.8
Global route, after hold repair  -70.9 (-122.7)    +30.2 / +10.0
Global route, end of stage       -69.6 (-1887.8)   +18.2 / +1.9
Final stage                      -83.7 (-2498.1)   +1.4 / -8.6
Timing ECO, after its route      +16.4 (0)         +9.3 / -2.0
Timing ECO, after its swaps      +16.4 (0)         +15.0 / +0.3
===============================  ================  ===============

The global route ended 47 ps worse than run 41's, on the line path's
write select (``w_select_after``), where an AND3x1 drove 27.7 fF at
353 ps of slew. The timing ECO repaired 207 slew and 15 capacitance
violations and setup to +10.1 ps before its route, and added 1,725 cells
(``reports/7_eco_changes.txt``), 1,352 of them hold cells. Its leaf
balance added 104 delay buffers in three rounds, and its swap session
took ``clk`` skew at SS from 113.2 to 80.5 ps with 54 tree cells swapped
to SLVT, five of them clock gates (``reports/7_eco_swaps.txt``).

3. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ========================  ========================
Item (sign-off unless named)           Run 41                    Run 42
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  1,855                     2,171
Synthesized cells                      67,758                    68,158
Placed cells                           76,037                    76,486
Cell area                              11,785.2 um2              11,813 um2
Wire length                            682,723 um                687,540 um
Power, workload at TT                  169.1 mW                  169.1 mW
Setup func SS / TT / FF (ps)           +3.5 / +136.9 / +189.6    +16.4 / +147.7 / +194.9
Hold SS / TT / FF (ps)                 +12.8 / +14.0 / +12.1     +15.0 / +6.8 / +0.3
Slew, worst                            277.7 ps at SS            291.7 ps at SS
Capacitance, worst (FF)                20.81 fF                  20.76 fF
IR drop VDD / VSS                      1.080 / 1.372%            1.067 / 1.374%
clk skew SS / FF (check-clock-trees)   55.8 / 59.4 ps            80.5 / 67.9 ps
Port skew clk, func, SS / FF           20.3 / 24.1 ps            27.4 / 24.5 ps
Verdict                                PASS                      PASS
=====================================  ========================  ========================

Hold at FF holds +0.3 ps, on the scan hop from ``u_tracker.op_desc[4]``
to ``cc_handle[47]``. ``check-targets`` (12 of 12) and ``four-state``
passed. The two project checks that failed::

    clock trees: clk at SS: 15324 sinks, skew 80.5 ps, insertion 315.7 to 396.2 ps
    clock trees: clk at FF: 15324 sinks, skew 67.9 ps, insertion 184.6 to 252.5 ps
    SCAN SHIFT FAIL: no model of ICGx1_ASAP7_75t_SL

4. Cause and fix of the skew
============================

The latest registers were the write queue's tag registers of gates 7 and
11 (396.2 and 378.5 ps at SS). Each of the 85 clock gates is the kit's
ICGx1 from the RTL's wrapper, and it drives the root wire of its branch
to the first tree buffer, 20 to 35 um away. Tag gate 7's wire was
estimated at 4.82 fF when the tree was built and extracted at 13.33 fF
after the route, and the gate's delay rose from 33.6 to 70.9 ps, with
16 ps more in the buffer behind it. The global route's estimate already
showed the branch late (424.9 ps, against a median of 348.2 ps), so the
leaf balance, which delays early leaves, and the swaps, which take a
cell only where its whole fan-out is late, could not bring it in. In a
scratch session on the final extraction, tag gate 7 as ICGx2, ICGx3 and
ICGx4 brought its registers from 429.9 ps to 386.0, 372.8 and 366.6 ps.

Commit d256327 swaps every gate to ICGx3 ahead of the clock trees (block
specification, section 8). On run 42's placement, the clock-tree and
global-route stages with that change gave these arrivals at the global
route's estimate, in ps at SS:

=====================  ===========  ===========  ===========
Run                    Earliest     Median       Latest
=====================  ===========  ===========  ===========
Run 42                 298.4        348.2        424.9
With ICGx3             270.7        329.8        381.4
=====================  ===========  ===========  ===========

No tag branch is among the latest registers there. The commit also lets
the leaf swaps take a cell that also clocks registers on time, where
each of its registers arrives over 20 ps after the earliest, which took
run 42's skew from 80.5 to 76.6 ps in a scratch session. The
scan-shift script now simulates every other clock gate master by a
wrapper around the ICGx1 model, and it passed on run 42's frozen
database (15,474 flops in 8 chains).

5. Write-queue ECO
==================

The ECO's placement and global route finished before the stop. The patch
added 486 cells, and the stage's repairs brought the new cells to 505.
The new load split gave 15 signed-off nets a buffer beside their driver
(among them ``u_tracker.free_open``, with 35 new loads), and the global
route's estimate found no slow boundary net and no slew or capacitance
violator (``reports/8_write_queue_placement.txt``,
``reports/8_write_queue_electrical_grt.txt``). The new paths had +60.9 ps
of setup at SS on placement estimates and +162.4 ps on the global route.
The ECO was not routed in detail and not signed off, so the slew limit
on its database was not read in this run.
