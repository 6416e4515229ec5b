.. ------------------------------------------------------------------
.. interface.rst    Ports, payloads and registers of Sakai-PBM
.. ------------------------------------------------------------------

==================================
Sakai-PBM interface specification
==================================

1 Conventions
=============

Sakai-PBM has a core domain on ``clk`` and a configuration domain on
``apb_pclk``. Every port except the clocks and ``test_mode`` belongs to one
of them. All
transfers other than APB use a valid and ready handshake, which completes
at a rising clock edge at which both are high. Once the block raises a
valid, it holds the valid and its payload unchanged until the transfer
completes, unless its domain's reset is asserted. The block expects the
same of the valid inputs that it receives.

A budget is the part of the period taken outside the block, counted from
the mean clock arrival at the port registers. Every port has a budget of
5 ns each way in the shift mode. Bit fields are written [msb:lsb], and all
multi-bit values are unsigned.

2 Ports
=======

The ports are listed in the order of the top-level module. Each group below
gives direction, width, clock, budget and edge.

2.1 Clocks and resets
---------------------

The clock and reset ports are the following.

=========  ===  =====  =====  ======  =====  ================================
Port       Dir  Width  Clock  Budget  Edge   Description
=========  ===  =====  =====  ======  =====  ================================
``clk``    in   1                     South  Core clock, 1,066.7 ps
``rst_n``  in   1      async          South  Core reset, active low, asserted
                                             asynchronously
=========  ===  =====  =====  ======  =====  ================================

2.2 Tiler link
--------------

The tiler link carries one primitive or command word a cycle.

===============  ===  =====  =======  ======  ====  ================================
Port             Dir  Width  Clock    Budget  Edge  Description
===============  ===  =====  =======  ======  ====  ================================
``tiler_valid``  in   1      ``clk``  430 ps  West  Word valid
``tiler_ready``  out  1      ``clk``  430 ps  West  Word taken at this edge if valid
``tiler_data``   in   64     ``clk``  430 ps  West  Tiler word (section 3.2)
===============  ===  =====  =======  ======  ====  ================================

2.3 Head fetch
--------------

The renderer fetches a bin's list head over a request and a response
channel.

========================  ===  =====  =======  ======  ====  ==========================================
Port                      Dir  Width  Clock    Budget  Edge  Description
========================  ===  =====  =======  ======  ====  ==========================================
``rnd_head_req_valid``    in   1      ``clk``  480 ps  East  Request valid
``rnd_head_req_ready``    out  1      ``clk``  480 ps  East  Request taken
``rnd_head_req_bin``      in   9      ``clk``  480 ps  East  Bin id
``rnd_head_rsp_valid``    out  1      ``clk``  480 ps  East  Response valid
``rnd_head_rsp_ready``    in   1      ``clk``  480 ps  East  Response taken
``rnd_head_rsp_bin``      out  9      ``clk``  480 ps  East  Bin id of the request
``rnd_head_rsp_status``   out  2      ``clk``  480 ps  East  0 no list, 1 list with chunks, 2 list with
                                                             no chunks
``rnd_head_rsp_handle``   out  14     ``clk``  480 ps  East  List handle, status 1
``rnd_head_rsp_addr``     out  32     ``clk``  480 ps  East  Head byte address, status 1
``rnd_head_rsp_mask``     out  16     ``clk``  480 ps  East  List mask, status 1 (0 for status 2)
``rnd_head_rsp_restore``  out  1      ``clk``  480 ps  East  Restore flag, status 1 or 2
========================  ===  =====  =======  ======  ====  ==========================================

2.4 Tile complete
-----------------

The renderer reports each finished tile of a list on this port.

========================  ===  =====  =======  ======  ====  ===========================================
Port                      Dir  Width  Clock    Budget  Edge  Description
========================  ===  =====  =======  ======  ====  ===========================================
``rnd_tile_done_valid``   in   1      ``clk``  480 ps  East  Tile-complete valid
``rnd_tile_done_ready``   out  1      ``clk``  480 ps  East  Tile-complete taken
``rnd_tile_done_handle``  in   14     ``clk``  480 ps  East  List handle
``rnd_tile_done_tile``    in   4      ``clk``  480 ps  East  Tile inside the bin, as its mask bit number
========================  ===  =====  =======  ======  ====  ===========================================

2.5 Partial render and end-of-pass notice
-----------------------------------------

Partial-render requests and the end-of-pass notice share one channel to the
renderer.

=======================  ===  =====  =======  ======  ====  =======================================
Port                     Dir  Width  Clock    Budget  Edge  Description
=======================  ===  =====  =======  ======  ====  =======================================
``rnd_prender_valid``    out  1      ``clk``  480 ps  East  Message valid
``rnd_prender_ready``    in   1      ``clk``  480 ps  East  Message taken
``rnd_prender_kind``     out  1      ``clk``  480 ps  East  0 partial-render request, 1 end-of-pass
                                                            notice
``rnd_prender_bin``      out  9      ``clk``  480 ps  East  Bin id, kind 0
``rnd_prender_handle``   out  14     ``clk``  480 ps  East  List handle, kind 0
``rnd_prender_addr``     out  32     ``clk``  480 ps  East  Head byte address, kind 0
``rnd_prender_mask``     out  16     ``clk``  480 ps  East  List mask, kind 0
``rnd_prender_save``     out  1      ``clk``  480 ps  East  Save all 16 tiles, kind 0, always 1
``rnd_prender_restore``  out  1      ``clk``  480 ps  East  Restore all 16 tiles first, kind 0
=======================  ===  =====  =======  ======  ====  =======================================

2.6 AXI4 write master
---------------------

The write master writes one 32-byte line a transaction.

=================  ===  =====  =======  ======  =====  =============================
Port               Dir  Width  Clock    Budget  Edge   Description
=================  ===  =====  =======  ======  =====  =============================
``m_axi_awvalid``  out  1      ``clk``  585 ps  South  Address valid
``m_axi_awready``  in   1      ``clk``  585 ps  South  Address taken
``m_axi_awid``     out  4      ``clk``  585 ps  South  Constant 0
``m_axi_awaddr``   out  32     ``clk``  585 ps  South  Line byte address
``m_axi_awlen``    out  8      ``clk``  585 ps  South  Constant 0 (one beat)
``m_axi_awsize``   out  3      ``clk``  585 ps  South  Constant 5 (32 bytes)
``m_axi_awburst``  out  2      ``clk``  585 ps  South  Constant 1 (INCR)
``m_axi_awlock``   out  1      ``clk``  585 ps  South  Constant 0
``m_axi_awcache``  out  4      ``clk``  585 ps  South  Constant 4'b0011
``m_axi_awprot``   out  3      ``clk``  585 ps  South  Constant 0
``m_axi_awqos``    out  4      ``clk``  585 ps  South  Constant 0
``m_axi_wvalid``   out  1      ``clk``  585 ps  South  Data valid
``m_axi_wready``   in   1      ``clk``  585 ps  South  Data taken
``m_axi_wdata``    out  256    ``clk``  585 ps  South  Line, entry k at [64k+63:64k]
``m_axi_wstrb``    out  32     ``clk``  585 ps  South  Constant all ones
``m_axi_wlast``    out  1      ``clk``  585 ps  South  Constant 1
``m_axi_bvalid``   in   1      ``clk``  585 ps  South  Response valid
``m_axi_bready``   out  1      ``clk``  585 ps  South  Response taken
``m_axi_bid``      in   4      ``clk``  585 ps  South  Ignored
``m_axi_bresp``    in   2      ``clk``  585 ps  South  Non-zero sets ERRORS[3]
=================  ===  =====  =======  ======  =====  =============================

2.7 APB
-------

The APB port has its own clock and reset.

===============  ===  =====  ============  ======  =====  =========================================
Port             Dir  Width  Clock         Budget  Edge   Description
===============  ===  =====  ============  ======  =====  =========================================
``apb_pclk``     in   1                            North  APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``  in   1      async                 North  APB reset, active low, asserted
                                                          asynchronously
``apb_psel``     in   1      ``apb_pclk``  5 ns    North  Select
``apb_penable``  in   1      ``apb_pclk``  5 ns    North  Access phase
``apb_pwrite``   in   1      ``apb_pclk``  5 ns    North  Write
``apb_paddr``    in   12     ``apb_pclk``  5 ns    North  Byte address
``apb_pwdata``   in   32     ``apb_pclk``  5 ns    North  Write data
``apb_prdata``   out  32     ``apb_pclk``  5 ns    North  Read data
``apb_pready``   out  1      ``apb_pclk``  5 ns    North  Ready, from a flop (no wait states)
``apb_pslverr``  out  1      ``apb_pclk``  5 ns    North  Error, for an address not in section 4
===============  ===  =====  ============  ======  =====  =========================================

2.8 Test
--------

The test ports serve scan. The scan chains are stitched after placement, so
in the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0.

=============  ===  =====  =====  =============  =====  ==========================================
Port           Dir  Width  Clock  Budget         Edge   Description
=============  ===  =====  =====  =============  =====  ==========================================
``scan_en``    in   1      both   5 ns in shift  North  Scan shift, test enable of the clock gates
``test_mode``  in   1      none                  North  Bypasses the reset synchronizers
``scan_in``    in   8      both   5 ns in shift  North  Chain inputs, one chain in the APB domain
``scan_out``   out  8      both   5 ns in shift  North  Chain outputs
=============  ===  =====  =====  =============  =====  ==========================================

3 Payloads
==========

3.1 Bins and tiles
------------------

A bin id is 9 bits, {by[3:0], bx[4:0]}, for the 32 by 16 bins of 4x4 tiles.
Bit 4 ly + lx of a tile mask, and tile number 4 ly + lx on the tile-complete
port, stand for tile (4 bx + lx, 4 by + ly), where lx and ly run from 0 to
3.

3.2 Tiler word
--------------

The fields of ``tiler_data`` are as follows. Coordinates are tiles, and the
box is inclusive.

=======  =======  ===============================================
Bits     Field    Meaning
=======  =======  ===============================================
[63:58]  command  0 primitive, 1 end of pass
[57:52]  ymax     Last tile row of the box
[51:46]  ymin     First tile row of the box
[45:39]  xmax     Last tile column of the box
[38:32]  xmin     First tile column of the box
[31:0]   address  Primitive-block address, copied into each entry
=======  =======  ===============================================

A primitive is appended to every bin that its box touches, with the mask of
the bin's tiles inside the box. A word with any other command is taken, has
no other effect and sets ERRORS[0]. A primitive with xmin greater than xmax
or ymin greater than ymax is taken, makes no append and sets ERRORS[1]. The
other fields of an end-of-pass word are ignored.

3.3 Entries and lines
---------------------

An entry is 64 bits, with its type in bits [63:62]. The three types are
given below, and every bit not listed is 0.

=========  =======  ==================================  ===========================================
Entry      [63:62]  Fields                              Meaning
=========  =======  ==================================  ===========================================
Primitive  2'b01    [47:32] tile mask, [31:0] address   One primitive for the tiles of the mask
Link       2'b10    [34:32] order, [31:0] byte address  The list continues at entry 0 of this chunk
End        2'b11    none                                The list ends here
=========  =======  ==================================  ===========================================

A line is four entries (256 bits), entry k at bits [64k+63:64k], written to
a 32-byte aligned address. The addresses follow from the pool base and the
chunk unit, as given below.

====================  ========================================
Address               Value
====================  ========================================
Chunk                 ``POOL_BASE`` + unit x 2,048
Entry e of a chunk    Chunk address + 8 e
Line holding entry e  Chunk address + 32 (e / 4), rounded down
Head of a list        First chunk's address + 8 x start offset
====================  ========================================

The start offset of bin (bx, by) is (bx[2:1] + 2 by[1]) mod 4. A chunk of
order k holds 256 x 2^k entries, and its last entry is always a link or an
end entry. A list is read from its head address in entry order. A link
entry continues it at entry 0 of the chunk that the link names, and an end
entry ends it. The entries after an end entry in its line are also end
entries. Entries of a list's first line ahead of the start offset are
undefined. Each line of a list is written once.

3.4 Head fetch
--------------

A head fetch request carries a bin id. The response repeats the bin id and
gives one of the three outcomes below.

======  ===================================================================  ================================
Status  Meaning                                                              Fields that are defined
======  ===================================================================  ================================
0       No list. The bin is OPEN, CLOSING or EMPTY, and it is unchanged.     bin
1       A closed list with chunks. The bin becomes EMPTY with restore 0.     bin, handle, addr, mask, restore
2       A closed list with no chunks. The bin becomes EMPTY with restore 0.  bin, mask (0), restore
======  ===================================================================  ================================

Responses come in request order, one for each request, and a new request is
served only after the previous response has been taken. Without contention
``rnd_head_rsp_valid`` rises at most 5 cycles after the request handshake.
Contention here means a close completion entering the bin's bank in the
same cycles, which goes first.
In the last sweep of the bench run ``workload`` on commit 95d3b54 it rose
at most 4 cycles after the handshake.

3.5 Partial-render request and end-of-pass notice
-------------------------------------------------

A message of kind 0 asks the renderer for a partial render of one bin. Its
fields are the bin, the handle and head address of the list just closed
by the overflow controller, the list mask, save (always 1) and restore
(the restore flag that the bin had before the flush). Save and restore each
cover all 16 tiles of the bin. It is sent only after the B response of the
list's last line has arrived.

A message of kind 1 is the end-of-pass notice, and its other fields are
undefined. It tells the renderer that every bin of the pass is closed and
every line of the pass is written. It is sent once for each end-of-pass
command of the tiler, in order.

3.6 Tile complete
-----------------

A tile-complete carries a handle and a tile number. It is accepted and
applied only if the handle's descriptor is valid and closed, its generation
equals the handle's, and the tile's mask bit is set. It then clears the bit,
and when the mask reaches zero every chunk of the list returns to the pool
and every descriptor to the free list. Any other tile-complete is taken,
has no effect and sets ERRORS[2].

3.7 AXI use
-----------

Every transaction is a single 32-byte beat with ID 0. The AW and W
channels each present the queued lines oldest first, and neither waits for
the other. W data are therefore in address order, and either channel may
lead the other by up to the 16 lines of the write queue. At most 32 writes
are outstanding, counting from the AW handshake to the B response, and only
AW stops while 32 are. B responses are expected in AW order and are taken
at once (``m_axi_bready`` is high outside reset and initialization). A
non-zero ``m_axi_bresp`` sets ERRORS[3]. The line is not written again and
counts as written.

4 Registers
===========

The registers sit in the APB domain at the byte addresses below. Outside
the APB reset every access completes with no wait state. An address not
in the table, including an address that is not a multiple of 4, completes
with ``apb_pslverr`` high, a read returning 0 and a write having no effect.
No other access raises ``apb_pslverr``. Writes to read-only registers and
to unused bits have no effect, and unused bits read 0.

=======  ============  ======  ===========  =================================================
Address  Name          Access  Reset        Bits
=======  ============  ======  ===========  =================================================
0x000    ID            RO      0x5042_4D01  Block identity
0x004    CTRL          RW      0            [0] enable, [1] clear errors
0x008    POOL_BASE     RW      0            [31:25] pool base
0x00C    WATERMARK     RW      14,336       [14:0] pool units in use above which partial
                                            renders start
0x010    DESC_RESERVE  RW      64           [10:0] free descriptors below which partial
                                            renders start
0x014    COMMIT        RW      0            Write [0] = 1 to start a commit. Read [0] commit
                                            pending, [1] snapshot pending.
0x018    SNAPSHOT      WO      0            Write [0] = 1 to request a status snapshot. Reads
                                            0.
0x01C    STATUS        RO      0            Snapshot of the core status
0x020    ERRORS        RO      0            Snapshot of the error bits
0x024    USAGE         RO      0            Snapshot of [14:0] free units and [26:16] free
                                            descriptors
=======  ============  ======  ===========  =================================================

The RW registers read back what was written, and they act on the core only
through a commit. A commit carries the values that CTRL, POOL_BASE,
WATERMARK and DESC_RESERVE hold at the write to COMMIT, and the core applies
them together. CTRL[0], WATERMARK and DESC_RESERVE take effect at once. A
POOL_BASE that differs from the running pool base is applied only if the
block was disabled before this commit and holds no chunk (STATUS[3]).
Otherwise it is ignored and ERRORS[4] is set. CTRL[1] keeps its value.
Every commit applied while it is 1 clears the error bits, and a pool base
refused by that commit sets ERRORS[4] after the clear. Registers written
while a commit is pending take effect at the next commit. A write to COMMIT
or SNAPSHOT while the same handshake is pending has no effect.

STATUS, ERRORS and USAGE show the values captured by the core at the last
completed snapshot. While COMMIT[1] reads 1 they may still show the
previous snapshot, or a capture from before a core reset that the pending
snapshot then replaces. The bits of STATUS are the following.

===  ========================================================
Bit  Meaning
===  ========================================================
[0]  Initialization after the core reset is done
[1]  A core reset has occurred since the last applied commit
     (set by every core reset, cleared by the next commit that
     is applied)
[2]  Running (the running configuration has enable set)
[3]  The block holds no chunk
[4]  An end-of-pass command has been taken and its notice has
     not yet been accepted
===  ========================================================

The block holds no chunk when every bin is EMPTY, no closed list is waiting
for its tile-completes or being freed, and the write queue is empty. A bin
closed as a list with no chunks is not EMPTY until it is fetched. Chunks and
descriptors that the block holds ready for new lists do not count, and
after a change of pool base they are used at the new base. USAGE counts
them as in use, so its figures can stay below 16,384 units and 1,024
descriptors while the block is idle.

The error bits are set by the events below and stay set until a commit is
applied with CTRL[1] set, or until a core reset.

===  =============  =============================================
Bit  Name           Set by
===  =============  =============================================
[0]  ERR_COMMAND    A tiler word with a command other than 0 or 1
[1]  ERR_BOX        A primitive with an empty box
[2]  ERR_TILE       A tile-complete that is dropped (section 3.6)
[3]  ERR_BRESP      A non-zero B response
[4]  ERR_POOL_BASE  A commit whose pool base was refused
===  =============  =============================================

While the running enable is 0, ``tiler_ready`` is low and no word is taken.
Words already taken are appended in full, and every other port keeps
working. A new pool watermark or descriptor reserve takes effect at once,
and partial renders already in flight are completed.

5 Normal operation
==================

A pass begins with primitives on the tiler link and ends with an end-of-pass
command. Each primitive is appended to the lists of the bins that it
touches, and full lines are written on the AXI master. At the end-of-pass
command every bin is closed, and once every line is written and every
partial-render request of the pass has been accepted, the block sends the
end-of-pass notice. The renderer then fetches the head of every bin once,
reads and renders each list, and reports each tile of the list mask
complete, which frees the list. The next pass may begin on the tiler link
at any time after the end-of-pass command.

When pool memory or descriptors run short, the block flushes and closes the
open bin that holds the most memory, and sends a partial-render request for
it once its last line is written. The bin starts a new list with its
restore flag set. The restore flag then travels with the bin's next
partial-render request or head fetch, so the renderer restores the tiles
saved by the partial render before it draws the rest.

Every line of a list is written, with its B response received, before the
list is offered to the renderer, either by its partial-render request or by
the end-of-pass notice of its pass. A list returns its memory only when
tile-completes have cleared its whole mask, and at most four partial
renders are in flight, so binning stops when the renderer stops completing
tiles. The messages for one bin are sent in the order given in section 6,
so a renderer that handles them in arrival order draws a bin's partial
renders before its final render.

5.1 Renderer obligations
------------------------

The state of the block depends on two obligations of the renderer.

* After the end-of-pass notice of each pass, the renderer fetches the head
  of every one of the 512 bins once, empty bins included. A bin that is not
  fetched holds the sweep of the next pass at that bin, and with it the
  next notice.
* The renderer keeps no handle across a core reset. Generations restart at
  0, so a handle from before the reset can match a new list.

6 Where requests meet
=====================

The table below gives, for every place where two requests can meet on one
bin, memory, queue or handshake, the outcome or a statement that the order
is free. Bins, banks and passes are as defined in the Sakai-PBM block
specification, sections 2 and 6.

+--------------------------------+----------------------------------------------------------------+
| Requests                       | Outcome                                                        |
+================================+================================================================+
| Appends to one bin in          | Applied in arrival order with no bubble. Each sees the tail    |
| consecutive cycles             | and mask left by the one before, forwarded inside the bank.    |
|                                | The entries appear in memory in tiler order.                   |
+--------------------------------+----------------------------------------------------------------+
| A line read against the next   | The completing entry is written to slot 3 in A2 and read back  |
| append to the same slot        | one edge after its write. Slots 0 to 2 are read at the edge of |
|                                | the slot-3 write and held for a cycle, so the next append's    |
|                                | write to slot 0 at the following edge meets no read. No slot   |
|                                | is read at the edge that writes it, and the written line       |
|                                | always holds its own four entries.                             |
+--------------------------------+----------------------------------------------------------------+
| A state read against a state   | The read data are not used, and the update in flight is        |
| write of the same bin          | forwarded. No outcome depends on the macro's data in that      |
|                                | case.                                                          |
+--------------------------------+----------------------------------------------------------------+
| Head fetch against appends in  | One operation enters the bank a cycle, and a head fetch goes   |
| one bank                       | ahead of an append. Between different bins the order is free,  |
|                                | and neither outcome depends on it.                             |
+--------------------------------+----------------------------------------------------------------+
| Head fetch against append to   | An append never joins a CLOSED list. A fetch of a CLOSED bin   |
| the same bin                   | returns the list, and a waiting append then opens a new list.  |
|                                | A fetch of an OPEN bin returns status 0 and leaves the list    |
|                                | open.                                                          |
+--------------------------------+----------------------------------------------------------------+
| Head fetch against close of    | A fetch of a CLOSING bin returns status 0 and changes nothing. |
| the same bin                   | A fetch after the close completes returns the list.            |
+--------------------------------+----------------------------------------------------------------+
| Overflow flush against a       | The flush passes the parked append, writes the end entry into  |
| parked append to the same bin  | the chunk's reserved entry and closes the list. The parked     |
|                                | append then opens a new list with the restore flag set.        |
+--------------------------------+----------------------------------------------------------------+
| Overflow flush against appends | An append that entered the bank before the flush is in the     |
| to the same bin                | flushed list. A later append opens a new list with the restore |
|                                | flag set.                                                      |
+--------------------------------+----------------------------------------------------------------+
| Overflow flush of a bin that   | Nothing is done. No partial-render request follows, and the    |
| is not OPEN                    | flush does not count as in flight.                             |
+--------------------------------+----------------------------------------------------------------+
| Overflow against end of pass   | A bin flushed by the overflow controller before the sweep      |
|                                | reaches it, and not appended to since, is closed by the sweep  |
|                                | as a list with no chunks and restore set. Its partial-render   |
|                                | request is accepted before the notice. A bin already closed by |
|                                | the sweep is not flushed again.                                |
+--------------------------------+----------------------------------------------------------------+
| End-of-pass sweep against      | The sweep of a bank starts only after every earlier append of  |
| appends of its own pass        | the bank is written, parked ones included. An append parked at |
|                                | the end of pass is completed first, through overflow flushes   |
|                                | if the pool is exhausted. No append is moved into another      |
|                                | pass.                                                          |
+--------------------------------+----------------------------------------------------------------+
| Appends of pass N+1 against    | They wait in the bank's queue until that bank's sweep has      |
| the sweep of pass N            | ended. Each bank proceeds on its own.                          |
+--------------------------------+----------------------------------------------------------------+
| Append against a CLOSING or    | The append waits, and every later append of its bank waits     |
| CLOSED bin                     | behind it in order, so the tiler link can be held. A CLOSING   |
|                                | bin is released when its close completes. A bin CLOSED at the  |
|                                | end of pass N is released by its head fetch, which returns the |
|                                | pass N list, and the append then opens a new list.             |
+--------------------------------+----------------------------------------------------------------+
| Sweep of pass N+1 against      | The sweep waits at such a bin until it is fetched. Fetches are |
| unfetched bins of pass N       | not held by the sweep.                                         |
+--------------------------------+----------------------------------------------------------------+
| Partial-render requests        | A partial-render request goes ahead of the notice of the pass  |
| against the end-of-pass notice | whose appends its list holds, and after the notice of the pass |
|                                | before. The notice is sent only after every partial-render     |
|                                | request of its pass has been accepted. A request for a list of |
|                                | pass N+1, flushed in a bank whose pass N sweep has ended,      |
|                                | waits until the pass N notice has been accepted, while flushes |
|                                | of pass N lists in the other banks go on. The order among      |
|                                | requests of one pass is free.                                  |
+--------------------------------+----------------------------------------------------------------+
| Tile-complete against list     | A tile-complete for a list whose close has not completed is    |
| close                          | dropped and sets ERRORS[2]. A renderer that keeps to section   |
|                                | 5.1 never sends one.                                           |
+--------------------------------+----------------------------------------------------------------+
| Tile-complete against list     | Once a list's mask reaches zero, every further tile-complete   |
| free                           | with its handle is dropped and sets ERRORS[2].                 |
+--------------------------------+----------------------------------------------------------------+
| Repeated tile-complete         | The first clears the bit, and the second is dropped and sets   |
|                                | ERRORS[2].                                                     |
+--------------------------------+----------------------------------------------------------------+
| Tile-complete with the handle  | Dropped because the generation differs. The 4-bit generation   |
| of a reused descriptor         | repeats after 16 reuses of one descriptor.                     |
+--------------------------------+----------------------------------------------------------------+
| Tile-completes, links and      | Served one at a time. The order between different descriptors  |
| closes on the descriptor       | is free.                                                       |
| memory                         |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Chunk and descriptor supply    | Allocations and frees are served one at a time, and their      |
| against frees                  | order is free. A freed unit or descriptor can be handed out    |
|                                | again as soon as its free is written. A freed descriptor       |
|                                | returns with its generation incremented.                       |
+--------------------------------+----------------------------------------------------------------+
| Lines of several banks in one  | They enter the write queue in an order that is free. Lines     |
| cycle                          | leave the queue oldest first, and the lines of one bank leave  |
|                                | in the order they were completed.                              |
+--------------------------------+----------------------------------------------------------------+
| AW against W of one queue      | Either handshake may complete first, or both together. The     |
| entry                          | entry is freed only when both are done.                        |
+--------------------------------+----------------------------------------------------------------+
| B responses                    | Counted against the oldest outstanding AW. A partial-render    |
|                                | request waits for the B response of its flush line, and the    |
|                                | notice for those of every line that the banks sent up to the   |
|                                | end of their sweeps.                                           |
+--------------------------------+----------------------------------------------------------------+
| Head fetch requests in a row   | Served one at a time. Responses come in request order.         |
+--------------------------------+----------------------------------------------------------------+
| End-of-pass commands in a row  | Each bank sweeps for them in order, and the notices are sent   |
|                                | in the same order. A sweep for the later pass waits at every   |
|                                | bin whose list of the earlier pass is still CLOSED. A bank     |
|                                | sweeps at most two passes ahead of the notices, and its next   |
|                                | sweep waits for the next notice to be sent.                    |
+--------------------------------+----------------------------------------------------------------+
| Commit against an APB reset    | The commit is applied in full, with the values taken at its    |
|                                | COMMIT write, or not at all. The running configuration never   |
|                                | takes reset values or a mix from an APB reset.                 |
+--------------------------------+----------------------------------------------------------------+
| Commit against a core reset    | The core takes reset values and stays disabled. A commit whose |
|                                | COMMIT write completed at an ``apb_pclk`` edge three or more   |
|                                | clk cycles before the core reset ended is acknowledged after   |
|                                | the reset but not applied, and STATUS[1] stays set. A commit   |
|                                | whose COMMIT write completes after the reset has ended is      |
|                                | applied and clears STATUS[1]. Between the two, the commit may  |
|                                | be applied or not, and STATUS[1] shows which.                  |
+--------------------------------+----------------------------------------------------------------+
| Snapshot against either reset  | A snapshot still pending (COMMIT[1]) three ``apb_pclk`` cycles |
|                                | and one ``clk`` cycle after the core reset is asserted         |
|                                | completes after the reset has ended, with a capture taken      |
|                                | after it (STATUS[1] set), and COMMIT[1] falls once for it.     |
|                                | One that completes within those three cycles may hold the      |
|                                | capture from before the reset. An APB reset abandons a         |
|                                | snapshot in flight, and the snapshot registers read 0 until    |
|                                | the next one completes.                                        |
+--------------------------------+----------------------------------------------------------------+

7 Resets
========

A reset of one domain alone clears that domain, and it reaches the other
domain only through the two handshakes. The table below gives what each
reset does, port by port.

+-------------------------+------------------------------------+----------------------------------+
| Port or state           | Core reset alone                   | APB reset alone                  |
+=========================+====================================+==================================+
| ``tiler_ready``         | Low from assertion until           | Unchanged                        |
|                         | initialization is done and a       |                                  |
|                         | commit has enabled the block       |                                  |
+-------------------------+------------------------------------+----------------------------------+
| ``rnd_head_req_ready``, | Low from assertion until           | Unchanged                        |
| ``rnd_tile_done_ready`` | initialization is done             |                                  |
+-------------------------+------------------------------------+----------------------------------+
| ``rnd_head_rsp_valid``, | Low from assertion. Pending        | Unchanged                        |
| ``rnd_prender_valid``   | responses and messages are         |                                  |
|                         | dropped.                           |                                  |
+-------------------------+------------------------------------+----------------------------------+
| ``m_axi_awvalid``,      | Low from assertion. Queued and     | Unchanged                        |
| ``m_axi_wvalid``,       | outstanding writes are abandoned.  |                                  |
| ``m_axi_bready``        |                                    |                                  |
+-------------------------+------------------------------------+----------------------------------+
| ``apb_pready``,         | Unchanged. APB accesses complete   | Low from assertion until the APB |
| ``apb_pslverr``         | as usual.                          | reset synchronizer releases, two |
|                         |                                    | ``apb_pclk`` cycles after the    |
|                         |                                    | reset ends                       |
+-------------------------+------------------------------------+----------------------------------+
| Bins, lists, pool and   | Cleared. Every bin EMPTY with      | Unchanged                        |
| descriptors             | restore 0, every unit free, every  |                                  |
|                         | descriptor invalid with generation |                                  |
|                         | 0.                                 |                                  |
+-------------------------+------------------------------------+----------------------------------+
| Running configuration   | Enable 0, pool base 0, watermark   | Unchanged                        |
|                         | 14,336, reserve 64 until a commit  |                                  |
|                         | is applied                         |                                  |
+-------------------------+------------------------------------+----------------------------------+
| APB registers           | Keep their values. STATUS[1] reads | Reset values                     |
|                         | 1 from the next snapshot.          |                                  |
+-------------------------+------------------------------------+----------------------------------+
| Handshakes              | A pending commit is acknowledged   | The core ignores the handshakes  |
|                         | after the reset but not applied. A | while it sees the APB reset and  |
|                         | pending snapshot completes after   | for two ``clk`` cycles after     |
|                         | the reset (section 6).             |                                  |
+-------------------------+------------------------------------+----------------------------------+

No port accepts a transfer, and no valid output is raised, while its
domain's reset is asserted. After the core reset ends, the core ports stay
not ready while the reset synchronizer releases and the units initialize.
The tracker's 256 descriptor rows set that time, about 260 ``clk`` cycles,
and a testbench waits for ready rather than counting cycles. A transfer
offered in the first cycle after the reset ends is therefore taken when the
port's ready rises. An APB access started in the first cycle after the APB
reset ends is extended by wait states until the synchronizer releases.

The AXI master is reset with ``rst_n``, because AXI has no one-sided reset,
so the fabric port that it drives must be reset with ``rst_n`` too. After
an APB reset alone, the APB registers hold reset values that differ from
the running configuration, and software must write them again before its
next commit.

8 ECO case
==========

The frozen design returns a chunk to the pool as soon as its list's mask
reaches zero, even while a line addressed into that chunk is still in the
write queue, that is, before both handshakes of the line are done. A
renderer that keeps to section 5.1 cannot bring that about, because a list's
handle is handed over only after its lines are written. A renderer that
fetches a head before the end-of-pass notice and completes its tiles while
``m_axi_wready`` is held low does bring it about, and the frozen design
then frees the chunk at once. This is the stated frozen behaviour.

The ECO changes only this outcome. After it, the free of such a chunk
waits until no line addressed into the chunk remains in the write queue.
Every other outcome in this specification is unchanged.
