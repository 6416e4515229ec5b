.. ------------------------------------------------------------------
.. 27_write_queue_eco_connections.rst    Write-queue ECO placed by connection
.. ------------------------------------------------------------------

=====================================================
Run 27: write-queue ECO placed among its connections
=====================================================

1. Cause found
==============

Run 25 read its worst path from the reset tree into a new cell, and its
new paths lost 115 ps from the global route to the extraction. Before a
fourth attempt the stage was run to placement on run 26's clock-tree
database (placement estimates, 4 threads, results not kept), and the
distance from each new cell to the signed-off cells on its nets was
measured:

==========================================  ===============  ===============
Item (clock-tree database, placement)       Kept area        By connection
==========================================  ===============  ===============
New cells                                   796              581
New-cell inputs from signed-off drivers     379              447
  median / largest distance (um)            69.4 / 114.0     31.5 / 93.0
New-cell outputs to signed-off loads        99               64
  median / largest distance (um)            46.5 / 119.3     23.1 / 91.6
New paths before repair (SS)                -165.8 ps        -74.3 ps
==========================================  ===============  ===============

The signed-off placement did not keep the write queue's tags and the free
path's registers beside the kept area: the tags stand 70 to 85 um from
it, and the registers whose next state the patch changes (``free_unit``,
``free_order``, ``free_valid``, the allocator's ``hold_*`` and
``units_added``) 40 to 95 um. Held in the kept area, the check's cells
therefore drove and received wires of up to 119 um, which placement
estimates undervalue and the repair then met with 279 buffers. The
patch also named the reset-tree leaf nearest the kept area for every
reset-gated cell, and that 16-load leaf pulled those cells towards it.

2. Fixes
========

Commit 782763a:

- The new cells are seeded at the mean of the cells that they connect to
  and are no longer held in the kept area (``ECO_SEEDS = connections``).
- Nets of the signed-off block's large buffer trees (32 nets or more
  under one root, which the reset's and the scan enable's are) are left
  out of the means, and each new input on such a net takes the leaf whose
  driver is nearest its cell.
- After the route, new cells on failing paths or driving slew violators
  take their SLVT twins as before, and then combinational cells of the
  signed-off block on paths that still fail, in place (the frozen
  placement allows a new master at the same place). A swapped cell on a
  path that then misses hold at either corner gets its LVT master back.

Commit d3df98a, after the first global route of this run:

- The new logic is repaired again on the global route's parasitics where
  its paths have under 40 ps there, and the changed cells are legalized
  and their nets routed again.

3. Result at global route
=========================

From ``reports/8_write_queue_placement.txt`` and
``reports/8_write_queue_changes.txt`` on run 26's database:

==========================================  ===============  ===============
Item                                        First pass       With GRT repair
==========================================  ===============  ===============
New cells                                   584              754
Cells of the signed-off block moved         0                0
Resized cells kept in place                 1                2
Inputs moved to a nearer tree leaf          5                5
New paths before repair (SS, estimates)     -91.9 ps         -91.9 ps
New paths after repair (SS, estimates)      +73.4 ps         +73.4 ps
New paths on the global route (SS)          -84.8 ps         +40.9 ps
New paths, hold on the global route (FF)    +26.6 ps         +26.6 ps
Slew and capacitance violators at GRT       27               0
Nets routed again                           (not counted)    1,098
==========================================  ===============  ===============

The first pass lost 158 ps from placement estimates to the global route
on the path from ``u_line_path.g_tag[0].tag[14]`` through an added
inverter (129 ps) and two AO221 cells into ``u_alloc.units_added[7]``:
the incremental global route detours the new nets round the signed-off
wires, which placement estimates cannot see. That is why the second
repair runs on the global route.

4. Route and sign-off
=====================

The whole block's detailed route from its guides (``make signoff-eco``,
14 threads, 22:20 to about 23:50) converged with 0 violations::

    33131, 5288, 3829, 92, 6, 6, 0        (run 25: 32622, 4571, 3280, 91, 6, 6, 0)

On the route session's extraction, read one corner a session
(``reports/8_write_queue_routed.txt``)::

    slow   setup WNS       2.0  TNS         0.0  hold WNS     11.5  TNS       0.0
    fast   setup WNS     164.7  TNS         0.0  hold WNS      5.6  TNS       0.0

No new cell was on a failing path, so the swap round changed only one
cell of the signed-off block, the driver of a pin over the slew limit,
and undid no swap for hold (``reports/8_write_queue_swaps.txt``).

The sign-off run of ``signoff/sakai_pbm_eco.toml`` passed 29 checks and
failed only ``record``::

    error run: runs/signoff.csv has no row for sakai_pbm_eco: run once with --record, and commit it

The target did not pass ``--record``, so it was run again with it, and
the stage's make rule now does. The second run ended::

    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same figures, which ``--record`` wrote to ``runs/signoff.csv``.

Against the frozen database of run 26 (before, from
``reports/8_write_queue_before.txt`` and run 26's sign-off; after, from
this run's sign-off):

==============================  ============================  ============================
Figure                          Run 26 (frozen)               Run 27 (ECO)
==============================  ============================  ============================
Setup WNS, func, SS / TT / FF   +13.8 / +118.5 / +175.7 ps    +2.2 / +105.1 / +164.4 ps
Setup WNS, shift, SS / TT / FF  +796.9 / +880.5 / +923.9 ps   +797.6 / +881.0 / +924.3 ps
Hold WNS, SS / TT / FF          +11.2 / +14.6 / +6.4 ps       +11.5 / +15.3 / +5.6 ps
Slew pins over (SS)             2 (338.0 ps)                  0 (worst 300.5 ps)
Capacitance pins over           0                             0
Cells placed                    86,102                        86,750
Cells added / removed           (none)                        754 / 106
Cells resized / moved           (none)                        3 / 0
Nets routed again               (none)                        1,098 changed, 86,906 from guides
Router violations               0                             0
DRC (judged rules)              0                             0
Static IR drop, VDD / VSS       1.163% / 1.373%               1.157% / 1.373%
Power                           169.1 mW                      169.2 mW
clk skew, SS / FF               56.0 / 51.1 ps                60.2 / 50.2 ps
==============================  ============================  ============================

The ECO database has no pin over the slew limit, so it passes the
electrical check that the frozen one fails. Whether the one swap or the
new routes cleared run 26's two clock-gate enable pins was not examined.

5. Open
=======

The project's clock-tree check fails on the ECO database::

    FAIL clock trees: clk skew 60.2 ps at SS, over 60 ps

The ECO adds no clock cell, but the stage routes every net again from
its guides (the workaround for the incremental route's stops of
``runs/15_eco_route_cause.rst``), and the clock nets' new routes moved
the skew from 56.0 ps to 60.2 ps. Keeping the clock nets' wires through
the route, or balancing the leaves again after it, was not tried.

The new paths' setup margin at SS is 2.2 ps, so a further drift of the
routes can undo it. The cell area that the stage added (754 cells) is
under the goal of 1,000, but 235 of them are repair buffers, most for the
wires between the tags and the free path.

6. Views and pictures
=====================

``make views`` with ``VIEWS_ECO_DATABASE`` at this database built the
views of both databases; ``scripts/check_views.py`` passed on each
(``VIEW CHECK PASS``), and the ECO database has the frozen database's
pins (``same_pins.txt``). Port slack moved by more than 1 ps on up to 551
of the 716 ports, by at most -21.5 ps (``m_axi_awaddr[9]`` setup at SS),
because the route of the whole block moved the port nets' wires too
(``build/views/eco/port_slack.txt``). ``runs/sakai_pbm_eco_routed.png``
and ``runs/sakai_pbm_eco_area.png`` (the area that holds the new cells,
cells only) were drawn by ``make eco-image``.
