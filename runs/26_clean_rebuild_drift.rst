.. ------------------------------------------------------------------
.. 26_clean_rebuild_drift.rst    Clean rebuild that drifted from run 24
.. ------------------------------------------------------------------

=================================================
Run 26: clean rebuild that drifted from run 24
=================================================

1. What ran
===========

The machine was new again, so the frozen database was rebuilt with
``make signoff`` on a fresh clone of commit f9b9f62, with ``build/``
linked to an empty folder, at 8 threads and 14 for the detailed routes.
The frozen RTL and flow scripts are those of runs 21 and 24. The target
ran from 18:04:15 to 22:04:50, 4 h 0 min 35 s, against 3 h 33 min in
run 24.

While its clock-tree and global-route stages ran (18:24 to 18:39), and
through its first detailed route, other OpenROAD sessions of 4 threads
ran on the machine (the write-queue ECO's trials of run 27 on this run's
clock-tree database). That is the only difference from run 24 that is
known. The machine had 15 cores, so the total stayed under their number.

2. Result
=========

Synthesis gave the same 67,092 cells and the clock-tree stage the same
slack as runs 21 and 24 (``reports/4_cts_timing.txt``)::

    slow   setup WNS       8.6  TNS         0.0  hold WNS     13.0  TNS       0.0
    fast   setup WNS     162.4  TNS         0.0  hold WNS      8.6  TNS       0.0

From the first detailed route on the counts differ::

    5_route: 30032, 4457, 3071, 117, 7, 1, 1, 0    (run 24: 30510, 4331, 3124, 80, 6, 6, 0)
    7_eco:   31263, 4270, 3115, 74, 5, 5, 0        (run 24: 31535, 4596, 3075, 116, 4, 0)

Which step first differed was not found: run 24's global-route reports
were not kept, and this run's were not compared with anything.

The sign-off run ended ``SIGNOFF FAIL sakai_pbm (not signed off): 27
passed; failed: electrical``::

    fail slew/func/SS: 2 pins over; worst u_line_path.g_tag[9].u_gate.u_icg/ENA
         0.338 ns (at most 0.32), u_line_path.u_lane3.g_slot[9].u_gate.u_icg/ENA 0.3378 ns

and the same two pins in shift mode. Every other check passed, with
these figures, which ``--record`` wrote to ``runs/signoff.csv``:

==============================  ============================  ============================
Figure                          Run 26                        Run 24
==============================  ============================  ============================
Setup WNS, func, SS / TT / FF   +13.8 / +118.5 / +175.7 ps    +16.9 / +116.5 / +168.2 ps
Setup WNS, shift, SS / TT / FF  +796.9 / +880.5 / +923.9 ps   +796.7 / +880.4 / +923.8 ps
Hold WNS, SS / TT / FF          +11.2 / +14.6 / +6.4 ps       +9.6 / +12.6 / +8.4 ps
TNS                             0                             0
Static IR drop, VDD / VSS       1.163% / 1.373%               1.164% / 1.373%
Power                           169.1 mW                      169.2 mW
Cell area                       12,825.5 um2                  12,830 um2
Router violations               0                             0
DRC (judged rules)              0                             0
==============================  ============================  ============================

The project's checks gave ``clk`` skew 56.0 ps at SS and 51.1 ps at FF
(insertion 309.5 to 365.5 ps and 184.4 to 235.5 ps), ``apb_pclk`` 4.1 ps
at both, ``SCAN SHIFT PASS: 15435 flops in 8 chains`` and the four-state
check's pass. ``make check-targets`` fails utilization at the floorplan
(56.44%) as before.

3. Diagnosis
============

Both pins over the limit are enable inputs of clock gates in the line
path, 18 ps over the 320 ps limit at SS only (239 ps at TT). Runs 21 and
24 passed the same check with the worst slew at 288.6 ps. The flow's
timing ECO repairs slew on its own extraction and reported no violator,
so the drift of the routes left two enable nets just over the limit
without a repair round after the last route.

The flow therefore does not repeat exactly from run to run on this
machine, and its slew margin after the timing ECO's route is too small
to absorb that drift. Runs 21 and 24 remain the runs that signed the
frozen block off, on commits 0c3ea75 and e5e8100. This run's database is
the one that exists now, so the write-queue ECO of run 27 and the views
start from it.

4. Not done
===========

The frozen flow was not changed to repair slew after the timing ECO's
route, because the frozen scripts change only for a report and a fix
would need a further 4 h rebuild that this session could not hold.
Whether other sessions on the machine caused the drift was not tested.
The item stays in ``signoff/pending``.
