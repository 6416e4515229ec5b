.. ------------------------------------------------------------------
.. design_review.rst    Review findings of Sakai-PBM and their coverage
.. ------------------------------------------------------------------

=======================
Sakai-PBM design review
=======================

1 Review of the plan
====================

Before design work began, concrete cases were worked through the
architecture plan and the requirements by reading and arithmetic, with one
small cycle model of the line path, and only faults that could be shown
with a failing case were reported. Each was fixed in the plan, and the
Sakai-PBM block specification carries the fixes.

The findings are listed below with the test or run that covers each. Tests
are runs of the top-level testbench or of the directed testbench
(``tb/sakai_pbm_directed_tb.sv``), named by their ``+test`` plusarg, and
the bench figures quoted are from the RTL of commit 95d3b54. Flow runs are
named by number and described in their run records, which are cited by
title and section.

+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| No. | Case                                     | Severity | Fix                                      | Covering test or run         |
+=====+==========================================+==========+==========================================+==============================+
| R1  | Under an even full-screen load with      | High     | A descriptor reserve is a second         | ``descriptors_out_table_empt |
|     | chunks doubling from 2 KB, two chunks a  |          | overflow watermark. Bins are ranked by   | y``, ``descriptors_out_parke |
|     | bin use all 1,024 descriptors with 3 MB  |          | the memory they hold, which grows with   | d_on_empty``, ``descriptors_ |
|     | of the pool in use. The next chunk       |          | the descriptors they hold. The growth    | out_next_pass_slots``, ``des |
|     | switch stalls its bank and holds the     |          | steps (2, 8, 32 and 64 KB) are derived   | criptors_out_slots_held``,   |
|     | tiler link, so end of pass never         |          | from the 32 KB average chunk that the    | ``descriptors_out_ended_bank |
|     | arrives, no partial render is asked for, |          | pool needs. When a parked append waits   | s_pairs``, ``descriptors_out |
|     | and nothing is freed.                    |          | with no eligible table bin and no        | _parked_refill`` and ``descr |
|     |                                          |          | partial render of the current pass in    | iptors_out_parked_refill_ban |
|     |                                          |          | flight, the bins of the banks still in   | k0`` (directed testbench),   |
|     |                                          |          | that pass are flushed in turn, so the    | ``descriptor_load``          |
|     |                                          |          | OPEN lists outside the table free their  |                              |
|     |                                          |          | descriptors. Partial renders of a later  |                              |
|     |                                          |          | pass never take the last free slot       |                              |
|     |                                          |          | (section 6.8). While a parked append of  |                              |
|     |                                          |          | the current pass waits, the banks whose  |                              |
|     |                                          |          | sweep has ended are offered no pair, and |                              |
|     |                                          |          | a free descriptor is joined only into a  |                              |
|     |                                          |          | pair that a bank of the current pass can |                              |
|     |                                          |          | take. A class that a bank has just been  |                              |
|     |                                          |          | given counts as wanted again only once   |                              |
|     |                                          |          | the bank's own want shows it, and during |                              |
|     |                                          |          | the hold list-start pairs are formed one |                              |
|     |                                          |          | at a time (section 6.7).                 |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R2  | The tiler outruns the renderer until the | High     | An append that cannot get a chunk is     | ``slow_renderer``, and       |
|     | pool is empty, and every bank stalls at  |          | parked, and flushes and head fetches     | ``watermark`` (phase         |
|     | a chunk switch. The flushes that the     |          | pass it. The flush of a parked bin uses  | parked_below_watermark: an   |
|     | overflow controller sends wait behind    |          | the reserved last entry. The overflow    | append parks with the        |
|     | the stalled appends. A watermark edge    |          | request is a level (watermark,           | descriptors exhausted below  |
|     | fires only once, and a fragmented pool   |          | descriptor reserve, or a parked append   | the watermark, the tiler     |
|     | below the watermark starts no partial    |          | whose chunk class or descriptor has run  | stalls and the four grown    |
|     | render.                                  |          | out), with up to four partial renders in | bins are flushed).           |
|     |                                          |          | flight.                                  | ``restore`` starts from a    |
|     |                                          |          |                                          | buddy-fragmented pool loaded |
|     |                                          |          |                                          | at initialization (section   |
|     |                                          |          |                                          | 3).                          |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R3  | The 512 flush lines of an end of pass    | High     | The notice waits until every bank's      | ``end_of_pass``,             |
|     | drain in about 512 cycles, but their     |          | sweep has ended, with every close        | ``third_sweep_ahead``        |
|     | closes need over 1,024 tracker cycles. A |          | written, and until the last write        | (directed testbench)         |
|     | notice that follows the last write       |          | response of the pass has arrived. It     |                              |
|     | response lets the renderer fetch a bin   |          | goes ahead of the next pass's            |                              |
|     | that is still open, which returns no     |          | partial-render requests. A bank sweeps   |                              |
|     | list, and the bin's primitives are never |          | at most two passes ahead of the notices, |                              |
|     | drawn.                                   |          | the depth that the controller counts     |                              |
|     |                                          |          | (section 6.4).                           |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R4  | A bin partially rendered and then left   | High     | The restore flag travels in the          | ``restore``                  |
|     | alone stays empty, so its head fetch     |          | partial-render request and the head      |                              |
|     | returns no restore flag and its next     |          | response. An empty bin is closed at the  |                              |
|     | list inherits the flag. A bin partially  |          | end of pass as a list with no chunks,    |                              |
|     | rendered twice gets its second request   |          | keeping its flag, and a head fetch       |                              |
|     | without restore, and the second save     |          | clears it. Save and restore cover all 16 |                              |
|     | overwrites the first.                    |          | tiles.                                   |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R5  | The next pass starts while closed lists  | Medium   | Only open bins of the current pass are   | ``watermark``                |
|     | of the previous pass still hold memory.  |          | candidates, and a bin leaves the         |                              |
|     | The overflow controller picks one of     |          | largest-bin table when its list closes.  |                              |
|     | them as the largest holder and flushes   |          |                                          |                              |
|     | it, and the renderer's fetch of that bin |          |                                          |                              |
|     | returns no list.                         |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R6  | After an odd number of commits, an APB   | High     | A four-phase handshake commits only on a | ``core_reset``,              |
|     | reset alone makes the toggle handshake   |          | rising request, and both ends reset to   | ``apb_reset``                |
|     | look like a new commit, and the core     |          | idle. The APB reset is synchronized into |                              |
|     | loads reset values mid-pass. A commit in |          | the core clock, and the handshake is     |                              |
|     | flight at a reset, a core reset alone    |          | ignored while it is seen. A pool base is |                              |
|     | and a pool base changed mid-pass fail in |          | taken only while the block is disabled   |                              |
|     | the same way.                            |          | and no list holds a chunk. After a core  |                              |
|     |                                          |          | reset the core stays disabled until the  |                              |
|     |                                          |          | next commit, with a sticky status bit.   |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R7  | When ``rst_n`` is asserted between       | Medium   | Every ready and valid output is gated by | ``reset_edges``              |
|     | edges, ready outputs with a synchronous  |          | its domain's synchronized reset in one   |                              |
|     | reset stay high until the next edge, so  |          | gate after its flop. The AXI master is   |                              |
|     | a primitive is taken into logic that is  |          | reset with ``rst_n``.                    |                              |
|     | in reset and lost.                       |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R8  | After a core reset, or once a descriptor | High     | Descriptors carry a closed flag and a    | ``errors``, ``core_reset``   |
|     | has been reused, a tile-complete with an |          | generation, which the handle returns. A  |                              |
|     | old handle clears a bit of an open list, |          | tile-complete is accepted only for a     |                              |
|     | whose mask is zero until it closes. The  |          | closed list of that generation whose bit |                              |
|     | tracker then frees live chunks, and two  |          | is set, and any other is dropped and     |                              |
|     | bins come to share a chunk.              |          | sets an error bit. Generations restart   |                              |
|     |                                          |          | at 0 after a core reset, so the renderer |                              |
|     |                                          |          | keeps no handle across one.              |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R9  | Full-screen primitives complete all 512  | High     | A full line leaves the slot macros into  | ``workload``, 3.485 appends  |
|     | lines in the same primitive. With one    |          | a buffer of four lines a bank, split     | and 0.836 lines a cycle on   |
|     | waiting line a bank and one line drained |          | into lanes. Lists start at a staggered   | commit 95d3b54               |
|     | a cycle, the review's cycle model gave   |          | entry offset. Banks hold unassigned      |                              |
|     | 2.29 appends and 0.57 lines a cycle. A   |          | list-start pairs, which the allocator    |                              |
|     | pass start also needs 512 list-start     |          | and tracker deliver at one a cycle.      |                              |
|     | allocations at two cycles or more each.  |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R10 | Sixteen slot macros side by side take    | High     | Each lane is two columns of two stacked  | Runs 10 to 13 (Runs 10 and   |
|     | 134 um with eight pin channels, which    |          | macros facing one shared channel, about  | 11: global route overflow;   |
|     | leaves under 2 um a channel beside the   |          | 27 x 67 um. The outline counts flops as  | Run 12: first pass through   |
|     | east macros on a 198 um core. The        |          | scan flops, with line buffers and hold   | detailed routing). With the  |
|     | outline was also computed before the     |          | buffers in the estimate.                 | bitmap macro 2 um from lane  |
|     | scan-flop swap, which adds 25% to each   |          |                                          | 3, global routing overflowed |
|     | flop.                                    |          |                                          | beside it; a 16.7 um channel |
|     |                                          |          |                                          | there cured it. Run 17       |
|     |                                          |          |                                          | places the frozen floorplan  |
|     |                                          |          |                                          | at 56.4%, routes globally    |
|     |                                          |          |                                          | with no overflow and in      |
|     |                                          |          |                                          | detail with no violations.   |
|     |                                          |          |                                          | Run 29, one make signoff     |
|     |                                          |          |                                          | from a clean checkout,       |
|     |                                          |          |                                          | repeats runs 17 and 21 up to |
|     |                                          |          |                                          | the timing ECO, routes the   |
|     |                                          |          |                                          | block again there with no    |
|     |                                          |          |                                          | violations, passes every     |
|     |                                          |          |                                          | check of the sign-off run,   |
|     |                                          |          |                                          | and routes the write-queue   |
|     |                                          |          |                                          | ECO with no violations.      |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R11 | The macros need 55 ps of hold (derated)  | Medium   | The macros' clock pins are clocked about | Runs 17, 21 and 29. Hold     |
|     | at every corner, and a flop's            |          | 35 ps ahead of the flops that drive      | repair after the clock trees |
|     | clock-to-output at the fast corner is 28 |          | them. The hold buffers that remain are   | left +13.0 ps at SS and +8.6 |
|     | to 33 ps. Every driven macro input then  |          | counted in the cell estimate and the     | ps at FF with 34 delay cells |
|     | needs two or three delay cells, 3,200 to |          | channel widths.                          | on macro inputs, and the     |
|     | 6,000 cells in the pin channels.         |          |                                          | macros lead their flops by   |
|     |                                          |          |                                          | -12.6 to +59.6 ps at FF on   |
|     |                                          |          |                                          | the tree estimate against    |
|     |                                          |          |                                          | the planned 35 ps. On the    |
|     |                                          |          |                                          | final stage hold was -21.7   |
|     |                                          |          |                                          | ps at SS and -6.2 ps at FF   |
|     |                                          |          |                                          | in func. The timing ECO of   |
|     |                                          |          |                                          | run 29 gives +8.2 ps at SS   |
|     |                                          |          |                                          | and +8.4 ps at FF at         |
|     |                                          |          |                                          | sign-off, with 12,655 hold   |
|     |                                          |          |                                          | cells in all; the            |
|     |                                          |          |                                          | write-queue ECO database     |
|     |                                          |          |                                          | +7.7 and +8.6 ps.            |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| R12 | With ``m_axi_wready`` low and            | Medium   | A write-queue entry leaves only when     | ``write_queue``              |
|     | ``m_axi_awready`` high, a line's AW      |          | both its AW and its W handshake are      |                              |
|     | leaves while its data is still queued.   |          | done, and the queue's 16 address tags    |                              |
|     | An ECO check against the AW queue misses |          | sit beside the free path.                |                              |
|     | the line and frees its chunk, and tags   |          |                                          |                              |
|     | added in the ECO would take about 800 of |          |                                          |                              |
|     | the 1,000 cells.                         |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+

The ECO case of the Sakai-PBM block specification, section 14, is not a
fault of the plan. Its frozen outcome is checked by the run ``write_queue``,
which fetches a closed bin before the notice while W is held and sees the
chunk return to the pool with its line still queued. With the ECO's patch
applied, the same run expects the chunk held until its last queued line
has left, and the frozen RTL fails it.

2 Second review of the plan
===========================

A second review of the plan worked six more cases through it by reading,
and nothing was run. Each case held for the plan, and each is fixed in the
Sakai-PBM block specification, in the section named below. The cases are
listed with their covering tests.

+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| No. | Case                                     | Severity | Fix                                      | Covering test or run         |
+=====+==========================================+==========+==========================================+==============================+
| S1  | A bin's line holds three entries, and    | High     | Fixed (section 6.2). No slot is read at  | ``workload``, with 48        |
|     | appends to it arrive in consecutive      |          | the edge that writes it. Slots 0 to 2    | appends to one bin offered   |
|     | cycles. The append that fills slot 3 is  |          | are read at the edge of the slot-3       | back to back across line     |
|     | followed by a line read of all four slot |          | write, and slot 3 one edge after its own | completions                  |
|     | macros at the same edge and address as   |          | write. The project's macro model returns |                              |
|     | the next append's write to slot 0. The   |          | unknown data for a read and write of one |                              |
|     | macro does not promise the old data      |          | address at one edge.                     |                              |
|     | there, so a model that returns it passes |          |                                          |                              |
|     | while silicon can write a corrupt first  |          |                                          |                              |
|     | entry.                                   |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S2  | A bin gets no primitive in pass N and    | High     | Fixed (section 6.4). Every bin is closed | ``end_of_pass``              |
|     | stays empty at its end. Before the       |          | at every end of pass, an empty one as a  |                              |
|     | renderer fetches it for pass N, a short  |          | list with no chunks. The renderer        |                              |
|     | pass N+1 appends to it and closes it, so |          | fetches every bin once a pass, and a     |                              |
|     | the fetch for pass N returns the list of |          | later sweep waits at a bin that is still |                              |
|     | pass N+1 and the fetch for pass N+1      |          | closed without holding fetches.          |                              |
|     | finds the bin empty.                     |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S3  | With the pool exhausted, the last append | High     | Fixed (section 6.4). A bank's sweep      | ``end_of_pass`` (phase       |
|     | of pass N is parked when the end-of-pass |          | starts only after every earlier append   | parked_at_end_of_pass: the   |
|     | command arrives. The sweep passes it and |          | of the bank is written, parked ones      | last append of a pass is     |
|     | closes the bin, and the primitive lands  |          | included, and next-pass appends wait     | parked when its end-of-pass  |
|     | in pass N+1. Queued appends can be       |          | until the sweep ends. Overflow flushes   | command arrives and lands in |
|     | overtaken in the same way, and an append |          | still pass a parked append.              | that pass),                  |
|     | of pass N+1 can join a list of pass N    |          |                                          | ``slow_renderer``.           |
|     | that the sweep has not yet closed.       |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S4  | A next chunk and descriptor granted      | High     | Fixed (section 6.3). Each bank keeps up  | ``descriptor_load``,         |
|     | early are lost if the bin is flushed     |          | to two unassigned pairs of each class    | ``end_of_pass``, each        |
|     | before it uses them, because the free    |          | and attaches one to a bin only when its  | checking at its end that     |
|     | walk starts at the last descriptor in    |          | chunk is full, so a flush leaves nothing | free units and descriptors   |
|     | use. Repeated passes leak descriptors    |          | to return.                               | are back at their idle       |
|     | until binning stops. Holding the grant   |          |                                          | counts                       |
|     | also needs 27 bits where the state word  |          |                                          |                              |
|     | has 5 spare, and 13,824 bits for all 512 |          |                                          |                              |
|     | bins.                                    |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S5  | Near the end of pass N a bin is flushed  | High     | Fixed (section 7). The notice is sent    | ``slow_renderer``, with      |
|     | for overflow, and its partial-render     |          | only after every partial-render request  | partial-render requests held |
|     | request waits behind an earlier one. The |          | of its pass has been accepted, and the   | on the port across an end of |
|     | sweep and the last write response then   |          | renderer handles that channel's messages | pass, and ``restore``        |
|     | allow the notice, which goes first. The  |          | for one bin in order.                    |                              |
|     | renderer fetches the bin, restores tiles |          |                                          |                              |
|     | that were never saved, and draws the     |          |                                          |                              |
|     | bin's earlier primitives after its final |          |                                          |                              |
|     | render.                                  |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+
| S6  | Windows aligned to even bin coordinates  | High     | Fixed (section 2.1). The window walk     | ``workload``, 256 boxes of   |
|     | split a 2x2 group at odd coordinates     |          | starts at the box's minimum bin and      | 2x2 bins at odd origins,     |
|     | over four windows, one append a cycle.   |          | steps by two bins, and each bank's bin   | 1.047 cycles each on commit  |
|     | For 2x2 groups at random positions, 2.25 |          | and mask follow from the parity of the   | 95d3b54                      |
|     | windows on average give 1.78 appends and |          | window origin.                           |                              |
|     | 0.44 lines a cycle, under the goals of   |          |                                          |                              |
|     | 1.8 and 0.45.                            |          |                                          |                              |
+-----+------------------------------------------+----------+------------------------------------------+------------------------------+

3 Open weaknesses
=================

The following weaknesses were found by the bench and by reasoning. None
fails a run, and each is kept open here.

- Under descriptor exhaustion, the overflow controller can flush a parked
  bin just after it opens, because the free-descriptor count reads zero
  while a formed pair is still on its way to the bank. The ``watermark``
  run shows three such one-entry partial renders and ``end_of_pass`` four.
  This follows the wording of section 5.5 (a parked append while no
  descriptor is free), but not its intent that an append that only waits
  for the tracker raises nothing.
- The fragmented pool of the ``restore`` run is loaded into the bitmap
  macro's model and the reference model at initialization, since traffic
  would need about a million appends to fragment it. The allocator's row
  search and order-4 free flags are reached from that image, not from
  traffic.
- The overflow controller keeps one pending largest-bin table update a
  bank. Reading the RTL, two chunk switches in one bank within a few
  cycles can lose the first update, so the table then ranks that bin by an
  older size until its next switch. No run tests this, and the ``growth``
  run's full-table pass spaces its switches to avoid it.
- The refused flush of a parked bin is not visible at the ports, and no
  run forces the order of the protocol models' reject case (a render
  that frees between the pick and the refusal).
- The run ``descriptors_out_table_empty`` reaches an empty largest-bin
  table at descriptor exhaustion only for the renderer delays of its
  fixed seed. Of 48 seeds tried on the RTL of release 1.1, one stalled
  there, so a change of timing elsewhere can leave the run passing
  without reaching the scan of section 6.8.
- The runs ``descriptors_out_next_pass_slots`` and
  ``descriptors_out_slots_held`` hold three partial-render slots with
  flushes of pass 2 while bank 0 is parked in pass 1. Without the
  last-slot reserve of section 6.8 both hang with all four slots held,
  which was seen on a trial copy of the RTL that was not kept. The slot
  count itself was read from debug prints, not from the ports, and it
  depends on the banks' pair pools being full, so a change of pool depth
  can weaken the runs without failing them. Their renderer completes a
  list in 16 to 32 cycles and their primitives are random boxes reaching
  into each bin, where the case as first described has full rows and
  columns and a renderer that completes within 20 cycles.
- The withdrawal of a flush whose bank ends its sweep between the send
  and the bank's handshake (section 6.8) is argued from the RTL. No run
  reaches it.
- By reading the RTL, the hold of section 6.7 follows a bank's park by
  two cycles, so a pair formed before the flushes can still reach a bank
  whose sweep has ended in that window. Pairs that the flushes free come
  later, since each needs a flush, a render and its tile-completes. Pairs
  formed before the hold keep their descriptors, and one of a class that
  no bank of the current pass wants is offered to no bank while the hold
  lasts.
  During the hold the tracker forms only classes that the banks of the
  current pass want, but a bank wants every class whose pool in it is
  not full, and pairs of classes 1 to 3 are formed ahead of list-start
  pairs. An append parked on one class may therefore wait for as many
  further flushes as its bank has other classes to refill. No run builds
  these states.
- The run ``descriptors_out_ended_banks_pairs`` parks bank 2 only, at
  one seed, on the expander width of the build and with WATERMARK at
  0x7FFF and no descriptor reserve. Its parked appends in bank 2 and in
  banks 0, 1 and 3 are list starts. With no descriptor free, it switches
  one list each into classes 1, 2 and 3 in banks 0 and 1, which empties
  the tracker's pairs of those classes. Chunk switches that park, other
  banks in bank 2's role and the reset values of the registers are not
  tried. No port shows the tracker's pairs, so the run judges them, and
  the park of banks 3, 0 and 1, from snapshots of 0 free descriptors and
  its own counts, which assume two list-start pairs held by each bank and
  eight formed by the tracker. It waits 15,000 cycles for notice 1, below
  the bench's stall watchdog, where the mended RTL needs about 300.
- The runs ``descriptors_out_parked_refill`` and
  ``descriptors_out_parked_refill_bank0`` park bank 2, or bank 0 with the
  bin rows swapped in pairs, on a list start at one seed, with WATERMARK
  at 0x7FFF and no descriptor reserve, after the parked bank has emptied
  one pair from each of its pools of classes 1 to 3. They judge the
  tracker's pairs, and that the bank of the list starts did not park, from
  snapshots of 0 free descriptors and their own counts. The bench builds
  the block at expander width 4. Both runs were also run by hand on copies
  of the RTL with ``APPENDS_PER_CYCLE`` at 2, where they failed on the RTL
  of commit 584050c and passed on that of commit dc0ce1c. A bank that
  parks on a chunk switch, and more than one bank of the current pass
  during the hold, are covered by reading the RTL only.
- By reading the RTL, the mask of section 6.7 also hides a class for two
  cycles from a bank whose pool of that class has room for a second
  pair, and during the hold list-start pairs are formed one at a time.
  Both only delay pairs that a bank of the current pass can take. No run
  measures the delay.
- By reading the RTL, the scan of section 6.8 finds memory only in OPEN
  lists. If a bank parks while every other descriptor is in lists that
  other banks' sweeps have already closed, binning waits for the renderer
  to fetch those lists, which it may do only after a notice that waits
  for the parked bank. No run builds this state.
- A snapshot that completes within three ``apb_pclk`` cycles and one
  ``clk`` cycle of a core reset's assertion may hold the capture from
  before the reset (Sakai-PBM interface specification, section 6). The
  window is set by the synchronizers. The run ``snapshot_cut_by_reset``
  sweeps a reset of 8.7 ns across the handshake, and each of its 47
  trials, all with the reset ending while the snapshot was pending,
  completed with a capture from after the reset.
- The run ``snapshot_reset_rewrite`` writes SNAPSHOT again as soon as
  COMMIT[1] reads 0 after a snapshot cut by a core reset, in 242 trials
  with resets of 4.4 to 9 ns starting 12 to 21 ns after the first write.
  Both captures fall while the core initializes after the reset, so they
  hold equal values, and the run tells a lost write only from the reads
  of COMMIT[1]. Resets outside those ranges, and other ``clk`` phases
  than the run's history gives, are not tried.
- The run ``errors_at_core_reset`` has the link take a primitive with an
  empty box, and then a word with an unknown command, at the last ``clk``
  edge before ``rst_n`` falls, at one phase (0.37 of a period after that
  edge) and from an idle block, and reads ERRORS after each reset. It
  judges the resets of the expander's two error flags only. By reading
  the RTL, the tracker's ``err_tile`` and the line path's ``err_bresp``
  are one-cycle flags of the same form, so a lost reset of either would
  show only for a dropped tile-complete or a non-zero B response in the
  cycle before a core reset, and no run makes one. No planted fault has
  tried them. At power-up, by the same reading, a flag without its reset
  would carry an unknown value into ERRORS after the first reset; the
  four-state bench reads no register and the Verilator benches start
  from zeros, so no run shows that form of the fault.
- No run answers a write with a non-zero B response: the main, directed
  and four-state testbenches all tie ``m_axi_bresp`` to OKAY, so no run
  sets ERRORS[3].
