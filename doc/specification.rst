Quenepa-DRU specification
=========================

Quenepa-DRU is the decompress and reorder unit of a CXL memory-expansion
controller. Cold pages are kept compressed in DDR5, each 4 KB page as four
1 KB segments, compressed alone or stored raw. The unit takes a segment
read from the link, finds the page in its metadata cache, reads the
segment's 64-byte chunks from DRAM, expands them through a 1 KB history
window and returns the segment as 16 in-order lines. The controller
carries two copies, one per channel pair, and each must sustain one line
every four ``clk_core`` cycles (16 bytes per cycle).

What is seen at the ports and registers is given in the interface note
(Quenepa-DRU interface). This document covers the inside: units,
pipelines, memories, clocking, floorplan and the derivation of the main
sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - memories
     - function
   * - host port
     - ``dru_host_if``
     - clk_cxl
     -
     - port registers, request FIFO write side, response FIFO read side, beat split
   * - request FIFO
     - ``dru_req_fifo``
     - both
     - flops
     - 8 requests, Gray pointers
   * - response FIFO
     - ``dru_rsp_fifo``
     - both
     - flops
     - 4 whole lines (8 beats), Gray pointers
   * - metadata cache
     - ``dru_meta_cache``
     - clk_core
     - tag 256x128, entry 256x256
     - 4-way lookup, 16 miss registers, 16 parked requests, fill, invalidation, tag sweep
   * - dispatch
     - ``dru_dispatch``
     - clk_core
     -
     - segment address and chunk count, engine choice
   * - fetch
     - ``dru_fetch``
     - clk_core
     - chunk buffer, two 256x128
     - read issue, return capture, slot state, bank arbitration, beat delivery
   * - engine (x ``ENGINES``)
     - ``dru_engine``
     - clk_core
     - two 64x64 two-port
     - token parser, literal and match copy, history, line assembly
   * - response mux
     - ``dru_rsp_mux``
     - clk_core
     -
     - line arbitration into the response FIFO, discard
   * - core control
     - ``dru_core_ctrl``
     - clk_core
     -
     - enable and base capture, invalidation handshake, counters and snapshot
   * - APB registers
     - ``dru_apb_regs``
     - pclk
     -
     - register file, handshakes to the core

``ENGINES`` is set in ``dru_pkg``. Wrappers: ``dru_sram_256x128``,
``dru_sram_256x256``, ``dru_regfile_64x64``, ``dru_sync`` (two-flop data
synchronizer) and ``dru_reset_sync`` (two-flop reset synchronizer, bypassed
by the reset port in ``scan_mode``) and ``dru_clock_gate`` (integrated
clock gate, Clock gating).

Unit interfaces
---------------

Every handshake is valid/ready, taken on a rising edge with both high. A
``discard`` bit travels with every request and segment. The core-side
level ``cxl_reset`` (``rst_cxl_n`` synchronized into ``clk_core``) sets the
discard bit of every request and segment that a unit holds while it is
high.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - notes
   * - host_if to req_fifo
     - ``wr_valid``, ``wr_ready``, ``wr_data[41:0]`` = {seg, page, tag}
     - clk_cxl
   * - req_fifo to meta_cache
     - ``req_valid``, ``req_ready``, ``req_data[41:0]``
     - clk_core. meta_cache holds ``req_ready`` low while ``enable`` is 0, during the tag sweep and during an invalidation. The request register loaded here is edge E0.
   * - meta_cache to dispatch
     - ``lookup_valid``, ``lookup_ready``, ``lookup_tag[7:0]``, ``lookup_seg[1:0]``, ``lookup_entry[63:0]``, ``lookup_discard``
     - hits at E2, and parked requests released from a miss register
   * - meta_cache to fetch
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr[33:0]``, ``fill_req_mshr[3:0]``
     - metadata reads, which fetch issues ahead of chunk reads
   * - fetch to meta_cache
     - ``fill_rsp_valid``, ``fill_rsp_mshr[3:0]``, ``fill_rsp_beat``, ``fill_rsp_data[255:0]``
     - returned beats with tags 128 to 143, no back-pressure
   * - dispatch to fetch
     - ``desc_valid``, ``desc_ready``, ``desc_engine[1:0]``, ``desc_addr[33:0]``, ``desc_chunks[4:0]`` (1 to 16), ``desc_raw``, ``desc_tag[7:0]``, ``desc_discard``
     - loaded at E3. Dispatch picks a free engine by ``engine_room[ENGINES-1:0]`` from fetch, round robin.
   * - fetch to engine ``i``
     - ``seg_valid``, ``seg_ready``, ``seg_raw``, ``seg_tag[7:0]``, ``seg_chunks[4:0]``, ``seg_discard``
     - the engine's next segment
   * - fetch to engine ``i``
     - ``beat_valid``, ``beat_ready``, ``beat_data[255:0]``
     - the segment's beats in order, exactly ``2 * chunks``. The engine takes all of them, also after an error.
   * - engine ``i`` to rsp_mux
     - ``line_valid``, ``line_ready``, ``line_data[511:0]``, ``line_tag[7:0]``, ``line_index[3:0]``, ``line_poison``, ``line_discard``
     - 16 lines per segment, in order
   * - rsp_mux to rsp_fifo
     - ``wr_valid``, ``wr_ready``, ``wr_data`` = {poison, line, tag, data}
     - one entry per line. Discarded lines are taken from the engine and dropped.
   * - rsp_fifo to host_if
     - ``rd_valid``, ``rd_ready``, ``rd_data``
     - clk_cxl, whole lines
   * - core_ctrl to meta_cache
     - ``enable``, ``table_base[33:0]``, ``inval_req``, ``inval_all``, ``inval_page[31:0]``; back ``inval_ack``
     - four-phase: ``inval_ack`` rises when the invalidation is done and falls after ``inval_req`` falls
   * - fetch, dispatch to meta_cache
     - ``fetch_idle``, ``dispatch_idle``
     - no segment held, and every chunk read issued has both beats back
   * - units to core_ctrl
     - ``count_req``, ``count_hit``, ``count_miss`` (meta_cache), ``count_err[ENGINES-1:0]`` (engines), ``count_badtag`` (fetch), ``count_line`` (rsp_mux)
     - one-cycle pulses
   * - apb_regs and core_ctrl
     - ``enable``, ``table_base``, ``inval_req`` with ``inval_all`` and ``inval_page`` toward the core; ``inval_ack``, ``enabled`` back; ``snap_req`` and ``snap_ack`` with the six counters
     - four-phase level handshakes through ``dru_sync``. The data beside a request is held stable from before the request rises until the acknowledge falls.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - macro
     - organisation
   * - ``u_meta_cache/u_tag_ram``
     - ``dru_sram_256x128``
     - fakeram_256x128
     - set ``page[7:0]``, way ``w`` at bits ``32w+31:32w`` = {valid, tag[23:0], victim[1:0] in way 0 only, unused}
   * - ``u_meta_cache/u_entry_ram``
     - ``dru_sram_256x256``
     - fakeram7_256x256
     - set ``page[7:0]``, way ``w`` at bits ``64w+63:64w``, the table entry
   * - ``u_fetch/u_chunk_bank0``, ``u_chunk_bank1``
     - ``dru_sram_256x128``
     - fakeram_256x128
     - row {slot[6:0], beat}, bank 0 holds bytes 0 to 15 of the beat and bank 1 bytes 16 to 31
   * - ``g_engine[i].u_engine/u_hist_even``, ``u_hist_odd``
     - ``dru_regfile_64x64``
     - fakeregfile_64x64
     - history byte ``b`` of the 1 KB window is in word ``b[9:3]``. Even words are in ``u_hist_even`` at address ``b[9:4]``, odd words in ``u_hist_odd``.

Each wrapper holds the macro as instance ``u_macro``, ties off nothing that
the macro lacks, and gates its enables with ``scan_en`` so that shift
never writes a memory. The single-port macros read in the cycle after the
edge that takes the address. The two-port history macro reads on ``rclk``
and writes on ``wclk`` with a bit mask, and the RTL never reads a word in
the cycle in which it is written.

Wrapper ports:

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
   * - ``dru_sram_256x128``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``dru_sram_256x256``
     - ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``dru_regfile_64x64``
     - ``rclk``, ``wclk``, ``scan_en``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``wmask[63:0]``

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - request register loaded from the request FIFO
   * - E1
     - set index taken by the tag and entry macros
   * - E2
     - tag compare, way select, miss-register compare, result registered
   * - E3
     - dispatch adds the segment offset to the base, descriptor registered
   * - E4
     - fetch arbitration, ``mem_req`` output register loaded
   * - E5
     - read taken if ``mem_req_ready`` is high

An assertion in ``dru_meta_cache`` and the testbench's idle check hold the
five-cycle claim. A miss allocates a miss register, or joins the one for
its page, and parks the request. The fill read returns two beats. The
register keeps the page's entry, and its parked requests are released
through the lookup output with that entry, so they never replay into a
set that a later fill could have changed. The fill is installed by a
read-modify-write of the tag row and the entry row, which takes the macros
for two cycles ahead of the lookups.

A miss register stays allocated, and matchable at E2, until both beats of
its fill are in, its tag and entry writes have landed, every lookup that
read the set before the write has passed E2, and its last parked request
has left. A lookup that finds no free miss register or parked place is put
back in a retry register. It leaves the E1 to E2 window and stops counting
as a reader of the set, and it is looked up again once a register is free.

The protocol models (Protocol models) settled the order of events in this
pipeline and in the invalidation. Their eleven rules are listed there and
the RTL keeps every one. The main ones are that a miss register is never
freed in the cycle in which E2 joins it, that closed registers take no
joins and write nothing, that a lookup enters E1 only when its result has
a place toward dispatch, so E2 never holds, and that an invalidation waits
for every request in the core, parked, released and discarded ones
included.

Engine
------

Each engine produces 8 bytes per cycle of a compressed segment and 32
bytes per cycle of a raw one. A cycle's piece starts at output position
``P`` (0 to 1,023, at any byte alignment) and holds up to 8 bytes. It is
filled from consecutive tokens, so the tail of one token and the head of
the next share a cycle:

- The first part takes ``min(8, bytes left in the current token)`` bytes
  from the current token, whose header is consumed with it if this is the
  token's first piece.
- If that token ends inside the piece before byte 1,024, a second part
  takes ``min(8 - first part, length of the next token)`` bytes from the
  next token and consumes its header. Bytes after byte 1,024 are padding
  and never form a part. A piece never holds bytes of a third
  token, so the parser decodes at most two headers per cycle.
- The second part is left for the next cycle when both parts are matches
  that need the history macros (below). The piece then ends after the
  first part.

A literal part takes its bytes from the input buffer. A match part copies
from ``P' - distance`` onward, with ``P'`` the part's first output
position. A match copies byte by byte, so each output byte comes either
from the history or from an earlier byte of the same piece, whichever
part that byte belongs to. A piece's history read is taken at the edge
after its parse, and the piece is written into the history two edges
after that. At the read edge of a piece, only the two pieces before it
(16 bytes at most) are missing from the macros. Source bytes are chosen
by position, with ``q`` the output position of a byte and ``d`` the
distance of its match:

- A byte whose source ``q - d`` is ``P`` or later lies in the piece
  itself (such as a literal followed by a short-distance match) and comes
  from replication within the piece.
- A byte before ``P`` in the piece's first 8-byte word or in one of the
  two words before it comes from a 32-byte bypass of the newest output.
  These 16 to 23 bytes hold the two pieces that are not yet in the
  macros at every alignment, and the fourth word of the bypass holds the
  piece's upper word.
- Every other byte is read from the two history macros. A macro is read
  only for a word that a byte is taken from, so no macro reads a word at
  the edge at which it is written. The two macros hold the even and the
  odd words, which covers any 8 bytes at any alignment.

A match part that takes any byte from the macros needs the macros. The
macros give one unaligned 8-byte read per cycle, so a piece holds history
bytes of at most one such match. Bytes from the bypass or from
replication do not count against that.

A raw segment is 1,024 bytes with no header. It moves from the input
buffer to the line stage at the beat width, one 32-byte half of the
buffer per cycle, and it is not written into the history, because every
segment is compressed on its own and no later token reads it.

The next segment starts in the cycle after the last piece of the one
before, raw or compressed, with no idle cycle, when its first beats are
in the input buffer. Beats of a segment that are still to come after its
last piece (padding chunks, or the rest of a malformed stream) are taken
and dropped first. Raw halves skip the copy pipeline, so a raw segment
that follows a compressed one waits until the compressed segment's last
piece has reached the line stage, three cycles. Lines of two segments
therefore never mix. A malformed segment ends at
its error, and the engine may then lose cycles before the next one.

The rate follows from this. A raw segment takes 32 cycles. A compressed
segment takes one cycle per piece, which is 128 when every piece is
full. A piece is cut short when two matches would need the macros, or
when a token ends in a piece that already holds two tokens. On the
workload (Verification, Throughput workload) the model counts 131.6
pieces per compressed segment, and two engines give 3.33 cycles per line
with perfect overlap, so ``ENGINES`` is 2. Measured on the testbench
(``runs/rate_latency.rst``), both the workload and all-raw segments stay at
or below 4.0 cycles per line for memory latencies of 40 to 80 ``clk_core``
cycles, each beat returning 0 to 15 cycles later in any order. At 30 cycles
or less all raw settles at 4.0 (up to 4.02), and from 100 cycles the
workload exceeds 4.0 on some seeds. The memory latency takes that
overlap away unless each engine holds its next segment with its reads
issued while it runs the current one (Verification, Rate estimate). The engine note (Decompression
engine) gives the stages edge by edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 833 ps (released 1.2 GHz grade), 1.0 ns (1.0 GHz grade)
     - DDR5 controller clock
     - metadata, dispatch, fetch, engines, memory port, core control
   * - ``clk_cxl``
     - 1.0 ns
     - link PLL, asynchronous
     - host port
   * - ``pclk``
     - 10 ns
     - asynchronous
     - APB registers

The link runs ``clk_cxl`` at 1.0 ns, but the block is constrained with
``clk_cxl`` at 831 ps in ``func``, 0.998 of the ``clk_core`` period rounded
down. The testbench runs ``clk_cxl`` at that ratio to ``clk_core``, and the
workload that gives the block's power must run no clock faster than the
constraints do. The host port keeps its 450 ps budget outside the block,
so 381 ps remain inside.

Synchronized resets (active high, from ``dru_reset_sync``):

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - clock
     - resets
   * - ``core_reset``
     - ``rst_core_n``
     - clk_core
     - all core units, core sides of both FIFOs
   * - ``cxl_reset``
     - ``rst_cxl_n``
     - clk_cxl
     - host_if, cxl sides of both FIFOs
   * - ``apb_reset``
     - ``presetn``
     - pclk
     - apb_regs
   * - ``core_reset_cxl``
     - ``rst_core_n``
     - clk_cxl
     - cxl sides of both FIFOs
   * - ``cxl_reset_core``
     - ``rst_cxl_n``
     - clk_core
     - core sides of both FIFOs, and the discard marking

Clock gating
------------

Wide register banks that hold their value in most cycles are clocked
through integrated clock gates. Each gate is an instance of
``dru_clock_gate``, which holds the kit's ``ICGx2_ASAP7_75t_L`` as
``u_icg``. Its latch is open while ``clk`` is low, and ``gated_clk``
rises only at an edge before which ``enable | scan_en`` was 1 at the end
of the low phase. A gate's enable is the load condition of its flops, or
a superset of it. Where the enable is a superset, or one gate serves
several entries or bytes, each flop keeps its own load condition inside
the gated clock, so every flop holds the same value in every cycle as in
the ungated design. The table marks the exact enables. The counters
loaded their own value in idle cycles before, and now load only when
they count.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - the bank's clock, ``clk_core``, ``clk_cxl`` or ``pclk``
   * - ``enable``
     - in
     - the bank's load condition, registered logic of the same clock
   * - ``scan_en``
     - in
     - test enable, the top's ``scan_en`` port
   * - ``gated_clk``
     - out
     - clock of the bank

The test enable is ``scan_en``, so every gate is open for the whole shift
and each chain shifts through its gated flops. In capture ``scan_en`` is
0 and a gate follows its functional enable, which is then tested like
any other logic. ``scan_mode`` would keep the gates open in capture too
and leave the enables untested. In the ``func`` mode ``scan_en`` is 0.

Rules for a gated bank:

- The enable is built from registers of its own domain that are reset,
  or from the output of a synchronizer from another domain, which is
  unknown only until that domain's reset has acted, as in the ungated
  design.
- Every flop that ``cxl_reset`` marks as discarded (the ``*_discard``
  bits) is on the free clock, or behind a gate whose enable includes
  ``cxl_reset``, so a link reset marks a waiting request however long its
  gate stays closed.
- A register with a synchronous reset is either left ungated or gated by
  ``reset | load``, so that the reset still loads it.
- The gate's clock arrives ahead of its flops by the tree below it, up to
  about 155 ps at SS for the largest banks and one or two buffers for the
  small ones, and the gate samples the enable on that earlier edge.
  Enables therefore come from registers through a few gates. The
  enable's hold check at the gate, at FF, is repaired like any other hold
  path and counts in the hold-buffer share.
- A gate serves at least 16 flops, and a bank that loads in more than
  about half of the workload's cycles stays ungated.
- Port registers of ``clk_core`` and ``clk_cxl`` stay on the free clock.
  On ``pclk`` the count read data (read through the register mux) and
  the invalidation page (whose enable decodes the APB inputs) are gated,
  because the 10 ns period leaves about 5.8 ns beyond the port budget and
  the earlier edge, and the port-register arrival limit still holds.
- The macros' clocks are never gated. Their power rests on typical-only
  models, and their pins follow the skew schedule (Integration notes,
  Skew schedule). No flop belongs to a scheduled group, so the gated
  banks are balanced with the free flops. The recent history words are
  gated and drive the history macros' write data, which is timed
  against the early write clock.

.. include:: clock_gates.rst

The open shares count the cycles of the gate's own clock in which its
enable is 1, over the testbench's ``workload`` and all-raw runs (``make
gate-duty``). The flops are those of the synthesized netlist that each
gate clocks. ``make gating-table`` writes the table from the bank list in
``doc/clock_gates.csv``.

Banks of 16 or more flops that stay on the free clock:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - ``u_host_if.out_data``, ``port_data``; ``u_fetch.return_data``, ``mem_req_addr``; ``u_apb_regs.table_base``, ``page_reg``
     - 256, 42, 256, 34, 34, 32
     - port registers, whose clock arrival is held within 30 ps of the mean
   * - engines' piece and copy windows, indices and classes
     - 464 in all
     - load in every cycle
   * - ``u_meta_cache.r1_*``, ``r1_match``, ``last_alloc``, miss-register read and install choices
     - 106
     - load in every cycle
   * - ``u_meta_cache.r0_*``
     - 42
     - the load is the request take, the unit's deepest path, which has no room for the gate's earlier edge
   * - ``u_fetch`` skid, queue addresses and remaining counts, fetch positions
     - 314
     - synchronous reset, and a load through the lead compare and issue priority, the unit's worst paths
   * - ``u_fetch`` arrival bits, miss-register and parked valid vectors, engine ``slot_tag``
     - 304
     - synchronous reset with a load condition of their own for each bit
   * - history write address, mask and enable registers
     - under 16 each
     - drive the history macros' write pins on the early write clock

The macro clocks and the synchronizers are never gated. The discard bits
of the lookup, retry and result-slot registers, the descriptor register,
the fetch queue entries and the engines' slots stay on the free clock, and the parked requests' gate includes ``cxl_reset``. The gates hold
11,922 of the 14,796 flops.

Speed grade
-----------

The speed grade raises ``clk_core`` from 1.0 ns to 833 ps, the 1.2 GHz
grade. Five attempts missed it, the memory port alone in the last three
(below), and release 1.2 was released at 870 ps, the 1.15 GHz grade. The
sixth attempt met it with the RTL unchanged, and release 1.3 is the
1.2 GHz grade. Every rate of the design
is counted in ``clk_core`` cycles and stays as it is: at most 4.0 cycles
per line, a hit's first chunk read within five cycles of leaving the
request FIFO, and 8 bytes per cycle in each engine, so the line rate of
every unit rises with the clock (by 20% at 833 ps). ``clk_cxl`` stays at
1.0 ns (it comes from the link PLL), though the block is constrained with
it at 831 ps so that the power workload's clocks are no faster than the
constraints (Clocks and resets). ``pclk`` stays at 10 ns, and the ``shift`` mode at
10 ns. The same layout meets the 1.0 GHz grade, because the port
budgets are fixed in ns and hold does not depend on the period. The
constraints take the period from one variable (``CORE_PERIOD``, 833 by
default), and one timing run of the layout at 1000 shows the slower grade.

Budgets by period:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.15 GHz (release 1.2)
     - 1.2 GHz (release 1.3)
   * - ``clk_core`` setup uncertainty, hold uncertainty
     - 30 ps, 8 ps
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - memory port, outside the block / inside
     - 650 / 350 ps
     - 650 / 220 ps
     - 650 / 183 ps
   * - scan ports in ``func`` (half a ``clk_core`` period)
     - 500 ps
     - 435 ps
     - 416.5 ps
   * - crossing bounds into and out of ``clk_core``, reset pins
     - 1000 ps
     - 870 ps
     - 833 ps
   * - port registers from their clock's mean (5% of the period)
     - 50 ps
     - 43.5 ps
     - 41.65 ps
   * - host port (``clk_cxl``), APB (``pclk``)
     - 450 ps, 4 ns
     - 450 ps, 4 ns
     - 450 ps, 4 ns

We timed the release 1.1 layout at 833 ps at SS and grouped the failing
endpoints by start and end unit. The run record of the speed grade has
the table and the worst path of each class. Each class is fixed at its
cause:

- Logic depth on a loop or between two register stages (the parser's
  token loop, the parser's piece registers into the copy unit, the fetch
  lane's pointers, the metadata cache's parked and miss registers, the
  event counters). The logic is restructured without moving any value at
  a unit's ports by a cycle: decisions that wait for a late select are
  computed for every value of the select and picked at the end, flags
  and sums that a late compare needs are registered a cycle early from
  values already known, and registers whose fanout needs a deep buffer
  tree get copies in the RTL. Where this does not reach, a stage may be
  retimed inside a unit, with the hit latency and the engine rate held.
  Only the parser needed a change; the other classes passed at the tree
  stage once synthesis mapped for the new period.
- Port register placement. The memory port keeps only 183 ps inside the
  block at 833 ps. Its registers are held in the east column beside the
  ``mem_*`` pins, and the host port's in the west column beside the
  ``host_*`` pins. Each ``mem_*`` output comes from a register through at
  most one gate, and ``mem_req_ready`` reaches only 16 flops, each through
  one kept 2:1 select.
- Skew. The skew schedule of the macro clocks is kept within 120 ps,
  each group within 15 ps of plan at both corners.
- Cells. Synthesis maps for the period with LVT and SLVT cells, and
  repair after the tree chooses SLVT only on paths that need it, within
  the 28% share and the logic power target of 28.2 mW at TT on the
  workload.

What limits the period is the memory port's input window. A ``mem_*``
input is budgeted from the mean clock arrival at the registers, and the
timer derates the reference register's clock path and the capturing
register's by 5% each, with no credit for their shared buffers. With
about 300 ps of insertion at SS and 180 ps at FF, that costs about 29 ps
of setup at SS and 18 ps of hold at FF. Setup at SS leaves the period
less 650 ps, 30 ps of uncertainty, the scan flop's setup time (about
21 ps) and that clock loss to the input buffer and the wire; hold at FF
asks for about 46 ps of data path (8 ps of uncertainty, the hold time
and the clock loss), and each ps of hold padding at FF costs about 2 ps
at SS. At 833 and 850 ps no padding met both: the best layout at 833 ps
missed setup at SS by 17.5 ps and hold at FF by 0.9 ps on
``mem_rsp_data`` and ``mem_req_ready``, and the layout at 850 ps by
10.7 and 2.6 ps. At 870 ps the release 1.2 layout keeps 0.7 ps of setup at
SS on ``mem_req_ready`` and 6.2 ps of hold at FF on ``mem_rsp_data``. A
fifth attempt, after release 1.2, widened the window from the clock side
and took back spare hold padding: an SLVT clock tree (each ps of insertion
costs the window about 0.1 ps at each corner through the derates), SLVT
flops in the memory port's column, and an ECO step that trims hold buffers
on paths that miss setup while every hold path keeps a margin. Its first
layout met setup and hold at 833 ps in sign-off's timing, by 2.6 and
0.5 ps, but not the outline's utilization; with the outline derived again
no layout closed, because the flow's two-corner timer reads the port's
hold a few ps away from sign-off's one-corner timing, which is as wide as
the window. The sixth attempt judges the last edits as sign-off times
them: after the ECO stage, a window stage times the memory port's paths
in the open timer, one corner and one mode a session, and takes out a
hold buffer on a path that misses setup at SS only where every corner and
mode keeps 0.5 ps of hold without it. On the release 1.3 layout it took
out the six hold buffers of the ``mem_req_ready`` endpoints that missed
by up to 2.3 ps, and sign-off passed every check at 833 ps, with +1.1 ps
of setup at SS and +0.6 ps of hold at FF. The run record of the speed
grade has each attempt.

The window stage now times the layout as sign-off does. It extracts the
routed layout with the open extractor and the kit's via resistances, which
gives sign-off's parasitics byte for byte (the router's own extraction has
no via resistance and read the port's paths up to 4 ps away). In the shift
mode it reads the kit's clock gates without the condition on ENA and SE
under which their clock arc is timed, since with ``scan_en`` held at 1 the
open timer would pass no clock through them and the port budgets would
count from a mean arrival without the gated registers. Its margins are
1 ps. Besides taking out hold buffers it gives a cell on a port path whose
hold misses its slower twin of another threshold voltage, or a smaller
drive of its own family, and a cell on a path that misses setup its SLVT
twin or the smallest SLVT buffer, where every corner and mode keeps the
margins. Every swapped cell's nets are routed again.

Two changes came with the release 1.4 layout (run record of release 1.4).
The memory port's request registers, among them the head select copies
between ``mem_req_ready`` and ``mem_req_addr``, are held in a band of the
east column beside the ``mem_req_*`` pins, 10 um beyond them at each end;
in the whole column they drifted 35 um from those pins. A closure ECO
after the window stage (``flow/closure.tcl``) makes the last edits that
sign-off's timing of the layout asked for on named cells, and stops when a
named cell is missing or no longer reaches its endpoint.

Area
----

The area recovery, at least 8% less standard-cell area than release 1.3
with every other target held, is deferred. Its flow stays buildable at
commit 6fc5cbe, and the run record of the area recovery gives the release
1.3 breakdown, the causes, every layout and what stopped each. Its best
layout (run W6) placed 9,970.0 um2, 8.22% under release 1.3, and missed
sign-off's hold at FF by 0.4 ps on the memory port's inputs. That flow
freed the kit's smallest cell sizes in synthesis and layout and gave cells
with ample slack a smaller drive after routing (``flow/recover.tcl``).
The released flow bars those sizes again and does not run the sizing
recovery. It keeps the changes that serve the memory port's window at any
area (Speed grade): SLVT cells and SLVT hold buffers on the port's input
paths from the ECO on, ``clk_cxl`` timed at 831 ps from the ECO on, and
the window stage's timing as sign-off times the layout.

Test
----

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and all three
clocks run at 10 ns from the tester. Every flop but the reset
synchronizers is a scan flop, and ``scan_en`` opens every clock gate. The
layout stitches 32 chains, each in one clock domain, none ending on a
synchronizer's first stage. A chain takes the flops of one clock branch
(one gate, or the free clock) as one run. ``scan_en`` and ``scan_mode``
change only while the clocks are stopped or run from the tester, because
in the ``func`` mode they are constants and their change is not timed
against the gates' latches. Functional use after test begins with all
three resets at their minimum length.

RTL freeze and outline
----------------------

The RTL was first frozen at commit 42fc4e0, after the first full pass to
GDS with three one-token engines. The two-token engine (Engine) reopened
it, and it was frozen at commit 65dde49, with two engines and eight SRAM
macros. Clock gating (Clock gating) reopened it for power, and it was
frozen at commit a7ee6e8. The speed grade (Speed grade) reopened it for
the parser loop and the memory port, and it is frozen again at commit
ce6ec9b. Later RTL changes need a reason from a report, a review or a
failing test. Release 1.4 changes the host port's response output, the
core control's snapshot and the APB side's invalidation command for the
core reset and ``presetn`` (Interface, Resets and APB registers), on unit
tests that fail on the release 1.3 RTL (commit 4c902c6). The figures
below are from the final layout of the flow at commit cc9dd6a on that RTL
(``make final``, cell counts from ``make cell-shares``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells
     - 66,706 cells, 10,928.1 um2
   * - tap cells
     - 5,870 cells, 171.2 um2
   * - macros
     - 8, 7,942.8 um2
   * - core
     - 215.244 x 166.320 um, 35,799.4 um2 (1.294:1)
   * - die
     - 219.564 x 170.640 um, 37,466.4 um2
   * - utilization
     - 53.19% (cells, taps and macros over the core)

The core is sized from the synthesized cell area (8,967.2 um2 at 833 ps
on the release 1.4 RTL) times a growth of 1.230 for the scan swap, the clock trees, repair and the
taps, at 53%. The first 833 ps layout grew by 1.221, and of the outlines
derived from it (1.221 to 1.240) the one of 1.230 closed. Its height steps by
2.16 um so that the north macros sit on the M4 track grid flush with the
edge, and one step moves the aspect by about 1.3%. The width holds the
area while the aspect stays within 0.01 of 1.3, the floorplan check's
tolerance. Here the height of 166.32 um and the width of 215.244 um
(1.294:1) give a planned utilization of 53%. The cells grew by 1.238
with the taps on this layout, and the final utilization is 53.19%, within
the 0.5 points that ``make cell-shares`` allows. The die adds a margin of
2.16 um on each side, and its area is within the
specification's goal of 38,950 um2.
