Quenepa-DRU interface
=====================

Quenepa-DRU returns 1 KB segments of compressed pages as 16 in-order lines
of 64 bytes. The host names a page and a segment. The unit looks the page
up in its metadata cache, reads the segment's chunks from DRAM, expands
them and sends the lines back. This note gives everything that is seen at
the ports and in the registers, and is the reference for the testbench and
the reference model (``model/dru_model.py``).

Byte order is little-endian everywhere. Byte ``i`` of a 256-bit beat is
``data[8*i+7:8*i]``, and beat 0 of a line or chunk holds bytes 0 to 31.

Ports
-----

All signals are active high except the three resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz, also the memory port's clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, shared with the DDR5 controller
   * - ``clk_cxl``
     - in
     - 1
     -
     - link clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_cxl_n``
     - in
     - 1
     - async
     - link-side reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1
     - clk_cxl
     - request handshake
   * - ``host_req_tag``
     - in
     - 8
     - clk_cxl
     - host tag, returned with every beat
   * - ``host_req_page``
     - in
     - 32
     - clk_cxl
     - page number (4 KB pages)
   * - ``host_req_seg``
     - in
     - 2
     - clk_cxl
     - segment within the page
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1
     - clk_cxl
     - response handshake, one beat per transfer
   * - ``host_rsp_tag``
     - out
     - 8
     - clk_cxl
     - tag of the request
   * - ``host_rsp_line``
     - out
     - 4
     - clk_cxl
     - line index within the segment
   * - ``host_rsp_beat``
     - out
     - 1
     - clk_cxl
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``host_rsp_last``
     - out
     - 1
     - clk_cxl
     - beat 1 of line 15
   * - ``host_rsp_poison``
     - out
     - 1
     - clk_cxl
     - the line's data is not valid
   * - ``host_rsp_data``
     - out
     - 256
     - clk_cxl
     - beat data
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1
     - clk_core
     - read request handshake
   * - ``mem_req_addr``
     - out
     - 34
     - clk_core
     - address in 64-byte units
   * - ``mem_req_tag``
     - out
     - 8
     - clk_core
     - read tag, 0 to 143
   * - ``mem_rsp_valid``
     - in
     - 1
     - clk_core
     - a returned beat, no back-pressure
   * - ``mem_rsp_tag``
     - in
     - 8
     - clk_core
     - tag of the read
   * - ``mem_rsp_beat``
     - in
     - 1
     - clk_core
     - which half of the 64 bytes
   * - ``mem_rsp_data``
     - in
     - 256
     - clk_core
     - beat data
   * - ``apb_*``
     - 
     -
     - pclk
     - APB4 completer: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]`` in; ``prdata[31:0]``, ``pready``, ``pslverr`` out
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - tester
     - scan shift enable (it also opens every clock gate) and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - tester
     - scan chains (``scan_out`` is 0 in the RTL, the layout stitches the chains)

Data formats
------------

Metadata table
~~~~~~~~~~~~~~

The table lies in DRAM at ``TABLE_BASE`` (in 64-byte units). Page ``p`` has
one 64-bit entry at byte address ``64*TABLE_BASE + 8*p``, so a fill reads
the 64-byte unit ``TABLE_BASE + (p >> 3)``. The entry sits in beat
``p[2]`` at 64-bit lane ``p[1:0]``. Addresses wrap at 34 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 33:0
     - ``base``
     - first chunk of the page, in 64-byte units
   * - 38:34
     - ``len0``
     - chunks of segment 0
   * - 43:39, 48:44, 53:49
     - ``len1``, ``len2``, ``len3``
     - chunks of segments 1 to 3
   * - 57:54
     - ``raw[3:0]``
     - segment ``s`` is stored raw when ``raw[s]`` is 1
   * - 63:58
     - reserved
     - ignored

Segment ``s`` starts at chunk ``base + len0 + ... + len(s-1)`` (a 34-bit
sum). A raw segment is read as 16 chunks whatever its length field says.
A compressed segment is read as ``len`` chunks, where 0 is taken as 1 and
values above 16 as 16. Software writes 16 into the length of a raw
segment, so that the offsets of later segments are right.

Compressed segment format
~~~~~~~~~~~~~~~~~~~~~~~~~

A compressed segment is a byte stream of tokens that expands to exactly
1,024 bytes. Bytes after the token that completes the 1,024th byte are
padding and are ignored.

.. list-table::
   :header-rows: 1

   * - first byte
     - token
     - length
     - bytes
   * - ``0LLLLLLL``
     - literal run
     - ``L+1`` (1 to 128) bytes copied from the stream
     - ``1 + L + 1``
   * - ``1LLLLLDD DDDDDDDD``
     - match
     - ``L+3`` (3 to 34) bytes copied from ``D+1`` (1 to 1,024) bytes back
     - 2

In a match, bits 1:0 of the first byte are ``D[9:8]`` and the second byte
is ``D[7:0]``. A match copies byte by byte, so a distance below its length
repeats the last ``distance`` bytes. Raw segments are the 1,024 bytes themselves.

A stream is malformed when a match reaches back before byte 0 of the
segment (``distance > P``, with ``P`` the bytes produced so far), when a
token would produce bytes past 1,024, or when the chunks end before 1,024
bytes are produced. The error position is ``P`` at the start of the bad
token, or, for a stream that ends early, the bytes produced up to the last
available byte. A token's header is checked first (distance, then length
past 1,024), so a literal run that is both too long and cut short counts
as too long. Lines ``P/64`` (rounded down) to 15 are then sent with
``host_rsp_poison`` set and unspecified data, lines before it are sent
normally, and ``CNT_ERR`` counts the segment once.

Host port
---------

Requests
~~~~~~~~

A request is taken when ``host_req_valid`` and ``host_req_ready`` are both
high on a rising ``clk_cxl`` edge. The request FIFO holds 8 requests.
``host_req_ready`` is low while the FIFO is full and while either
``rst_cxl_n`` or ``rst_core_n`` is being applied to it (see Resets). Every
accepted request is answered with exactly 16 lines (32 beats) unless a
reset drops it. The host may change or withdraw a request that has not
been taken.

The host owns the tags. A tag must not be reused before beat 1 of line 15
of its earlier request has been received. If it is, both requests are
served and their lines may interleave under the same tag.

Responses
~~~~~~~~~

A beat is taken when ``host_rsp_valid`` and ``host_rsp_ready`` are both
high. ``host_rsp_tag``, ``host_rsp_line``, ``host_rsp_poison`` and the data
are stable while ``host_rsp_valid`` is high and ``host_rsp_ready`` is low.
Once ``host_rsp_valid`` is high it stays high until the beat is taken,
except between the two beats of a line and in a reset (Resets).

- The two beats of a line are sent back to back: beat 0 and then beat 1,
  with no beat of another line between them. ``host_rsp_valid`` may drop
  between them only while the host holds ``host_rsp_ready`` low.
- Lines of one request are sent in order, 0 to 15.
- Lines of different requests may interleave in any order. The order in
  which requests complete is free, so a later request can finish first.
- ``host_rsp_poison`` is the same on both beats of a line.

Memory port
-----------

A read is issued when ``mem_req_valid`` and ``mem_req_ready`` are both high
on a rising ``clk_core`` edge. ``mem_req_valid`` never waits for
``mem_req_ready``, and the request is held stable until it is taken.

Each read returns exactly two beats, ``mem_rsp_beat`` 0 and 1, in either
order, at any latency, and interleaved with the beats of other reads.
There is no back-pressure: a beat may arrive in every cycle.

.. list-table::
   :header-rows: 1

   * - tag
     - read
   * - 0 to 127
     - a chunk of a segment, into chunk-buffer slot ``tag``
   * - 128 to 143
     - a metadata fill for miss register ``tag - 128``
   * - 144 to 255
     - never issued

A tag is issued again at the earliest on the edge after the second beat
of its earlier read returns. A beat with a tag of 144 or above is dropped and counted in
``CNT_BADTAG``. A beat for a tag in range that has no read outstanding, or
a second copy of a beat, is a fault of the memory, and the outcome is
undefined. Beats that arrive while ``rst_core_n`` is applied are dropped.
Beats are taken from the third ``clk_core`` edge after ``rst_core_n``
rises, the fourth with a metastable synchronizer stage.
The DDR5 controller shares ``rst_core_n``, so no beat returns after a core
reset for a read issued before it.

Latency of a hit
~~~~~~~~~~~~~~~~

On an idle unit (no request ahead, a free engine and free chunk slots, and
``mem_req_ready`` high), a request whose page is in the metadata cache
issues its first chunk read on the fifth ``clk_core`` edge after it leaves
the request FIFO. The read of a miss's metadata is issued the same way.
Counted from the host handshake, this is at most the tenth ``clk_core``
edge at the rated clocks, one more with a metastable synchronizer stage.

Ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~

The metadata cache has 1,024 entries in 256 sets of 4 ways, indexed by
``page[7:0]`` and tagged with ``page[31:8]``. It tracks up to 16 misses in
miss registers, each for one page, with up to 16 requests parked in total.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two reads of one segment, or of segments of one page
     - both are served, each from its own chunk reads. Their lines may interleave, each request's in order.
   * - a hit and a miss on one set
     - independent. The miss parks, and the hit does not wait for its fill. With the fill read already issued, the hit's first chunk read is issued as in Latency of a hit.
   * - a second miss on a page that already has a miss register
     - joins that register and issues no second fill read
   * - a fill and a lookup on one set
     - a lookup that reads the set before the fill's write still matches the miss register, which stays allocated until every such lookup has passed the compare stage. A page is never held in two ways of a set.
   * - miss registers all busy, or the parked-request table full
     - the lookup is put back and retried once a register or table place is free. It no longer counts as a reader of the set, so 17 misses in one set do not deadlock. Later requests wait behind it, in order.
   * - victim choice
     - the first invalid way, else the way named by the set's victim pointer, which then advances by one. The pointer moves only when a fill replaces a valid way, and the tag sweep after a core reset and a full invalidation set it to way 0.
   * - chunk slots all busy
     - the segment waits at the fetch unit. Reads of one engine's segments are issued in order.
   * - an invalidation of a page, or of the whole table
     - see Invalidation
   * - host tag reused early
     - both served, see Requests
   * - memory tag of 144 or above
     - beat dropped, ``CNT_BADTAG`` counts it
   * - malformed stream
     - the rest of the segment is poisoned, see Compressed segment format

Invalidation
~~~~~~~~~~~~

Software invalidates one page (``INVAL_CMD.page``) or the whole table
(``INVAL_CMD.all``). From the command's arrival in ``clk_core`` the unit
takes no new request from the request FIFO. Every miss register is closed
for a full invalidation, and every miss register that holds the page for a
page invalidation. A closed register takes no new request and does not
install its fill. The command then waits until every request that was
already in the core, hits included, has had both beats of all its chunk
reads returned, and every closed miss register has drained. It then
clears the page's way (or every way, in a 256-cycle sweep), and reports
done (``STATUS.inval_busy`` falls). From then on nothing reads a location
that the old entry named. Requests taken at the host port before the ``INVAL_CMD`` write
completes, or within two ``clk_core`` cycles after it, may be answered with
the old entry. Later ones see the table as it is in DRAM.

APB registers
-------------

The block is an APB4 completer on ``pclk``. ``pprot`` is ignored.
``pstrb`` selects the bytes written in read-write registers. An address
that is not in the table below answers with ``pslverr``. A write to a
read-only register is ignored without an error. Reads of the counters take
a few extra ``pclk`` cycles (``pready`` low) while a snapshot is taken in
``clk_core``. A counter read that meets a core reset returns the count
captured before the reset if the core had taken its snapshot when the
reset acted, and otherwise completes after the reset and reads 0. Bits
not named in the table below read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44520001
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x008
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - bits 31:0 of the table base, in 64-byte units
   * - 0x00C
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - [1:0] bits 33:32 of the table base
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ``enabled`` (the core's view of ``enable``, 0 while the core is in reset), [1] ``inval_busy``, [7:4] ``engines``
   * - 0x014
     - ``INVAL_PAGE``
     - RW
     - 0
     - page to invalidate
   * - 0x018
     - ``INVAL_CMD``
     - WO, reads 0
     - 0
     - write [0] ``page`` to invalidate ``INVAL_PAGE``, [1] ``all`` for the whole table. Ignored while ``inval_busy`` is set. A write with neither bit set does nothing.
   * - 0x020
     - ``CNT_REQ``
     - RO
     - 0
     - requests taken into the core
   * - 0x024
     - ``CNT_HIT``
     - RO
     - 0
     - lookups that hit
   * - 0x028
     - ``CNT_MISS``
     - RO
     - 0
     - lookups that missed (joins included). Each request counts once, in ``CNT_HIT`` or ``CNT_MISS``, when its lookup hits or parks. A lookup that is put back and retried is not counted until then.
   * - 0x02C
     - ``CNT_ERR``
     - RO
     - 0
     - malformed segments, discarded ones included
   * - 0x030
     - ``CNT_BADTAG``
     - RO
     - 0
     - memory beats with a tag of 144 or above
   * - 0x034
     - ``CNT_LINE``
     - RO
     - 0
     - lines written toward the host, discarded ones excluded. A line counts when it enters the response FIFO, also if a reset then drops it.

Counters are 32 bits, wrap, and are cleared by ``rst_core_n``. ``CTRL``,
``TABLE_BASE_*`` and ``INVAL_PAGE`` are cleared by ``presetn``.

Enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes requests from the FIFO only while ``enable`` is set. It
captures ``TABLE_BASE`` when it sees ``enable`` rise, so software writes
the base while ``enable`` is 0. A base written while ``enable`` is 1 is
taken at the next rise of ``enable``, or after a core reset. Such a write
must not complete in the first four ``clk_core`` cycles after
``rst_core_n`` rises, where the core takes the base. Entries cached
from an earlier base stay valid, so software invalidates the whole table
after changing the base. When ``enable`` falls the core takes no
further request and finishes the ones it holds with the captured base.
``STATUS.enabled`` shows the core's view after synchronization.

Resets
------

Each reset is asserted and released through a two-flop synchronizer in
every domain that uses it, so all flops of a running domain see it on the
same edge. A FIFO between two domains is reset on both sides while either
side's reset is applied.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 16 ns (16 cycles of ``clk_core`` and of ``clk_cxl``)
     - the core: metadata cache (the tag macro is swept in 256 cycles before the first lookup), dispatch, fetch, engines, counters, and both FIFOs
   * - ``rst_cxl_n``
     - 16 ns (16 cycles of ``clk_cxl`` and of ``clk_core``)
     - the host port and both FIFOs
   * - ``presetn``
     - 40 ns (4 cycles of ``pclk``)
     - the APB registers, so ``enable`` falls

The lengths cover two synchronizer stages in each domain that sees the
reset, the overlap of the two sides of each FIFO, and margin for the
clocks' phase.

- ``rst_cxl_n`` alone drops every request that the host had outstanding.
  Requests still in the core are marked discard. They run to the end so
  that their chunk slots and miss registers free in order, but send no
  line. Two resets within one request's life leave it discarded, so a tag
  that the host reuses after the reset only sees its new lines.
- ``rst_core_n`` alone loses the requests in the core and the lines in the
  response FIFO. A line of a lost request can be offered at the host port
  up to the second ``clk_cxl`` edge after ``rst_core_n`` falls (the third
  with a metastable synchronizer stage). A line whose beat 0 the host has
  taken by that edge is finished with beat 1 and its own data, so the host
  never sees half a line. A beat 0 not taken by then is withdrawn
  (``host_rsp_valid`` falls without a transfer) and never offered again.
  The request FIFO is cleared. The host sees nothing more for those tags
  and may reuse them once the reset has ended. ``CTRL.enable`` is not
  touched, so the core captures ``TABLE_BASE`` again when it sees
  ``enable`` after the reset and serves requests without software.
- ``presetn`` alone clears ``enable``, so the core finishes its requests
  and takes no more until software sets ``enable`` again. An invalidation
  in progress finishes in the core, but ``STATUS.inval_busy`` reads 0
  from the reset on, so software that needs the invalidation issues it
  again.

A reset pin reaches the logic through two synchronizer stages. The
synchronized reset is active from the second rising edge of the domain's
clock after the pin falls, so a transfer can still be taken on the first
two edges, and it is then lost with the rest of the domain's state. From
the third edge on, and until the synchronized reset releases, the port
behind the reset takes no transfer:
``host_req_ready`` and ``host_rsp_valid`` are low during ``rst_cxl_n``,
``host_req_ready`` is low during ``rst_core_n``, and so is
``host_rsp_valid`` but for beat 1 of a line whose beat 0 was taken, ``mem_req_valid`` is low
during ``rst_core_n``, and ``apb_pready`` is low during ``presetn``. A
transfer offered in the first cycle after a reset ends is never lost. It
is taken within five rising edges of the port's clock after the pin rises,
once the synchronized resets of both sides of the request FIFO have
released.
