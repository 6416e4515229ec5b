.. ------------------------------------------------------------------
.. 38_clean_signoff.rst    make signoff of the second mends on an empty build/
.. ------------------------------------------------------------------

=======================================================
Run 38: ``make signoff`` of the second mends, clean
=======================================================

Run 38 is one ``make signoff`` on a fresh clone of commit 949db8c, with
``build/`` a link to an empty folder, run alone at the Makefile's 8
threads and the router's 14. The commit holds the RTL of the two mends
of block specification sections 6.8 and 6.10 (the overflow scan past
partial renders of a later pass, and the snapshot reset flag returned by
the APB side), the largest-entry search's reserve register, and the
clock-tree and global-route stages with the second setup repair of run
37.

The run built both databases, but neither is signed off: sign-off's
``crossings`` check failed on both, and the project's
``check-clock-trees`` failed on the frozen database (sections 2 and 3).
Section 5 gives the changes made for both and what was run on them.

1. Frozen stages
================

The following table gives the end of each stage, from the files' times.

=====================================  ==========  ===========
Stage                                  Ended at    Took
=====================================  ==========  ===========
Start                                  08:56:29
Synthesis (``1_synth.v``)              08:57:23    54 s
Floorplan                              08:58:39    1 min 16 s
Placement and scan stitching           09:01:33    2 min 54 s
Clock trees, new stitch, hold repair   09:06:59    5 min 26 s
Global route and repair                09:12:59    6 min 0 s
Detailed route and final stage         09:50:06    37 min 7 s
Timing ECO with its route and swaps    10:37:25    47 min 19 s
GDS, project checks, ``signoff run``   10:56:31    19 min 6 s
=====================================  ==========  ===========

The frozen part took 2 h 0 min 2 s (run 34: 2 h 21 min 30 s). The RTL
synthesized to 67,663 cells (run 34: 67,312) with 15,474 flops. The
restitch made eight chains of 15,470 flops, with 14,198 of 15,462 hops
within one clock leaf and 40,634 um of stitch. Global routing had no
overflow before or after its repair. The detailed route went 31108,
4340, 3225, 97, 9, 9 and 0 violations and the timing ECO's route 31795,
4534, 3160, 74, 13, 7, 7 and 0.

The following table gives the flow's own slack at each stage, in ps.

===============================  ================  ===============
Stage (report)                   Setup SS (TNS)    Hold SS / FF
===============================  ================  ===============
Clock trees                      +16.3 (0)         +29.6 / +8.0
Global route, before repair      -135.4 (-7215.4)  -13.5 / -13.7
Global route, after hold repair  +0.2 (0)          +20.8 / +10.0
Global route, end of stage       -20.9 (-20.9)     +15.9 / +1.0
Final stage                      +1.3 (0)          +9.5 / +0.1
Timing ECO, after its route      +10.6 (0)         +14.7 / +12.5
===============================  ================  ===============

The clock-tree stage met setup at SS for the first time in a clean run
(run 34: -43.0 ps), with the second setup repair of commit 0efaa83. The
global route's own incremental route and legalization again cost about
21 ps after its repairs, and the timing ECO closed it.

The timing ECO added 1,927 cells, 1,292 of them hold buffers and 382
leaf balance buffers, and resized or moved 15. Its swap session took
191 clock tree cells to SLVT, which brought ``clk`` skew at SS from 82.8
to 74.5 ps (``reports/7_eco_swaps.txt``).

2. Frozen sign-off
==================

``signoff run signoff/sakai_pbm.toml --record``::

    SIGNOFF FAIL sakai_pbm (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_sync.snapshot_reset_echo (apb_pclk) to u_config_sync.u_snapshot_echo_sync.metastable (clk).

The mend of section 6.10 added the APB side's return of the snapshot
reset flag, a register on ``apb_pclk`` synchronized into ``clk`` by a
two-stage ``pbm_sync``, and the sign-off configurations did not list it.
The checks run before the layout (``make test-signoff``) do not include
``crossings``. Every other check passed. The following table compares
the figures with run 34, the frozen database of release 1.2's RTL
before the second mends.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 34                    Run 38
=====================================  ========================  ========================
Hold cells (``make flow-hold-cells``)  2,035                     1,921
Scan hops within one clock leaf        14,188 of 15,451          14,198 of 15,462
Synthesized cells                      67,312                    67,663
Placed cells                           75,598                    75,988
Cell area                              11,741.7 um2              11,776.7 um2
Utilization (sign-off figure)          60.15%                    60.24%
Stitch length, flop to flop            39,210 um                 40,634 um
Wire length                            679,505 um                686,696 um
Power, workload at TT                  169.2 mW                  169.3 mW
Of it in the macros                    146.9 mW                  146.9 mW
Setup func SS / TT / FF (ps)           +2.9 / +150.4 / +205.8    +4.8 / +118.9 / +167.2
Setup shift SS / TT / FF (ps)          +596.7 / +731.1 / +806.0  +571.7 / +715.9 / +795.7
Hold SS / TT / FF (ps)                 +24.6 / +21.0 / +11.3     +13.6 / +18.8 / +12.5
Slew at SS, worst                      282.1 ps                  282.9 ps
Capacitance, worst (FF)                19.62 fF                  19.98 fF
IR drop VDD / VSS                      1.110 / 1.374%            1.122 / 1.373%
clk skew SS / FF (check-clock-trees)   67.0 / 52.2 ps            74.5 / 72.3 ps
clk insertion SS (ps)                  284.9 to 351.9            313.8 to 388.2
clk insertion FF (ps)                  170.3 to 222.5            183.2 to 255.5
apb_pclk skew SS / FF                  12.8 / 14.0 ps            5.4 / 5.8 ps
Port skew clk, func, SS                24.0 ps                   27.6 ps
Verdict                                PASS                      FAIL (crossings)
=====================================  ========================  ========================

The project's checks in the same target: ``check-targets`` (12 of 12),
``scan-shift`` (15,470 flops in 8 chains, 0 mismatches) and
``four-state`` pass. ``check-clock-trees`` fails two of its 12 items::

    clock trees: clk at SS: 15320 sinks, skew 74.5 ps, insertion 313.8 to 388.2 ps
    clock trees: clk at FF: 15320 sinks, skew 72.3 ps, insertion 183.2 to 255.5 ps
    FAIL clock trees: clk skew 74.5 ps at SS, over 60 ps
    FAIL clock trees: clk skew 72.3 ps at FF, over 60 ps

Sign-off's own clock checks pass (skew figure 70.0 ps).

3. Cause of the skew
====================

The register clock arrivals at SS were read on the final stage's and on
the timing ECO's extraction (a scratch OpenROAD session, not kept). On
the final stage the 128 registers of the gated slots
``u_line_path.u_lane0.g_slot[10]`` and ``g_slot[11]`` arrived at 292.6
ps on average, 60 ps before the median register (352.8 ps), with the
spread at 108.4 ps. The timing ECO's leaf balance gives each early leaf
one BUFx4, which adds about 28 ps at a leaf of five to thirteen
registers, so those slots stayed about 35 ps early, from 313.8 ps, and
83 of them were the 83 earliest registers after the ECO. The latest registers,
from 375 to 388.2 ps, hang on ten leaf buffers of one branch
(``clkbuf_leaf_282`` to ``298`` and ``79`` of ``clk_root3477_regs``),
which the swap session had already taken to SLVT. Without the two slots
the spread at SS would have been 59.5 ps. At FF the next earliest
registers, of ``u_line_path.u_lane2.g_slot[12]``, leave 65.6 ps.

Two changes were judged on the final stage's extraction in the same
kind of session. A stronger leaf driver on one late leaf (BUFx12f in
place of BUFx8, both SLVT) took its registers 10.6 ps earlier, but
giving it to all 135 late leaves moved the latest register from 392.1
to 398.1 ps, since the larger inputs load the nets above, and it was
dropped. Running the leaf balance in up to three rounds, each on the
timing of the round before, inserted 382, 100 and 29 buffers and took
the spread of that estimate from 108.4 to 53.1 ps. Commit 70efe3a makes
that the timing ECO's balance.

4. Write-queue ECO
==================

``make handoff`` then took the write-queue ECO on the frozen database of
section 2 from 10:57:27 to 12:13:14 (1 h 15 min 47 s). The netlist
patch added 515 cells and removed 104, and the stage's repairs brought
the added cells to 695 (``reports/8_write_queue_changes.txt``). None of
the signed-off block's 81,977 cells moved. The new paths had +14.5 ps of
setup at SS on placement estimates after their repair. The route of the
whole block went 34023, 5396, 4234, 510, 297, 251, 200, 183, 152, 152,
65, 45, 17, 2, 1, 1 and 0 violations, and read -6.9 ps of setup at SS
(TNS -9.4 ps) on its extraction. The swap session took 15 cells on
failing paths and 19 clock tree cells to SLVT and ended at +9.4 ps,
with ``clk`` skew at SS unchanged at 72.8 ps.

``signoff run signoff/sakai_pbm_eco.toml`` (within ``make
signoff-eco``)::

    SIGNOFF FAIL sakai_pbm_eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

The failure is the same unlisted crossing as in section 2. Every other
check passed, ``frozen`` with 0 changes to ports, pins, pin order,
outline and placement, and every name of the exceptions that ``make
eco-except`` wrote in the build matched a change.

=====================================  ========================
Item (sign-off unless named)           Run 38, ECO database
=====================================  ========================
Synthesized cells (patched RTL)        68,016
Placed cells                           76,579
Cell area                              11,846.7 um2
Utilization (sign-off figure)          60.44%
Wire length                            711,997 um
Power, workload at TT                  169.4 mW
Setup func SS / TT / FF (ps)           +9.4 / +118.8 / +166.3
Setup shift SS / TT / FF (ps)          +572.0 / +716.1 / +795.8
Hold SS / TT / FF (ps)                 +14.8 / +19.4 / +12.6
Slew at SS, worst                      291.5 ps
IR drop VDD / VSS                      1.123 / 1.373%
clk skew SS / FF (check-clock-trees)   72.8 / 71.0 ps
Port skew clk, func, SS                24.8 ps
Mutants caught (all, control)          28 of 30, 19 of 20
Verdict                                FAIL (crossings)
=====================================  ========================

``check-clock-trees`` fails on the ECO database too, for the same
reason as on the frozen one.

The views of both databases were built (7 min 57 s) and
``scripts/check_views.py`` passed on both (``VIEW CHECK PASS``). ``make
signoff`` ended at 12:41:33 with exit status 2, after 3 h 45 min 4 s.

5. Changes after the run, and a trial of the timing ECO
=======================================================

Commit 4d7973a adds ``u_config_sync.snapshot_reset_echo`` to the
synchronizer entry of the handshakes in both sign-off configurations.
``signoff run --only crossings`` then passed on run 38's frozen and ECO
databases, and on its placed database with ``-D stage=3_place``, where
the configuration of commit 949db8c fails. Commit b2d9694 makes that
placed-database run part of ``make ci-flow`` (``make flow-crossings``).
A CI rehearsal of commit 70efe3a (a fresh clone, ``.ci/run`` with an
empty environment and home) passed in 15 min 4 s, with that check.

Commit 70efe3a runs the timing ECO's leaf balance in up to three rounds
(section 3). Its timing ECO stage ran once on a copy of run 38's stages
up to ``6_final``, at the same thread counts, from 12:30:18 to 13:18:07.
The stage's figures against run 38's own, in ps:

=====================================  ==============  ==============
Figure                                 Run 38          Trial
=====================================  ==============  ==============
Leaf balance buffers (rounds)          382 (1)         511 (3)
Cells added                            1,927           2,091
Route violations by pass               31795 to 0,     31811 to 0,
                                       8 passes        7 passes
Setup SS / FF, after the route         +10.6 / +167.1  +6.5 / +180.9
Hold SS / FF, after the route          +14.7 / +12.5   +6.9 / +11.8
clk skew at SS, swaps before / after   82.8 / 74.5     57.4 / 57.4
clk tree cells swapped to SLVT         191             0
check-clock-trees, clk skew SS / FF    74.5 / 72.3     57.4 / 58.2
check-clock-trees verdict              FAIL            PASS (12 of 12)
=====================================  ==============  ==============

The trial's GDS was then written and ``signoff run
signoff/sakai_pbm.toml`` ran on it without ``--record`` (13:20 to
13:35)::

    SIGNOFF FAIL sakai_pbm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, ``crossings`` with the entry of commit
4d7973a among them: setup +6.5 ps at SS and +181.9 ps at FF, hold +6.9
ps at SS, +15.1 ps at TT and +11.8 ps at FF, sign-off's skew figure 55.1
ps and port skew 19.3 ps. The ``record`` check, which ``--record``
replaces by writing the figures, compared them with release 1.2's in
``runs/signoff.csv`` and failed on one::

    fail excepted_endpoints: 342, recorded as 338 (within 0.02)

The mended RTL has 342 endpoints under exceptions (run 38's ``make
signoff`` recorded the same count). No write-queue ECO or views were
built on the trial, and it is not a release candidate: the database to
release must come from one ``make signoff`` from an empty ``build/``. Its skew lies 2.6 ps (SS) and 1.8 ps (FF) under the 60 ps
target, and the write-queue ECO's route of the whole block moved skew by
-1.7 ps in run 38 and by +4.2 ps in run 27, so the ECO database may miss
the target by a few ps.

6. Not done
===========

No ``make signoff`` of a commit with both changes ran, since one takes
about 3 h 45 min. Release bars were not run on either database of run
38. ``runs/signoff.csv`` keeps release 1.2's figures, since run 38's
sign-off failed. The integration notes keep release 1.2's figures, since
release 1.2 is still the block handed off.
