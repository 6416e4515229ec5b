.. ------------------------------------------------------------------
.. 36_tree_swaps.rst    Late gated branch swapped up its clock path
.. ------------------------------------------------------------------

================================================
Run 36: clock swaps up a late gated branch
================================================

Run 34's frozen database and run 35's ECO database missed the plan's
``clk`` skew target of 60 ps at SS (67.0 and 66.4 ps). Run 36 takes the
timing ECO and everything after it again with the routed swaps of
commit f8b6645 (the same flow as be04f33 on main).

1. Cause
========

A script on run 34's database (register clock arrivals at SS with the
sign-off extraction, grouped by leaf net) showed the spread at its two
ends:

==========================================  ===========  =====================
Registers                                   Count        Arrival at SS (ps)
==========================================  ===========  =====================
``u_line_path.u_lane3.g_slot[9]``           64           284.9 to 291.4
Every other register, 1% to 99%                          293.3 to 335.7
``u_line_path.u_lane2.g_slot[0]``           64           341.5 to 351.9
==========================================  ===========  =====================

Without those two gated slots the registers spread over about 49 ps. The
timing ECO's swap session takes the leaf buffers of late registers to
their SLVT twins, and in run 34 it had taken all eight leaf buffers of
``u_lane2.g_slot[0]`` and stopped, since no leaf buffer of a late
register was left in LVT. The buffers above those leaves, and the slot's
clock gate, carry only that slot's registers, so they can be swapped too
without moving any other register.

2. Change
=========

``clock_leaf_swaps`` in ``flow/routed_swaps.tcl`` now walks, for each
register that arrives more than 55 ps after the earliest, up its clock
path from the leaf to the first LVT buffer, inverter or clock gate whose
registers all arrive that late, and swaps that cell. A cell with a macro
or an early register below it ends the walk. The other rules stand: the
swaps repeat until the spread is within 55 ps or nothing is left to
swap, and all of them are undone if a corner's slack falls below zero.
The write-queue ECO's swap session uses the same procedure.

On a copy of run 34's database the changed session swapped one more
cell, ``clkbuf_0_u_line_path.u_lane2.g_slot[0].slot_clk``, and took skew
at SS from 67.0 to 56.4 ps with setup and hold unchanged (+2.9 ps, and
+24.6 and +11.3 ps).

3. Frozen database
==================

Run 36 ran ``make signoff`` in a fresh clone of commit f8b6645 from
02:28:26, with the stages up to ``6_final`` copied from run 34's
``build/`` with their times and every file of the clone dated before
them except ``flow/routed_swaps.tcl``, so that make started at the timing
ECO. The timing ECO ended at 03:18:05 with the same route as run 34's
(31338, 4180, 2881, 76, 4, 4 and 0 violations). The frozen netlist and
DEF differ from run 34's in two masters only: the slot's first branch
buffer is SLVT, and one free leaf buffer that run 34 swapped
(``clkbuf_leaf_3_clk_root3518_regs``) stays LVT, because some of its
registers are not late. The swap session's report::

    clk tree cells swapped to SLVT                       15
    clk tree swaps undone for slack                       0
    clk skew at SS before (ps)                         72.5
    clk skew at SS after (ps)                          56.4

The 15 cells are six free leaf buffers, the eight leaf buffers of
``u_lane2.g_slot[0]`` and that slot's first branch buffer. The project's
checks passed at 03:22, ``check-clock-trees`` included::

    clock trees: clk at SS: 15310 sinks, skew 56.4 ps, insertion 284.9 to 341.3 ps
    clock trees: clk at FF: 15310 sinks, skew 52.2 ps, insertion 170.3 to 222.5 ps
    TARGET CHECK PASS

``signoff run signoff/sakai_pbm.toml --record`` ended at 03:37:20::

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with run 34.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 34                    Run 36
=====================================  ========================  ========================
Setup func SS / TT / FF (ps)           +2.9 / +150.4 / +205.8    +2.9 / +150.7 / +205.8
Hold SS / TT / FF (ps)                 +24.6 / +21.0 / +11.3     +24.6 / +21.0 / +11.3
clk skew SS / FF (check-clock-trees)   67.0 / 52.2 ps            56.4 / 52.2 ps
clk skew, sign-off figure              63.2 ps                   53.4 ps
Port register arrival SS / FF          20.1 / 24.0 ps            24.8 / 25.4 ps
Power, workload at TT                  169.2 mW                  169.2 mW
IR drop VDD / VSS                      1.110 / 1.374%            1.110 / 1.374%
Verdict                                PASS                      PASS
=====================================  ========================  ========================

The release bars on the frozen database,
``signoff run signoff/sakai_pbm.toml --release``, ran from 04:44:32 to
05:01:55 and exited with status 0::

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Write-queue ECO
==================

``make handoff`` took the write-queue ECO on the new frozen database from
03:38. The netlist patch was run 35's (510 cells added, 101 removed, the
same names), the repair on the global route ended with the new paths at
+45.9 ps of setup at SS and 763 new cells, and the detailed route went
through the same 17 passes to 0 violations by 04:43:42. Its swap session
took the same 36 cells on failing paths to SLVT, and no clock cell, since
the skew was 55.8 ps before it. The GDS was written at 04:46:24.

The first ``signoff run signoff/sakai_pbm_eco.toml`` in the target was
killed by the kernel's out-of-memory handler after its crossings check,
because the frozen database's release run was started beside it. The
views were built after it (04:59 to 05:06), and ``check_views.py`` passed
on both databases. ``make signoff-eco`` was then run alone from 05:13:44
to 05:32:40::

    clock trees: clk at SS: 15310 sinks, skew 55.8 ps, insertion 286.4 to 342.2 ps
    clock trees: clk at FF: 15310 sinks, skew 51.5 ps, insertion 170.5 to 222.0 ps
    TARGET CHECK PASS
    SCAN SHIFT PASS: 15459 flops in 8 chains
    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table compares it with run 35's ECO database.

=====================================  ========================  ========================
Item (sign-off unless named)           Run 35, ECO               Run 36, ECO
=====================================  ========================  ========================
Cells added / removed / moved          763 / 101 / 0             763 / 101 / 0
Setup func SS / TT / FF (ps)           +9.8 / +148.0 / +205.0    +9.8 / +149.2 / +203.6
Hold SS / TT / FF (ps)                 +25.2 / +21.1 / +11.5     +25.2 / +21.1 / +11.5
clk skew SS / FF (check-clock-trees)   66.4 / 51.3 ps            55.8 / 51.5 ps
clk skew, sign-off figure              62.6 ps                   52.8 ps
Port register arrival SS / FF          20.5 / 23.1 ps            24.1 / 25.0 ps
Power, workload at TT                  169.3 mW                  169.3 mW
IR drop VDD / VSS                      1.099 / 1.374%            1.099 / 1.374%
Verdict                                PASS                      PASS
=====================================  ========================  ========================

The ECO moves the port slack against the frozen database by up to -16.1
ps (``rnd_head_rsp_addr[14]`` setup in ``func`` at SS), and the rising
clock-to-output of ``m_axi_awvalid`` in the models equals run 35's.

5. Release bars of the ECO database
===================================

``signoff run signoff/sakai_pbm_eco.toml --release``, run alone from
05:34:24 to 05:48:43, exited with status 0::

    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

6. Not done
===========

- Run 36 did not start from an empty ``build/``: it reused run 34's
  stages up to ``6_final``, whose inputs the later commits do not change.
- Setup after the clock trees stays at -43.0 ps at SS (run 34's stage).
- Two sign-off runs side by side need more than the machine's 47 GB, as
  the killed run shows.
