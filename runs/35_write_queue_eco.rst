.. ------------------------------------------------------------------
.. 35_write_queue_eco.rst    Write-queue ECO on run 34's frozen database
.. ------------------------------------------------------------------

==============================================
Run 35: the write-queue ECO on run 34's layout
==============================================

Run 35 completes the write-queue ECO on the frozen database of run 34
(commit 9a35ff0's RTL and flow) in run 34's checkout and ``build/``. It
used the stage of commit 45b89fe, which routes the block globally in
full before the repair on the global route. ``make eco-global-route``
ran from 23:44 to 23:52:38, and ``make handoff`` from 23:53:39 to
01:33:52. The stages ran at 8 threads and the detailed route at 14.

1. ECO stage
============

The netlist patch added 510 cells and removed 101. None of the
signed-off block's 81,590 cells moved, and the 567 new cells of the
patch and its first repair moved 3.1 um on average and 10.3 um at most
in legalization. The following table gives the stage's own slack of the
new paths and of the block at SS, in ps.

========================================  =======================
Step (report)                             Setup SS
========================================  =======================
New paths, placement estimate, repaired   +78.6
New paths, global route, before repair    -128.3 (run 34)
New paths, global route, after repair     +45.9
Block, routed, before the swaps           -4.7 (TNS -9.5)
Block, routed, after the swaps            +9.8 (hold +25.2 SS,
                                          +11.5 FF)
========================================  =======================

The repairs on the global route added 196 cells, so the stage added 763
cells in all. The estimate on the full global route warned of missing
routes to pins more than a thousand times (EST-0350, for example
``u_overflow.sweep_done_q[2]`` and ``u_alloc.hold_order[1]``), so that
repair read some nets without their wires. The routed figures come from
the extraction and are not affected.

The detailed route of the whole block took 17 passes and 1 h 2 min to 0
violations (34375, 6237, 4290, 634, 445, 286, 155, 116, 86, 31, 21, 9, 2,
2, 1, 1, 0), against run 32's eight. The swap session then took 36 cells
on failing paths to SLVT and no ``clk`` leaf buffer (skew 66.4 ps before
and after).

2. Sign-off of the ECO database
===============================

The first ``signoff run signoff/sakai_pbm_eco.toml`` in ``make handoff``
failed one check::

    FAIL  frozen       4 of 6 items passed, 349 s
            fail placement: 101 changes: _090181_ (removed), _090182_ (removed), ...
            fail listed: 106 frozen.except names that match no change: _089805_, ...

The exceptions in ``signoff/sakai_pbm_eco_removed.toml`` were release
1.1's 106 removed cells. ``make eco-except`` wrote the 101 of this patch
(commit 76cf056), and ``make signoff-eco`` on the same database, from
02:07:21 to 02:26:18, gave::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check counts 763 cells added, 101 removed, 99 resized, 0
moved and 46,635 nets routed again. The following table compares the ECO
database with its frozen database (run 34) and with release 1.1's ECO
database (run 32).

=====================================  ========================  ========================  ========================
Item (sign-off unless named)           Run 34, frozen            Run 35, ECO               Run 32, ECO
=====================================  ========================  ========================  ========================
Synthesized cells                      67,312                    67,574                    67,296
Cell area                              11,741.7 um2              11,818.9 um2              11,819.7 um2
Wire length                            679,505 um                706,770 um                not kept
Setup func SS / TT / FF (ps)           +2.9 / +150.4 / +205.8    +9.8 / +148.0 / +205.0    +10.3 / +139.3 / +193.5
Setup shift SS / TT / FF (ps)          +596.7 / +731.1 / +806.0  +593.7 / +728.7 / +803.5  +796.7 / +880.5 / +924.1
Hold SS / TT / FF (ps)                 +24.6 / +21.0 / +11.3     +25.2 / +21.1 / +11.5     +17.2 / +16.9 / +11.3
Slew at SS, worst                      282.1 ps                  291.6 ps                  289.4 ps
Capacitance, worst (FF)                19.62 fF                  19.83 fF                  20.76 fF
Power, workload at TT                  169.2 mW                  169.3 mW                  169.2 mW
IR drop VDD / VSS                      1.110 / 1.374%            1.099 / 1.374%            1.032 / 1.373%
clk skew SS / FF (check-clock-trees)   67.0 / 52.2 ps            66.4 / 51.3 ps            51.0 / 52.2 ps
clk insertion SS (ps)                  284.9 to 351.9            286.4 to 352.8            316.3 to 367.3
apb_pclk skew SS / FF                  12.8 / 14.0 ps            12.3 / 13.5 ps            5.0 / 4.9 ps
Verdict                                PASS                      PASS                      PASS
=====================================  ========================  ========================  ========================

In the same target ``scan-shift`` passed on the ECO database (15,459
flops in 8 chains, 0 mismatches) and ``check-clock-trees`` failed as on
the frozen one::

    FAIL clock trees: clk skew 66.4 ps at SS, over 60 ps

3. Views
========

``make views`` built the views of both databases, and
``scripts/check_views.py`` passed on each (``VIEW CHECK PASS``), with the
hand-off models' port slack within 0.01 ps of the database's in every
mode and corner. The ECO's route of the whole block moves the port slack
as below (``build/views/eco/port_slack.txt``)::

    mode   corner  ports  moved  largest move (ps)
    func   SS        716    289  -14.5 rnd_head_rsp_addr[14] setup
    func   TT        716    569  -11.5 rnd_head_rsp_addr[14] setup
    func   FF        716    534  -8.4 rnd_head_rsp_addr[14] setup
    shift  SS        716    153  -14.5 rnd_head_rsp_addr[14] setup
    shift  TT        716    122  -11.8 scan_out[3] setup
    shift  FF        716    106  -10.1 scan_out[3] setup

The rising clock-to-output of ``m_axi_awvalid`` at the models' smallest
load (1.44 fF) in the ``func`` mode reads 539.5, 400.6 and 322.2 ps at
SS, TT and FF on the frozen database, and 541.2, 402.0 and 323.4 ps on
the ECO database. ``make eco-image`` drew ``runs/sakai_pbm_eco_routed.png``
and ``runs/sakai_pbm_eco_area.png`` from this run's ECO database.

4. Release bars
===============

``make release`` was started at 02:31 in the same checkout and stopped
at 02:42, during the frozen configuration's run, because run 36's
detailed route was starting beside it and needs up to 36 GB of the
machine's 47 GB (run 34's timing ECO). The release bars were not run
again on run 35's databases. Run 34's release run of the frozen database
passed (``SIGNOFF PASS sakai_pbm: 29 passed``).

5. Not done
===========

- ``check-clock-trees`` fails on both databases (skew at SS 67.0 and
  66.4 ps against 60 ps). Run 36 takes it up.
- Setup after the clock trees stays at -43.0 ps at SS (run 34).
- ``make signoff`` was not run again from an empty ``build/`` on the
  commit with the new exceptions. The frozen stages and the ECO stage are
  the ones that run 34 and this run built, and only the exceptions file
  changed.
