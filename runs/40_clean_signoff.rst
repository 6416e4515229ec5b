.. ------------------------------------------------------------------
.. 40_clean_signoff.rst    make signoff of the pair hold, failed
.. ------------------------------------------------------------------

=================================================================
Run 40: ``make signoff`` of the pair hold, failed on three checks
=================================================================

Run 40 is one ``make signoff`` on a fresh clone of commit 1b25361, with
``build/`` a link to an empty folder, run alone at the Makefile's 8
threads and the router's 14, from 20:10:24. The commit holds the RTL of
release 1.3 with the pair hold of block specification section 6.8. The
frozen database failed sign-off on static IR drop, setup and slew. The
run was stopped during the write-queue ECO's detailed route, so the ECO
database was not signed off and no views were built.

1. Frozen stages
================

The stages matched the development build of the same RTL (row 40g of
the run table) up to the global route: 67,758 synthesized cells with
15,478 flops, +12.5 ps of setup at SS after the clock trees and +12.0
ps at the end of the global route, with no overflow. The detailed route
went 29987, 4002, 3010, 80, 1 and 0 violations, and the final stage
read -12.0 ps of setup at SS. The timing ECO added 1,829 cells (243 leaf
balance buffers in three rounds, 270 repair buffers and 1,316 hold
buffers), and its route went 30753, 4004, 2927, 82, 2, 2 and 0
violations. The swap session then read -46.9 ps of setup at SS and
left 20 pins over the flow's 304 ps margin
(``reports/7_eco_swaps.txt``).

``signoff run signoff/sakai_pbm.toml --record``::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/FF: 19 pins over; worst u_tracker.op_head[10]$_DFFE_PP_/SE 0.3396 ns (at most 0.32)
    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.045153 ns (at least 0), m_axi_wready to u_line_path.w_fire$_SDFF_PP0_/D; 1 of 33021 endpoints miss
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.0159 % (at most 2), 14.1 mV at clkbuf_6_47__f_clk_root3470_regs (214.164, 81.81)
    SIGNOFF FAIL sakai_pbm (not signed off): 25 passed; failed: ir, slack, electrical

Every other check passed, among them the bench, coverage, mutants (28
of 30, control 19 of 20), equivalence, crossings, DRC and LVS. So did
the project's checks: ``check-targets`` (12 of 12), ``check-clock-trees``
(``clk`` skew 57.1 ps at SS and 52.4 ps at FF), ``scan-shift`` (15,474
flops in 8 chains) and ``four-state``.

2. Causes
=========

The three failures were read in scratch OpenROAD sessions on the
run's final and timing-ECO databases with their extractions (not kept).

*IR drop.* The core's M5 straps end short of the power grid's 1 um halo
round each macro. A rail whose via would reach into the halo gets none,
and the strap is cut back to the rail below. Row 294, whose top edge
lies 1.04 um under the descriptor macro, was kept by the row cut, which
used the same 1 um, so its ``VDD`` rail ran 37 um from the last strap
at x = 184.06 um to the core's edge without a via. In run 39 the row
held filler cells and read 0.6988 V at its end. In run 40 a clock
buffer (BUFx16f) was placed there, and the rail fell to 0.6859 V. The
same gap lies under the bitmap macro, fed from both ends.

*Setup.* The final stage had ``m_axi_wready`` to ``w_fire`` at +299.7 ps
of setup and -0.2 ps of hold at FF. The input's net runs 154 um from its
pin on the south edge to the line path. The timing ECO's hold repair
split that net with three HB4xp67 cells (nets of 39.6 and 77.2 um),
because the resizer times each net that it changes without wires, and
after the route they added 365 ps at SS. Hold at FF on those endpoints
then read +164.7 and +131.6 ps, so the cells were not needed. Only five
of the 2,090 hold cells drive nets over 20 um.

*Slew.* The scan enable net ``net3289`` (a BUFx24 to 51 SE pins, 17.6 fF
of wire) read 312 ps on its far pins at FF on the final stage's
extraction, and 339 ps after the ECO's route, with 35 ps at the driver.
The wire's resistance sets that slew, and FF reads higher than SS
because the SE pins' capacitance is larger there. The ECO's
``repair_design`` left the net unchanged, and the swap session's SLVT
driver did not help. A ``repair_design`` run on the timing ECO's own
database found 16 slew violations and again left this net alone.

3. Fixes
========

Commits c21f645 and a3be04e hold the fixes, which run 41 lays out.

- The rows are cut 1.27 um (one row more than the halo) from the
  macros' top and bottom edges, so every kept row's rails lie within
  the straps' reach (``macro_row_halo_um``).
- The timing ECO gives the loads a buffer of their own at their centre
  (BUFx12f) where the wire sets more than half of a load's slew and the
  slew lies over the routed limit. On run 40's final stage that is one
  net, ``net3289``, with 15 loads.
- The timing ECO's first hold round keeps every net with a bounding box
  over 30 um whole (5,020 nets), and a second round at the same margin
  repairs what only such a net can take. On run 40's final stage the
  rounds inserted 1,317 and 3 hold cells, and the cells of the two
  endpoints above went on the short nets beside their flops.

4. Not done
===========

The write-queue ECO of this run, its sign-off and the views did not
run to their end. The fixes were tried on the final stage's database
up to the hold repair only, not through a route.
