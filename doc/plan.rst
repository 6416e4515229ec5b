.. ------------------------------------------------------------------
.. plan.rst    Specification of the Sakai-PBM parameter-buffer manager
.. ------------------------------------------------------------------

=============================
Sakai-PBM block specification
=============================

1 Design
========

Sakai-PBM is the parameter-buffer manager of the GPU's binning pass. It
takes one primitive a cycle from the tiler and appends it to the stream of
every bin that the primitive's tile bounding box touches. Appends are packed
into 32-byte lines, and each full line is written to memory as one beat on a
256-bit AXI4 write master. Stream memory comes from a 32 MB pool that a
buddy allocator hands out in chunks of 2 KB to 64 KB. A chunk tracker frees
chunks as the renderer reports tiles complete, and an overflow controller
asks the renderer for partial renders when pool memory or chunk descriptors
run short. Configuration is written over APB on its own clock.

The block is one flat level, ``sakai_pbm``, in ASAP7. It runs on the
LPDDR5X-7500 command clock of 937.5 MHz (1,066.7 ps), so the write master
needs no clock crossing into the fabric. It contains 22 SRAM macros and
about 48,000 standard cells. The ports, payloads and registers, and the
outcome wherever two requests meet, are given in the Sakai-PBM interface
specification.

The peak rate is four appends and one line a cycle, which is 30 GB/s on the
write master. The sustained workload of the testbench must reach at least
1.8 appends and 0.45 lines a cycle (figures ``appends_per_cycle`` and
``lines_per_cycle``). The bench run ``workload`` on the RTL of commit
95d3b54 measured 3.485 appends and 0.836 lines a cycle. The expander width
is the parameter ``APPENDS_PER_CYCLE``, 4 as planned. A width of 2 is
accepted if trial synthesis shows that 4 cannot close, at half the peak
append rate. At width 2 the targets are 0.9 appends and 0.225 lines a
cycle.

2 Screen, bins and banks
========================

The screen is up to 128 by 64 tiles of 32x32 pixels. A bin is 4x4 tiles, so
the screen holds 32 by 16 bins, 512 in all, with bin x (``bx``) from 0 to 31
and bin y (``by``) from 0 to 15. Four banks are interleaved on the low bits
of the bin coordinates, so any 2x2 group of bins, at any position, holds one
bin of each bank. The mapping is given in the following table.

=========================  ====  =========================
Item                       Bits  Value
=========================  ====  =========================
Bank of a bin              2     {by[0], bx[0]}
Index inside the bank      7     {by[3:1], bx[4:1]}
Bin x from bank and index  5     {index[3:0], bank[0]}
Bin y from bank and index  4     {index[6:4], bank[1]}
List start offset          2     (bx[2:1] + 2 by[1]) mod 4
=========================  ====  =========================

2.1 Window walk
---------------

The expander converts a primitive's tile box into a bin box (``bxmin`` is
``xmin`` shifted right by 2, and so on) and walks it in windows of 2x2 bins.
The first window starts at (``bxmin``, ``bymin``), and the walk steps by two
bins in x, then by two bins in y. The window at (``wx``, ``wy``) gives the
bank (``py``, ``px``) the bin at x = ``wx`` + (``px`` XOR ``wx[0]``) and
y = ``wy`` + (``py`` XOR ``wy[0]``), and the append is valid when that bin
lies inside the box. Each append carries the bin's 16-bit tile mask, which
marks the tiles of the bin that lie inside the tile box.

A window is issued only when every bank with a valid append in it can take
that append, and one window is issued a cycle. A box of nx by ny bins
therefore takes ceil(nx/2) x ceil(ny/2) cycles, which is the rate at which
the tiler link takes such boxes. While a primitive is expanded, the link's
input register and two-word queue take up to two further words. A 2x2
group takes one cycle wherever it lies, because windows start at the box's
own corner rather than at even coordinates. In the bench run ``workload``
on commit 95d3b54, 2x2-bin boxes at odd origins took 1.047 cycles each on
average. A full-screen primitive takes 128 cycles. With
``APPENDS_PER_CYCLE`` = 2, half a window is issued a cycle, the banks with
``py`` = 0 first, and a half with no valid append is skipped. A box one bin
row high then takes ceil(nx/2) cycles, as at width 4.

Appends of one primitive leave in window order, and each bank sees its
appends in tiler order. An end-of-pass command reaches all four banks in
one cycle, after the last window of the primitive before it.

3 Units
=======

The RTL is divided into the units below, one module per file. The package
``pbm_pkg`` holds the shared sizes and codes.

==================  ================================  ======  ==============================================
Unit                Module and instance               Macros  Function
==================  ================================  ======  ==============================================
Top                 ``sakai_pbm``                             Ports, unit instances, reset synchronizers
Expander            ``pbm_expander``, ``u_expander``          Skid buffer on the tiler link, command decode,
                                                              window walk, tile masks
Bank (4)            ``pbm_bank``, ``u_bank0`` to      5       Stream state, entries and lines, chunk switch,
                    ``u_bank3``                               flush, end-of-pass sweep, head fetch
Line path           ``pbm_line_path``,                        Write queue of 16 lines, AW, W and B channels
                    ``u_line_path``, with
                    ``pbm_line_lane``, ``u_lane0``
                    to ``u_lane3``
Allocator           ``pbm_alloc``, ``u_alloc``        1       Buddy bitmap, chunk supply by class, frees,
                                                              free-unit count
Tracker             ``pbm_tracker``, ``u_tracker``    1       Descriptors, chunk and descriptor pairs, link,
                                                              close, tile-complete, list free
Overflow            ``pbm_overflow``, ``u_overflow``          Watermarks, largest-bin table, partial-render
                                                              requests, end-of-pass notice
Renderer interface  ``pbm_render_if``,                        Head fetch, tile-complete and partial-render
                    ``u_render_if``                           ports
Configuration       ``pbm_apb_regs`` (APB clock),             Registers, commit and snapshot handshakes
                    ``pbm_config_sync``
Wrappers            ``pbm_sram_2p_128x64``,                   Kit macros, clock gates and synchronizers
                    ``pbm_sram_1p_256x128``,
                    ``pbm_sram_1p_256x256``,
                    ``pbm_clock_gate``,
                    ``pbm_sync``, ``pbm_reset_sync``
==================  ================================  ======  ==============================================

4 Memories
==========

Each wrapper instantiates exactly one kit macro. The roles, instances and
sizes of the 22 macros are listed below.

============  =====  ======================  ==================================  ===============  ============
Role          Count  Macro                   Instance                            Ports            Size (um)
============  =====  ======================  ==================================  ===============  ============
Stream state  4      ``fakeregfile_128x64``  ``u_bankN.u_state``                 1 read, 1 write  8.36 x 33.6
Line slots    16     ``fakeregfile_128x64``  ``u_bankN.u_slot0`` to ``u_slot3``  1 read, 1 write  8.36 x 33.6
Buddy bitmap  1      ``fakeram_256x128``     ``u_alloc.u_bitmap``                1 read or write  16.72 x 84.0
Descriptors   1      ``fakeram7_256x256``    ``u_tracker.u_desc``                1 read or write  33.25 x 84.0
============  =====  ======================  ==================================  ===============  ============

The macro area is 20 x 280.9 + 1,404.5 + 2,793.0 = 9,815 um2. All 22 macros
are the kit's abstract views. Their Liberty is typical-only (0.7 V) and
gives a read access of 218 ps and 50 ps of setup and hold on every input, so
they are timed with a 10% derate (240 ps access, 55 ps setup and hold), and
every figure that rests on them is an estimate. All signal pins lie on the
left edge on M4, and the macros block M1 to M4 only.

Read data is valid in the cycle after the read address is taken and holds
until the next read. The kit ships no usable model of
``fakeregfile_128x64``, so the project writes its own. That model returns an
unknown word (a fixed pattern under Verilator) when one address is read and
written at the same edge, because the macro does not promise the old data in
that case. No macro is reset, and every word is written before it is first
read.

The contents of each memory are given in the next table.

============  ============================================================
Memory        Contents
============  ============================================================
State macro   One 59-bit stream state word for each of the bank's 128 bins
              (section 5.7)
Slot macro k  Entry k of each bin's current line, at the bin's index
Bitmap        Rows 0 to 127 hold the 16,384 unit-free bits, row r covering
              units 128r to 128r + 127. Rows 128 to 255 are unused.
Descriptors   Four 64-bit descriptors a row, descriptor i in row i[9:2] at
              bits [64q+63:64q] with q = i[1:0]
============  ============================================================

5 Streams, chunks and lists
===========================

5.1 Entries and lines
---------------------

An entry is 64 bits, and a line is four entries (32 bytes, 32-byte aligned).
A primitive entry holds the primitive-block address and the tile mask, a
link entry holds the next chunk's address and order, and an end entry closes
a list. Their encodings are given in the Sakai-PBM interface specification,
section 3. A bin's list is a chain of chunks joined by link entries, read
from its head address to its end entry.

5.2 Pool and chunks
-------------------

The pool is 32 MB at a programmable base aligned to 32 MB. It is counted in
units of 2 KB, so a unit number is 14 bits (16,384 units). A chunk of order
k, from 0 to 5, is 2^k units aligned to 2^k units and holds 256 x 2^k
entries. The last entry of every chunk is reserved for the link or end
entry, so a flush or a chunk switch never needs memory. The tail counts
entries inside the current chunk and is 13 bits, enough for the 8,192
entries of an order-5 chunk.

5.3 Growth steps
----------------

The pool fills before the 1,024 descriptors run out only if the average
chunk is at least 32 MB / 1,024 = 32 KB. A list's chunks therefore grow by a
factor of four: 2 KB, 8 KB, 32 KB, and then 64 KB for every further chunk
(orders 0, 2, 4, 5, 5 and so on). The table below shows that a list reaches
the 32 KB average at its fifth chunk. Chunks that double from 2 KB would
need nine.

==================  ==============  ==================
Chunks in the list  List size (KB)  Average chunk (KB)
==================  ==============  ==================
1                   2               2
2                   10              5
3                   42              14
4                   106             26.5
5                   170             34
6                   234             39
==================  ==============  ==================

The four orders form the chunk classes 0 to 3 (orders 0, 2, 4 and 5). Class
0 starts a list, and each chunk switch takes the next class, staying at
class 3.

5.4 Binding limit
-----------------

When n bins are loaded evenly, the descriptors run out at 1,024 / n chunks a
list. The table below gives the pool in use at that point. The pool limit
is taken as the reset value of the pool watermark, 28 MB (section 5.5).

===========  =============  ================================  ========================
Bins loaded  Chunks a list  Pool in use at 1,024 descriptors  Limit reached first
===========  =============  ================================  ========================
512          2              5 MB (16%)                        Descriptors
256          4              26.5 MB (83%)                     Descriptors
128          8              45 MB (beyond the pool)           Pool, at 6 chunks a list
===========  =============  ================================  ========================

Under an even full-screen load the descriptors bind. All 512 lists hold the
1,024 descriptors once each has moved into its second chunk, after about 255
appends a bin, while only 5 MB of the pool is in use. The pool binds only
for loads on fewer than about 250 bins.

5.5 Overflow watermarks
-----------------------

The overflow controller watches both limits. Its request is a level, raised
while any of the following holds:

* pool units in use (16,384 less the free units) exceed ``WATERMARK``,
* free descriptors are fewer than ``DESC_RESERVE``,
* a bank holds a parked append whose chunk class the allocator cannot
  supply, or a parked append while no descriptor is free.

A parked append that only waits for the tracker to form its pair, as at the
start of a pass, does not raise the request.

The reset values are chosen as follows. Each bank keeps up to two
unassigned chunk and descriptor pairs of each class, so the four banks can
hold 32 descriptors and 4 x 2 x (1 + 4 + 16 + 32) = 424 units that no list
uses yet. ``DESC_RESERVE`` is 64, twice the 32 that the banks can hold.
``WATERMARK`` is 14,336 units, 7/8 of the pool. The headroom of 2,048 units
(4 MB) covers the 424 units held by the banks and leaves 1,624 units, about
50 chunks of 64 KB, for growth while the first partial renders complete.
Under the even full-screen load, the descriptor reserve raises the request
at 960 descriptors in use, with about 4.5 MB of the pool in use.

The reserve does not by itself keep binning going. The pair pools can hold
up to 32 descriptors in classes and banks that a parked append cannot use,
so an append can park with no descriptor free while every other descriptor
belongs to an OPEN list that the largest-bin table does not hold. The
controller then flushes bins in turn until the append can take a pair
(section 6.8). Partial renders of the next pass, which wait for the notice
of the current one, do not hold this up. The descriptors that the flushes
free are joined only into pairs that the banks still in the current pass
can take, and those pairs are offered only to those banks (section 6.7).

5.6 List start offset
---------------------

A list starts at entry (bx[2:1] + 2 by[1]) mod 4 of its first chunk, and its
head address carries that offset (chunk address + 8 x offset). Inside one
bank the 128 bins are spread evenly over the four offsets. A full-screen
primitive therefore completes the line of one bin in four, 128 lines over
its 128 windows, which matches the one line a cycle of the write path.
Without the offset, every fourth such primitive would complete all 512
lines in 128 cycles against a write queue of 16 lines. Entries of a first
line that lie ahead of the offset are undefined and are never read.

5.7 Stream state
----------------

Each bin has one stream state word with the fields below.

==========  ====  ==============================================
Field       Bits  Use
==========  ====  ==============================================
State       2     EMPTY, OPEN, CLOSING or CLOSED
Chunk unit  14    Current chunk, in pool units
Order       3     Order of the current chunk
Tail        13    Next entry inside the current chunk
Descriptor  10    Descriptor of the current chunk
List mask   16    OR of every tile mask appended to the list
Restore     1     Bin was partially rendered earlier in the pass
==========  ====  ==============================================

The open word uses 59 of the 64 bits. A CLOSED word holds the list handle,
the head chunk unit, the list mask and the restore flag, or marks a list
with no chunks. An EMPTY word keeps only the restore flag. The start offset
follows from the bin and is not stored.

5.8 Descriptors
---------------

Every chunk in use has one of the 1,024 descriptors, with the fields below.

==========  ====  ======================================
Field       Bits  Use
==========  ====  ======================================
Valid       1     Descriptor in use
Closed      1     List closed, tile-completes accepted
Generation  4     Incremented at every free
Chunk unit  14    This chunk
Order       3     This chunk's order
Previous    10    Descriptor of the chunk before
First       1     First chunk of its list
Head unit   14    First chunk of the list
Mask        16    List mask, kept in the last descriptor
==========  ====  ======================================

Descriptors link backwards, from the last chunk of a list to the first. The
list handle is {generation, index} of the last descriptor (14 bits). All
chunks of a list are freed together, because the renderer reads every list
whole.

6 Pipelines
===========

6.1 Bank pipeline
-----------------

Every operation of a bank goes down one five-stage pipeline. At most one
operation enters a cycle, chosen in the order close completion, head fetch,
flush or sweep step, append. The stages are as follows.

=====  =================================================================
Stage  Work
=====  =================================================================
A0     Take one operation. Read the state macro at the bin.
A1     Take the state from the macro, or from the newest update of the
       same bin still in flight. Increment the tail and compare it with
       the chunk's capacity. Decide the outcome and form the next state
       word and the entry.
A2     Write the state word, and write the entry to slot macro
       tail[1:0]. On a line completion, read slot macros 0 to 2 at the
       bin.
A3     On a line completion, read slot macro 3 at the bin, and hold the
       data of slots 0 to 2 in the lane register.
A4     Send the line and its address to the line path, with lane 3 taken
       from the read data of slot macro 3.
=====  =================================================================

The state word of a bin is written in A2 at the same edge at which a later
operation may read it in A0. Because the macro gives unknown data in that
case, an operation takes every update of its bin that was in A1 or A2 when
it read the macro from the pipeline instead, and macro data are used only
for a bin with no update in flight.

The loop that sets the clock is A1 back to A1 for appends to one bin in
consecutive cycles. It holds a two-way select between the macro's read
data and the forwarded word, a 13-bit increment and a chunk-full compare.
The bin compares are made in A0, and a forwarded word brings its
chunk-full result from the cycle that formed it. The loop starts at the
state macro's read data or at the A1 result register. Its budgets are
given in section 13.3.

6.2 Line completion
-------------------

An operation that writes slot 3, or a flush, completes the bin's line. The
completing entry is written to slot macro 3 in A2 and read back in A3, one
edge after its write. Slots 0 to 2 are read in A2, at the edge of the
slot-3 write, and their data are held in the lane register for a cycle,
because the next append to the bin can write slot 0 at the following edge.
No slot is therefore read at the edge that writes it, and the bin can take
its next append in the cycle after the completing one. The line leaves for
the line path in A4.

A flush turns the entries from the tail to the end of the line into end
entries, which are constants in the line and are not written to the slot
macros, so a flushed line does not read slot 3. Slots ahead of a list's
start offset in its first line are not read either.

6.3 Chunk pairs and chunk switch
--------------------------------

Each bank keeps up to two unassigned chunk and descriptor pairs of each
class, which the tracker supplies while the bank has room for them. A pair
is attached to a bin only when its chunk is needed: a class-0 pair when an
append finds the bin EMPTY, and a pair of the next class when an append
finds the tail at the reserved last entry. At a chunk switch the link entry
is written into the reserved entry, which completes the line, and the append
enters again in the next cycle with the new chunk at tail 0. No pair is
attached ahead of need, so a flush never strands one.

An append that finds no pair of its class is parked. Flushes, head fetches,
close completions and pairs pass a parked append. The flush of a parked bin
writes its end entry into the reserved entry, and the parked append then
opens a new list when it retries. An append to a bin that is CLOSING or
CLOSED also waits at the head of the bank's queue, but it does not count as
parked for the overflow controller.

6.4 End-of-pass sweep
---------------------

The end-of-pass marker leaves a bank's queue only when every earlier append
of that bank has been written, parked ones included. The sweep then visits
the bank's 128 bins in turn and treats each by its state, as listed below.

===========  ===========================================================
State found  Action
===========  ===========================================================
OPEN         Flush and close the list
EMPTY        Close as a list with no chunks, keeping the restore flag
CLOSED       Wait at this bin until the previous pass's list is fetched,
             then visit again
CLOSING      Wait until the close completes, then visit again
===========  ===========================================================

The sweep ends when all of its closes have completed. Appends of the next
pass stay in the bank's queue until then. A bank starts a sweep only while
it holds fewer than two finished sweeps whose notice has not been sent
(section 6.8), and the marker waits at the head of its queue until then. Every bin is closed at every end
of pass and is fetched once, so a head fetch for one pass cannot return
the list of the next.

6.5 Line path
-------------

Each bank sends at most one line a cycle and holds four credits, one for
each of its line slots in the lanes. Lane k holds bits [64k+63:64k] of every
line slot, clock-gated by slot, and its slice of the W register. The 16
line slots form the AXI write queue, with an address tag for each beside
the tracker's free path. The AW and W registers are loaded from separate
pointers, each with at most one line a cycle, oldest first across all
banks. Neither channel waits for the other, and either may lead the other
by up to the 16 queued lines. A queue entry is freed, and its credit
returned, only when both the AW and the W handshake of its line are done.

B responses are counted for each bank through a 32-entry order FIFO of
bank numbers, one entry for each AW, and only AW stops while the FIFO is
full. At one line a cycle the number of writes outstanding equals the
write response latency in cycles, so the FIFO keeps the peak rate for a
latency of up to 32 cycles (34 ns) from the AW handshake to the B response.
A longer latency limits the rate to 32 lines in that latency.

6.6 Allocator
-------------

The bitmap holds one free bit for each unit, and a chunk of order k is an
aligned run of 2^k free bits. Summary flops record, for each row and class,
whether the row holds a free aligned run of that order. The critical path is
the find-first-set over a 64-bit half of a row, which is registered after
the macro read first. A small prefetch queue for each class holds found
chunks ready for the tracker. After reset the allocator writes rows 0 to
127 with all ones (128 cycles).

6.7 Tracker
-----------

The descriptor macro has one port, so a descriptor update is a read and a
write of its row, two cycles. The free list is 1,024 flops with a pipelined
find-first-set. The tracker joins a chunk of each class with a free
descriptor and offers the pair to the banks that want that class, in turn.
It holds one pair of each of classes 1 to 3 and up to eight list-start
pairs. An empty pair of classes 1 to 3 is filled first, lowest class
first, and list-start formation waits while one can be filled. A class-0
pair's descriptor is written at once, so list-start pairs are delivered at
up to one a cycle and the start of a pass does not stall the banks.

While a bank of the current pass holds a parked append, the banks whose
sweep of that pass has ended are held. They are offered no pair of any
class, because their lists free nothing before the notice, which waits for
the parked bank. During the hold a free descriptor is joined only into a
pair that a bank without the hold can take, because any other pair would
keep its descriptor from the parked append until the notice. The overflow
controller gives the tracker the hold for each bank from a flop, two
cycles after the bank reports the park.

A bank wants a class while its pool of that class has room for a pair,
and the tracker sees the want two cycles after the pool changes. A class
therefore counts as wanted by a bank only while no pair of that class is
being offered to the bank and none was handed to it in the previous
cycle. The same rule serves the offer and, during the hold, the choice of
the class that a free descriptor joins, and only a wanted class then
holds list-start formation back. A want shows room for one pair, so
during the hold list-start pairs are formed one at a time, and only while
none is waiting in the tracker.

A link reads the previous descriptor for its head unit and writes the new
one. A close sets the closed flag and the mask and returns the handle to
the bank. A tile-complete that brings a mask to zero starts a walk from the
last descriptor back to the first, which frees each chunk to the allocator
and returns each descriptor to the free list with its generation
incremented. After reset the tracker writes all 256 rows invalid with
generation 0 (256 cycles).

6.8 Overflow controller
-----------------------

While the request of section 5.5 is raised and fewer than four partial
renders are in flight, the controller picks a bin and sends a flush to its
bank, one flush at a time. It picks the open bin that holds the most pool
memory from an 8-entry largest-bin table, leaving out bins that have a
partial render in flight. A bin with a parked append is picked only when no
table bin can be. The table is fed by chunk-switch reports and loses a bin
when its list closes, so only open bins of the current pass are picked. A
partial render is in flight from its flush until its list is freed, or
until the bank reports that the bin was not open. The partial-render
request is sent once the B response of the flush line has arrived.

A bank refuses the flush of a bin that is not OPEN. A parked bin whose
flush is refused is EMPTY, and its append waits for a list-start pair that
no flush of that bin can supply. The refusal blocks the parked-bin choice
for that bank until the bank's append is no longer parked, a close
completion arrives from any bank or a list is freed. Table bins stay
eligible throughout.

The memory may then be held only by OPEN lists that the table does not
hold, because the table is fed by chunk switches and every bank waits
behind the parked append. So while a parked bin is refused, no table bin
is eligible and every partial render in flight belongs to a later pass,
the controller scans the 512 bins, bank by bank, with one flush at a time.
It passes over the bins of banks whose sweep of the current pass has
ended, whose lists can free nothing before the notice, and bins that
already have a partial render in flight. A bin that is not OPEN refuses
and is passed. An OPEN bin is flushed and rendered as usual, and the scan
resumes after its list has been freed if the append is still parked.
The descriptors that such flushes free are joined only into pairs that
the banks of the current pass can take, and those pairs go to those banks
only (section 6.7). A refusal therefore stalls the controller only while
no OPEN bin of the current pass holds memory.

Flushes are tagged with their pass by counting sweeps. Each bank keeps a
count of its end-of-pass sweeps that have finished but whose notice has not
yet been sent, up to two, with the line sequence number at which each
sweep ended. Every notice is also sent to the banks a cycle later, and a
bank starts no sweep while it holds two (section 6.4). A flush is tagged at its handshake with the count of its bank,
and every notice decrements the tags. A partial-render request is sent only
when its tag is 0, so a list flushed in a bank whose sweep has already
ended follows the notice of the ending pass. Flushes to the other banks go
on, because a parked append of the ending pass may need them to free memory
before its bank can sweep.

A partial render of a later pass holds its slot until the notice, and the
notice may wait for memory that only a flush of the current pass can free.
Such renders therefore never take the last free slot. While only one slot
is free, table bins and parked bins of banks whose sweep has ended are not
eligible, and a flush already sent is withdrawn if its bank's sweep ends
before the bank takes it. A table bin whose flush is withdrawn leaves the
table and returns with its next chunk switch. At most three slots hold
partial renders of later passes, so a flush of the current pass always
finds a slot once the renders of the current pass have completed.

The notice is sent when every bank holds a
finished sweep whose lines have all received their B responses, and no
partial render with tag 0 is waiting for its close, its B response or its
place on the channel.

6.9 Renderer interface
----------------------

Every renderer input is registered. A head fetch is routed to bank
{bin[5], bin[0]} at index {bin[8:6], bin[4:1]}. One head fetch is served at
a time, and the response leaves through a register. Without contention the
response is valid at most 5 cycles after the request is accepted: a request
register, the bank's stages A0 to A2 and a response register, where the
head address is formed. In the last sweep of the bench run ``workload`` on
commit 95d3b54 the response took at most 4 cycles.

6.10 Configuration crossing
---------------------------

A write to COMMIT copies CTRL, POOL_BASE, WATERMARK and DESC_RESERVE into a
commit holding register in the APB domain and raises the request, both at
the ``apb_pclk`` edge that completes the write.
The holding register has no reset, and a second COMMIT is ignored while
one is pending, so the core samples stable data. An APB reset can drop the
request but cannot change the data, and a commit is applied in full or not
at all.

In the core the commit request passes a two-flop synchronizer with no
reset, and the acknowledge follows the synchronized request. A commit is
applied only on a rising edge of the synchronized request between two
samples taken after the core reset has ended. In the first cycle after
that reset the previous sample is loaded from the synchronizer rather than
reset to 0, so a request that was already high during the reset is
acknowledged without being applied.

A write to SNAPSHOT raises the snapshot request at the ``apb_pclk`` edge
that completes the write. The snapshot is a four-phase handshake whose
APB-side acknowledge is also returned to the core through a two-flop
synchronizer. The core captures STATUS, ERRORS and USAGE into holding
registers while it sees the request high and the returned acknowledge
low, and then raises its acknowledge. That acknowledge reaches the APB side
through a two-flop synchronizer and two more registers, and the APB side
loads the holding registers and drops its request when it is high. The
holding registers therefore never change while the APB side can load them.
COMMIT[1] reads 1 from the SNAPSHOT write until the APB side's acknowledge
has fallen again.

A core reset drops the core's acknowledge and raises a reset flag, which
reaches the APB side through a two-flop synchronizer. While the flag is
seen, the APB side loads nothing, and if it has already loaded while its
acknowledge is still high, it raises the request again. The APB side
returns the flag to the core through a two-flop synchronizer once the
three acknowledge stages (the synchronizer's output and the two registers
after it) have all read low while the flag is seen. The core drops the
flag when the returned flag arrives, and takes no capture until the
returned flag has fallen again, about six ``apb_pclk`` cycles after the
reset.

The flag and the acknowledge change at the same core edge and pass
synchronizers of equal depth, so an acknowledge sent before the reset is
in those three stages, or has left them, when the APB side first sees the
flag. The flag of a reset asserted while an acknowledge is high is
therefore seen on the APB side until that acknowledge has left the APB
side's stages, and every acknowledge seen after the flag follows a capture
taken after the reset. A snapshot still pending at the third ``apb_pclk``
edge after the reset's first ``clk`` edge therefore completes with a
capture taken after the reset, and COMMIT[1] falls once for it. One that
completes earlier may hold the capture from before it.

The condition that the block holds no chunk, which gates a change of pool
base, is formed from three reports. Each bank counts its bins that are not
EMPTY and reports ``bins_idle`` at zero. The tracker reports ``lists_idle``
when no closed list is waiting for its free and no free walk is active, and
the line path reports ``wq_empty``. The AND of the four ``bins_idle``,
``lists_idle`` and ``wq_empty`` is the condition. Chunk units are relative
to the pool base, so chunks held unassigned in the allocator's prefetch
queues and the banks' pair pools stay valid across the change.

7 Hand-off rules
================

The rules below govern how lists pass from binning to the renderer. The
outcome wherever they meet is given in the Sakai-PBM interface
specification, section 6.

+-------------------------+----------------------------------------------------------------+
| Event                   | Outcome                                                        |
+=========================+================================================================+
| End-of-pass command     | Every bin is closed by its bank's sweep. The end-of-pass       |
|                         | notice is sent when all four sweeps have ended, the B response |
|                         | of every line that they wrote has arrived, and every           |
|                         | partial-render request of the pass has been accepted. It goes  |
|                         | ahead of every partial-render request of the next pass.        |
+-------------------------+----------------------------------------------------------------+
| Head fetch of a CLOSED  | Returns the handle, head address, list mask and restore flag,  |
| bin                     | or a list with no chunks. The bin becomes EMPTY with its       |
|                         | restore flag cleared.                                          |
+-------------------------+----------------------------------------------------------------+
| Head fetch of any other | Returns no list and changes nothing.                           |
| bin                     |                                                                |
+-------------------------+----------------------------------------------------------------+
| Overflow flush of an    | The list is flushed and closed, the bin becomes EMPTY with its |
| OPEN bin                | restore flag set, and a partial-render request (bin, handle,   |
|                         | head address, mask, save, restore) follows the B response of   |
|                         | the flush line. Save and restore cover all 16 tiles of the     |
|                         | bin.                                                           |
+-------------------------+----------------------------------------------------------------+
| Tile-complete           | Accepted only for a closed list of the handle's generation     |
|                         | whose tile bit is set. It clears the bit, and at zero the list |
|                         | is freed. Any other tile-complete is dropped and sets an error |
|                         | bit.                                                           |
+-------------------------+----------------------------------------------------------------+
| Allocation that cannot  | The append is parked until chunks are freed.                   |
| be met                  |                                                                |
+-------------------------+----------------------------------------------------------------+

The frozen free path returns a chunk as soon as its list's mask reaches zero
and does not look at the write queue. A renderer that fetches heads only
after the end-of-pass notice cannot bring a mask to zero while a line of the
list is queued, but the frozen design serves a head fetch or tile-complete
that arrives early. That case is the subject of the ECO (section 14).

8 Clocks, resets and modes
==========================

The block has two clocks and no divided or generated clock. They are listed
below.

============  ============  ==============================  ==============================================
Clock         Port          Period                          Domain
============  ============  ==============================  ==============================================
``clk``       ``clk``       1,066.7 ps, 10 ns in shift      Everything except the APB registers
``apb_pclk``  ``apb_pclk``  10 ns, asynchronous to ``clk``  APB registers and their side of the handshakes
============  ============  ==============================  ==============================================

The two modes differ only in the values held on the test inputs and the
clock periods, as shown below.

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ======================================
``func``   0            0              ``clk`` 1,066.7 ps, ``apb_pclk`` 10 ns
``shift``  1            1              Both 10 ns
=========  ===========  =============  ======================================

Each domain has an active-low reset, ``rst_n`` for ``clk`` and
``apb_presetn`` for ``apb_pclk``. Each is asserted asynchronously and
released through a two-stage ``pbm_reset_sync``, whose output follows the
raw reset when ``test_mode`` is 1. Every other flop has a synchronous reset
or none, because ASAP7's scan flops have no asynchronous reset. The ready
and valid outputs of every port are gated by their domain's synchronized
reset in one gate after their flop, so that no port accepts or offers a
transfer from the moment its reset is asserted. The AXI master is reset
with ``rst_n``, because AXI has no one-sided reset.

After ``rst_n`` is released, each bank clears its 128 state words, the
allocator writes its 128 bitmap rows and the tracker writes its 256
descriptor rows. No port accepts a transfer until the units behind it have
finished. The configuration crosses from the APB domain through a
four-phase handshake (section 6.10), and a status snapshot crosses back the
same way. What each reset alone does to the other domain and to each port
is given in the Sakai-PBM interface specification, section 7.

Full scan covers both domains. Flops are mapped to ``DFFHQN`` cells and
swapped to ``SDFH`` after the floorplan, and eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``) are stitched after global placement,
one of them for the APB domain. Once the clock trees are built, each chain
is ordered again along its tree, so that the flops of one clock leaf follow
each other (section 13.5). No chain mixes clocks or ends on a
synchronizer's first stage. Clock gates are ``ICGx1`` cells behind
``pbm_clock_gate``, with their test enable on ``scan_en``. Ahead of the
clock trees each is swapped to ``ICGx3``, which has the same pins, because
the gate drives its branch's root wire of 20 to 35 um and ``ICGx1`` left
gated branches up to 80 ps late once routed (run 42).

9 Ports
=======

The port groups, their edges and their budgets are summarized below. The
full port list is in the Sakai-PBM interface specification, section 2.

=====================================  =====================================================  =============  =================
Interface                              Ports                                                  Edge           Budget in and out
=====================================  =====================================================  =============  =================
Tiler link                             ``tiler_*``                                            West           430 ps
Head fetch                             ``rnd_head_req_*``, ``rnd_head_rsp_*``                 East           480 ps
Tile complete                          ``rnd_tile_done_*``                                    East           480 ps
Partial render and end-of-pass notice  ``rnd_prender_*``                                      East           480 ps
AXI4 write master                      ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``              South          585 ps
APB                                    ``apb_p*`` except ``apb_pclk`` and ``apb_presetn``     North          5 ns
Core clock and reset                   ``clk``, ``rst_n``                                     South, centre  None
APB clock and reset                    ``apb_pclk``, ``apb_presetn``                          North          None
Test                                   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  North          5 ns in shift
=====================================  =====================================================  =============  =================

The Sakai-PBM requirements (Targets) give the tiler link an input budget and
the AXI master an output budget, and the same figure is applied to the other
direction of each. Every port has 5 ns each way in shift. Budgets count from
the mean clock arrival at the port registers. Every input goes to a flop
through at most one gate, and every output comes from a flop through at most
the reset gate, because the budgets leave little more than half the period
inside the block (section 13.2).

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle of aspect 4:3 (width to height). Its area is set
so that the standard cells of the synthesized netlist, with every flop
counted as ``SDFHx1`` (0.3645 um2), and the macros fill 56% of the core. The
estimate below gives a core of about 206 x 155 um, with about 51,000 cells
once the hold buffers are counted. The figure is taken from the synthesized
netlist and fixed at RTL freeze.

==================================================  ================  ================
Item                                                Count (estimate)  Area (um2)
==================================================  ================  ================
Flops, line buffers included, as ``SDFHx1``         13,000            4,740
Other cells, hold buffers on macro inputs included  38,000            3,300
Macros (section 4)                                  22                9,815
Total                                                                 17,855
Core at 56%                                                           31,880
Core of aspect 4:3                                                    206.2 x 154.6 um
==================================================  ================  ================

The RTL is frozen at commit 950c2e7. Its synthesized netlist (run 12) has
66,370 standard cells, 15,068 of them flops, and gives the outline in the
following table. A later RTL change needs a reason from a report, a review
or a failing test.

==================================  ====================  ==========
Outline at 56%                      Width x height (um)   Area (um2)
==================================  ====================  ==========
Cells as ``SDFHx1``, and macros                           20,211
Core                                219.402 x 164.700     36,135.5
Die                                 223.722 x 169.020     37,813.5
==================================  ====================  ==========

The starting utilization of 56% is the figure that sized this core: run
12's 20,211 um2 fill 55.93% of it, which is 56% within a site and a row,
because the floorplan rounds the core up to whole sites and rows. The flow
settings hold this core and run 12's areas (10,395.6 um2 of cells and
9,815.4 um2 of macros) from then on, so that a later netlist moves the
utilization and not the outline. ``make check-targets`` judges the
starting figure from those recorded areas. It requires that they give the
frozen core at 56% and 4:3, rounded as the floorplan rounds it, and fill
it to 56% within a site and a row. It also requires that the floorplan
holds that core and the same macros.

The utilization of a later netlist in the frozen core is measured and
printed, not judged. Synthesis that keeps every register of the RTL (run
14) has 67,199 cells, 15,329 of them flops, and fills 56.3% of the core.
The netlist of runs 21 to 30, with the write-data select registers that
run 13's setup report asked for (commit f6579e3), has 67,092 cells and
fills 56.44% of the core at the floorplan.

10.2 Placement
--------------

Data flows from the west edge to the south. Primitives enter on the west,
the expander and the four bank pipelines sit in the middle, the sixteen slot
macros and the write path sit along the south above the AXI pins, and the
allocator, tracker and renderer interface sit in the east beside the
renderer pins. The arrangement is sketched below.

::

                          north: apb_*, scan_*, test_mode
    +--------------------------------------------------------------+
    | expander   APB registers      [bitmap] allocator [descriptor] |
    |            bank pipelines     [  MY  ] tracker   [    R0    ] |
    | [st0] [st1] [st2] [st3]       [      ] overflow  [          ] |
  W |                                        renderer interface    | E
    | [lane 0] [lane 1] [lane 2] [lane 3]                           |
    | [slots ] [slots ] [slots ] [slots ]    free path, queue tags  |
    | buffer 0 buffer 1 buffer 2 buffer 3    AW, W control, B       |
    +--------------------------------------------------------------+
      wdata[63:0] [127:64] [191:128]  clk rst_n  [255:192]  aw*, b*

The slot macros are placed lane-major. Lane k holds slot macro k of every
bank in two columns of two stacked macros, mirrored to face one shared pin
channel, so a lane is 32.7 um wide and 67.2 um tall. It stands directly
above lane k's line buffers and ``m_axi_wdata[64k+63:64k]``. A line's 256
bits then run straight down in four independent 64-bit lanes, and the only
wide crossing is each bank's write bus (64 data, 7 address) running east to
west above the slot row. The four state macros sit with their bank
pipelines in the band above. The bitmap macro (mirrored) and the descriptor
macro stand flush with the north edge in the east, with their pins facing a
shared channel that holds the allocator and the tracker. The tracker's free
path sits at the south end of that channel, next to the write queue's
address tags and the AW register, where the ECO's check will go. That area
is kept at a lower placement density to leave room for it.

The horizontal budget across the band where the lanes and the east macros
overlap is given below, as the frozen floorplan places the macros. The gap between lane 3 and the bitmap macro is
the only way east for the wires of the state-macro band that do not run
over a macro, since the macros block M2 and M4 and leave M6 as the only
horizontal layer above them. It is kept at about 16.7 um, with 16 um
between the bitmap and descriptor macros. With a 2 um gap, run 10's global
route left most of its overflow on M6 around the gap's south end.

=====================================================  ==========
Item                                                   Width (um)
=====================================================  ==========
Four lanes, each 2 x 8.35 um of macro and a 16 um gap  136.7
Gap to the bitmap macro                                16.7
Bitmap macro                                           16.7
Allocator and tracker channel                          16.0
Descriptor macro                                       33.3
Core width                                             219.4
=====================================================  ==========

Macros are placed by a script that finds them by query and keeps them on the
manufacturing grid, flush with a core edge or at least 14 um from it, with
halos for pin access. Pins are placed by interface on the edges of section 9
by a script, and the order along each edge is recorded with the hand-off
views.

10.3 Channel widths
-------------------

The macros block M1 to M4 only, so the signals that cross a lane run over
the macros on M5 and M7, and a pin channel must hold only the pin escapes
and the hold buffers on macro inputs. A flop at the fast corner misses the
macros' hold by about 36 ps without the clock advance of section 11, and a
``BUFx2`` adds about 10 ps there. About four buffers an input would then
be needed, and the channels keep room for five on every driven input. The
driven inputs are counted below (write mask inputs are tied and need
none). Every tied pin gets its own tie cell within 2 um, inserted after
global placement, so that no constant net runs across the floor.

======================  =============  =============================  ============================================
Macro                   Driven inputs  Five ``BUFx2`` an input (um2)  Channel
======================  =============  =============================  ============================================
``fakeregfile_128x64``  80             29                             Lane channel, or bank band for a state macro
``fakeram_256x128``     138            50                             Allocator and tracker channel
``fakeram7_256x256``    266            97                             Allocator and tracker channel
======================  =============  =============================  ============================================

A lane channel serves four slot macros, 117 um2 of buffers over its 67.2 um
height, which is 1.7 um of width at full density and 3.5 um at 50%. With
about 1.5 um on each side for pin escapes, the 16 um channel keeps more
than half its width free. If all five buffers were needed on all 2,004
driven inputs, the 10,000 buffers (730 um2) would raise utilization by
about 1.5 points over the estimate of section 10.1.

11 Clocking
===========

Each clock has its own tree. The macros' clock pins are taken off the tree
builder's macro tree and hung on the register tree so that they are clocked
about 35 ps ahead of the flops that drive them. The derivation is in section
13.4. The line slots are clock-gated, one ``pbm_clock_gate`` for each bank
line slot in each lane, since a slot is loaded only when a line arrives.

The targets of the two trees are given in the following table. Skew is the
spread of arrival over the register clock pins, with the macros' advanced
pins left out, and insertion is the latest arrival, both at every corner.
The skew of ``clk`` is held to 60 ps, about 6% of the period, because the
port registers must arrive within 30 ps of the mean and the hold budget of
section 13.4 assumes a tree that is balanced to that degree. The insertion
of ``clk`` allows for a tree of about 15,000 sinks buffered on M5 in LVT,
and ``apb_pclk`` has under 200 sinks.

============  =========  ==============
Clock         Skew (ps)  Insertion (ps)
============  =========  ==============
``clk``       60         400
``apb_pclk``  40         250
============  =========  ==============

Clock nets are routed on M4 to M7, above the pin layers of the cells and
the macros, and the tree is sized with the wire resistance of M5. The
trunk nets, whose loads are all tree buffers and whose pins span more than
60 um, take a non-default rule of twice the spacing at the default width,
for lower coupling. The width stays at the default because M1 to M5 of the
kit accept only rectangles, and a doubled wire that meets the default vias
of its taps leaves merged shapes that are not rectangles. The leaf nets and
the short nets between tree buffers keep the default rule, because they
gain little and the global router drops the rule one net a round while it
has overflow. The tree's buffers are BUFx4, BUFx8 and BUFx12f in LVT,
with a BUFx16f at each root, and leaf clusters of 16 sinks within 20 um.

The ``clk`` port drives a BUFx24 placed beside the pin, ahead of the tree.
Without it, the input driving cell of the constraints (BUFx2) drives the
whole root net, which gave a 135 ps slew and 64 ps of delay to the first
tree buffer on run 13's extracted wires.

The tree builder's leaves spread over 60 ps of arrival on its own wire
estimate, and on run 13's extracted wires the gated line-slot branches
arrived 21 to 46 ps later than that estimate while the free ones arrived
13 to 25 ps earlier. The tree is therefore balanced again on the routed
block, at the start of the timing ECO. Each leaf net whose registers'
mean arrival at SS lies more than 10 ps before the median register, and
nearer the median once delayed, gets a BUFx4 ahead of its registers. The
buffer's delay is taken as the median delay of the tree's leaf buffers.
The balance runs up to three rounds, each on the timing of the round
before, so that a leaf that one buffer left early gets another. Run 38's
placement left two gated slots of lane 0 (``g_slot[10]`` and
``g_slot[11]``) about 60 ps before the median on the routed block, and
one buffer each left them about 35 ps early, with ``clk`` skew at SS at
74.5 ps after the swaps below. In run 39 the three rounds buffered 331,
113 and 41 leaves, and skew came to 54.8 ps at SS. The balance reads the
arrivals at SS only, and skew at FF was 59.1 ps. Late leaves are left,
because moving a leaf up the tree loads the net above it and delays its
neighbours by about as much as it gains. Only the
changed clock nets are routed again.

The timing ECO and the write-queue ECO both route the whole block again
from its guides, and that route moves clock wires too: run 27's route of
the write-queue ECO took one balance leaf of five registers 8 ps past the
rest and ``clk`` skew at SS from 56.0 to 60.2 ps. The last session of each
routed stage therefore reads the extraction and, for each register that
arrives more than 55 ps after the earliest register, gives the nearest LVT
cell on its clock path whose registers all arrive that late its SLVT twin.
The twin has the same outline and pins, so no wire changes. That cell is
the leaf buffer first, and once the leaf is SLVT, a buffer above it or the
clock gate of a late gated branch. Run 34's timing ECO left the 64
registers of one gated slot (``u_line_path.u_lane2.g_slot[0]``) 7 ps past
the goal with all their leaf buffers SLVT, and ``clk`` skew at SS at
67.0 ps. Where every late register's path is SLVT up to a cell that
also clocks registers on time, the nearest LVT cell whose registers all
arrive over 20 ps after the earliest is taken, since a swap gains less
than that. The swaps repeat until the spread is within 55 ps or no such
cell is left. Where a corner's setup or hold slack then falls below zero,
every such swap is undone. The same session gives the drivers of pins over 304 ps
(5% under the slew limit) their SLVT twins, since run 26's route left two
clock-gate enables at 338 ps. A swap does not help where the wire's
resistance sets the slew. The timing ECO's repair reads a load pin's slew
from its driver and a wire estimate, and it left run 40's scan enable net
of 51 loads at 339 ps on its far pins at FF, with 35 ps at the driver.
Ahead of that repair, the loads over 304 ps whose slew comes more than
half from the wire therefore get a buffer of their own at their centre.

12 Power
========

Standard-cell rails run on M1 and M2. M5 straps pick up the rails and the
macros' M4 supply pins. M8 (horizontal) and M9 (vertical) carry the main
mesh, and no signal runs above M7. Power enters at bumps on the M9 straps.
Each rail has a bump every 50 um in x and y, the two rails offset by 25 um,
and each bump is fed over its 16 um pad footprint.

The static drop is held to 2% of the supply on each rail. The sign-off tool
judges it at the typical corner's supply (0.70 V) unless its configuration
names another corner, which gives 14 mV a rail (12.6 mV at the slow
corner's 0.63 V). The block is one level, so the whole figure is its own.
The budget is derived below from the macro powers of the Sakai-PBM
requirements (Targets) and an estimated logic power. The estimate counts
the clock pins of the ungated flops, the clock tree and the switching
logic, and the workload run's power figure replaces it once measured.

===============================================================================  ====================================
Item                                                                             Value
===============================================================================  ====================================
Macro power, 20 x 1.5 + 3 + 5 mW                                                 38 mW
Logic power (estimate)                                                           about 25 mW
Total                                                                            about 63 mW, 2.0 W/mm2 over the core
Current in each rail at 0.70 V                                                   about 90 mA
Bumps of one rail over 206 x 155 um                                              about 12.8
Mean current a bump                                                              about 7 mA
Current of one bump over the slot row (slot macros alone, 24 mW over 7,300 um2)  about 12 mA
Budget a rail                                                                    14 mV
Resistance budget, bump to farthest pin, mean                                    about 2.0 ohm
Resistance budget, bump to farthest pin, over the slot row                       about 1.2 ohm
===============================================================================  ====================================

The point farthest from the bumps of one rail lies midway between four of
them, 35 um away, where a bump of the other rail stands. The slot row
carries 24 mW in about 7,300 um2 and sets the grid. The measured drop is
recorded in the run records.

The workload run of run 13 drew 168.3 mW, 146.9 mW of it in the macros by
their Liberty views and the figures above, so the grid is sized for that
figure rather than the estimate. The M5 straps are 0.12 um wide at a 5.4 um
pitch over the cells and at 1.35 um over the macros, which draw most of the
power through their M4 pins. The M8 and M9 straps are 2.0 um wide at a
6 um pitch. A stack from M5 to M8 holds at most eight rows of cuts, so that
its M6 pad stays under the kit's 640 nm limit on M6 width and M7 encloses
every V7 cut. The M5 straps stop short of the grid's 1 um halo round each
macro, and a rail whose via would reach into the halo gets none. The rows
are therefore cut 1.27 um, one row more than the halo, from each macro's
top and bottom edges, so that every rail that holds cells meets a strap.
In run 40 the row 1.04 um under the descriptor macro kept a rail of 37 um
without a via, and a clock buffer on it read 2.02% of drop on ``VDD``.
On run 13's placement and power this grid gives an estimated
static drop of 1.02% on VDD and 1.37% on VSS (OpenROAD's grid analysis with
the project's feed points, not the sign-off figure), against 3.39% and
5.12% that the sign-off tool measured on run 13's grid.

13 Timing
=========

13.1 Corners and margins
------------------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with a 5% derate on cells and nets, 10% on the macros,
and an uncertainty of 32 ps for setup and 8 ps for hold. Trial placement,
with scan flops, clock gates, derates and uncertainty in, must show the
worst setup path within about 5% of the period (no worse than -53 ps)
before routing starts. A path that misses by more is fixed in the RTL.

13.2 Path budgets
-----------------

A path between flops has (1,066.7 - 32) / 1.05 = 985 ps of delay at the slow
corner before derating, clock-to-output and setup included. The other
budgets follow in the same way and are given below.

===============================================  =============================================  ===========
Path                                             Derivation                                     Budget (ps)
===============================================  =============================================  ===========
Flop to flop                                     (1,066.7 - 32) / 1.05                          985
Macro read data to flop                          985 - 240, the derated access charged in full  745
Tiler input to flop, flop to tiler output        (1,066.7 - 32 - 430) / 1.05                    576
Renderer input to flop, flop to renderer output  (1,066.7 - 32 - 480) / 1.05                    528
AXI input to flop, flop to AXI output            (1,066.7 - 32 - 585) / 1.05                    428
APB input to flop, flop to APB output            (10,000 - 32 - 5,000) / 1.05                   4,731
===============================================  =============================================  ===========

13.3 Append loop
----------------

The A1 loop of section 6.1 ends at the A1 result register. The slot
macros' inputs are driven from the A2 and A3 registers, so no path from the
state macro reaches them within the cycle. The budgets are given below,
with the 35 ps clock advance of the macros taken into account.

=====================================  ===============================  ===========
Start and end                          Derivation                       Budget (ps)
=====================================  ===============================  ===========
State macro read data to A1 register   745 + 35                         780
A1 register to A1 register             Flop to flop                     985
A2 or A3 register to slot macro input  (1,066.7 - 32 - 55 - 35) / 1.05  900
=====================================  ===============================  ===========

The placed figures are recorded in the run records.

13.4 Macro hold
---------------

A macro input needs 55 ps of hold (50 ps and the 10% derate) plus 8 ps of
uncertainty, 63 ps in all. A flop's clock-to-output at the fast corner is 28
to 33 ps at light load in the kit's Liberty, 27 to 31 ps when derated early,
so a flop that shares the macro's clock edge misses by 32 to 36 ps. The
macros are therefore clocked about 35 ps ahead of the flops that drive them.
This costs setup into the macros 35 ps, of which they have over 850 ps to
spare, and gives paths from their read data the same 35 ps. The hold buffers
that remain are counted in the cell estimate, and the channels keep room for
the case without the advance (section 10.3).

13.5 Scan hops
--------------

A scan hop runs from one flop's ``QN`` to the next flop's ``SI`` over a
few microns, so its data delay at the fast corner is about the
clock-to-output alone. Between two flops of one clock leaf, the clock path
is common up to the leaf net, and the hop has 14 to 20 ps of hold slack
before repair at the clock trees. Between flops of different leaves, it
also carries the leaves' skew and the 5% derate on the clock paths that the
two flops do not share, which took about 16 ps from every such hop in the
chains stitched by placement. Those chains followed rows of flops, and 8,766
of their 15,427 hops joined two leaves. At the clock trees, 4,642 of the
5,073 hold cells ended on such a hop (run 31, section 1).

The chains are therefore ordered along the built trees. Each clock's tree
is walked depth first from its port. At each net, its own flops and the
branches below it are visited nearest first, and the flops of one leaf are
walked nearest neighbour first. The core clock's order is then cut into
seven chains of 2,184 flops. A chain that would end on a crossing capture
ends on another flop of its last leaf instead.

Hold is repaired to a margin above the 8 ps uncertainty: 10 ps at the
clock trees and the global route, and 20 ps in the timing ECO, whose route
of the whole block moved the worst hold paths by 12 to 14 ps (runs 18, 19
and 30). That route moves clock wires, and with them the arrival of one
leaf against another, but both ends of a hop within one leaf by the same
amount. Such hops are therefore repaired to 10 ps in the timing ECO, and
every other endpoint to 20 ps. In run 31 the hops within one leaf that
had less than 25 ps before the timing ECO lost at most 4.9 ps by
sign-off, and the least of them ended at 13.2 ps at FF.

The resizer times each net that it changes without wires. In run 40 the
timing ECO's hold repair split the 154 um net of ``m_axi_wready`` with
three hold cells for an endpoint 0.2 ps short, which after the route added
365 ps at SS and left +164.7 ps of hold at FF. The first hold round of the
timing ECO therefore keeps every net whose pins span more than 30 um
whole, so that hold cells go on the short nets beside their endpoints,
and a second round at the same margin repairs what only such a net can
take.

14 ECO intent
=============

After sign-off, one change is made as an ECO. A chunk whose list mask
reaches zero must not return to the pool while any line addressed into it is
still in the AXI write queue. The queue's 16 entries keep their line address
until both handshakes of the line are done, and their tags sit beside the
free path. The check therefore compares the chunk being freed with every
valid tag, where a line lies in a chunk of order k when bits [13:k] of the
line's unit and the chunk's unit agree, and it holds the free while any tag
matches. That is one masked 14-bit compare an entry and a hold on the free,
estimated at about 550 cells against the specification's limit of 1,000
added cells.

The change is made on the signed-off routed database by a scripted stage,
with the RTL change kept as a patch that is applied to a copy, so that the
frozen database can still be rebuilt. The outline, pins and macro
placement stay, the targets are the same, and every other instance stays
where it was signed off apart from legalization. The ECO database has its
own sign-off configuration (``signoff/sakai_pbm_eco.toml``) with the same
limits as the frozen one (``signoff/sakai_pbm.toml``).

The frozen placement did not keep the queue's tags and the free path's
registers beside the area of lower density. The tags were placed 70 to
85 um from it and the free path's registers 40 to 95 um, so that the
check's cells, when held in that area, had wires of up to 114 um to their
sources and loads. The ECO stage therefore places the new
cells among the cells that they connect to, and the area of lower density
is left unused (runs 25 and 27).

The new logic is repaired with every signed-off cell held, so a
signed-off register keeps its drive however far its new loads lie. Run
41's tag compare read 327 ps of slew at SS on an input 49 um from its tag
register. Where the driver or a new load of a signed-off net reads over
256 ps (80% of the limit), on placement estimates or on the global
route's, the new loads get one buffer beside the driver (15 nets in run
43).
