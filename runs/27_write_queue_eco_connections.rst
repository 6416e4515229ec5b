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

4. Route
========

The whole block's detailed route from its guides (``make signoff-eco``,
14 threads) started at 22:20 and had not ended when this section was
written.
