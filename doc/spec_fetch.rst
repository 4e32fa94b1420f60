Fetch unit and response mux
===========================

The fetch unit (``dru_fetch``) turns segment descriptors into 64-byte DRAM
reads, captures the returned beats in the chunk buffer and hands each
engine its segment's beats in order. It is built from one lane per engine
(``dru_fetch_lane``), which holds that engine's descriptors, slot ring and
delivery state, and a shared part with the memory port registers, the
return register and the chunk buffer. The response mux (``dru_rsp_mux``)
merges the engines' finished lines into the response FIFO. Both run on
``clk_core`` and reset synchronously from ``core_reset``.

Fetch ports
-----------

Per-engine signals are packed arrays indexed by engine (``[ENGINES-1:0]``,
with the data width inside).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``reset``, ``scan_en``
     - in
     - 1
     - clock, synchronized core reset, scan shift (gates the chunk-buffer enables)
   * - ``cxl_reset``
     - in
     - 1
     - level; sets the discard bit of every descriptor that a lane holds
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1
     - read request handshake, ``mem_req_valid`` straight from a flop
   * - ``mem_req_addr``, ``mem_req_tag``
     - out
     - 34, 8
     - address in 64-byte units and tag, straight from flops
   * - ``mem_rsp_valid``, ``mem_rsp_tag``, ``mem_rsp_beat``, ``mem_rsp_data``
     - in
     - 1, 8, 1, 256
     - returned beat, straight into the return register
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - descriptor handshake with dispatch (E3 register)
   * - ``desc_engine``, ``desc_addr``, ``desc_chunks``, ``desc_raw``, ``desc_tag``, ``desc_discard``
     - in
     - 2, 34, 5, 1, 8, 1
     - target engine, first chunk, chunk count (1 to 16), raw flag, host tag, discard
   * - ``engine_room``
     - out
     - ENGINES
     - the lane holds fewer than two descriptors
   * - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr``, ``fill_req_mshr``
     - in, out, in, in
     - 1, 1, 34, 4
     - metadata fill read, issued with tag ``128 + mshr``
   * - ``fill_rsp_valid``, ``fill_rsp_mshr``, ``fill_rsp_beat``, ``fill_rsp_data``
     - out
     - 1, 4, 1, 256
     - returned fill beat, one cycle after the port, no back-pressure
   * - ``seg_valid``, ``seg_ready``, ``seg_raw``, ``seg_tag``, ``seg_chunks``, ``seg_discard``
     - out, in, out, out, out, out
     - per engine
     - the engine's next segment
   * - ``beat_valid``, ``beat_ready``, ``beat_data``
     - out, in, out
     - per engine, data 256
     - the segment's beats in order, exactly ``2 * chunks``
   * - ``fetch_idle``
     - out
     - 1
     - no lane holds a descriptor, so every chunk read issued has both beats back and taken
   * - ``count_badtag``
     - out
     - 1
     - one-cycle pulse per dropped beat with a tag of 144 or above

Parameters of ``dru_fetch``: ``READ_INTERVAL`` (10), ``CREDIT_MAX`` (2) and
``STORED_MAX`` (2), explained under Read issue.

Slots and descriptor queues
---------------------------

The chunk buffer has 128 slots of 64 bytes, and the memory tag of a chunk
read is its slot number. Engine ``i`` owns slots ``i * SLOTS_PER_ENGINE``
to ``(i + 1) * SLOTS_PER_ENGINE - 1`` and uses them as a ring. With three
engines that is 32 slots each and slots 96 to 127 stay unused; with two it
is 64 each.

Each lane keeps a queue of two descriptors, the current segment and the
next, so that the next segment's reads go out while the current one is
expanded. A descriptor enters the queue when dispatch offers it with room
in the lane (``desc_ready`` is ``engine_room[desc_engine]``, low during
reset). It leaves when the engine has taken its last beat. Two descriptors
of at most 16 chunks never need more than 32 slots, so the queue bounds the
ring and no slot check is needed on issue. With every slot busy the next
descriptor waits at dispatch.

A lane walks its ring with four pointers:

.. list-table::
   :header-rows: 1

   * - pointer
     - advances when
   * - ``alloc_pointer``
     - a chunk read of the lane is issued
   * - ``seg_end``
     - the engine takes a segment (by its chunk count)
   * - ``deliver_pointer`` (slot and beat)
     - a beat is sent, from the buffer or straight from the return register
   * - ``take_pointer`` (slot and beat)
     - the engine takes a beat

Only beats below ``seg_end`` are sent, so an engine never sees a beat of a
segment that it has not taken. The slot at ``take_pointer`` is free once
the engine takes its beat 1. By then both beats have arrived, because a
beat is only sent after it has arrived, and this holds for a segment that
ended early, was poisoned or is discarded, since the engine takes every
beat. The slot's arrival bits are cleared one edge after it is freed, which
is before any new read of it can return.

Read issue
----------

Each lane offers one read at a time: the next chunk of the oldest
descriptor that still has reads to issue. Reads of one engine therefore go
out in descriptor order and in address order. The shared issue stage takes
a fill first whenever ``fill_req_valid`` is high, and otherwise grants the
lanes round robin. ``fill_req_ready`` and the chunk grants need only a free
skid register (below), never ``mem_req_ready``.

A descriptor that arrives at an idle lane is offered in the same cycle,
straight from the dispatch register. So on an idle unit a descriptor
accepted at E4 has its first read in the ``mem_req`` register at that same
edge, as the lookup pipeline needs. Every entry and the incoming descriptor
have their own address incrementer, so the grant only selects a ready
value.

Reads are paced. A lane earns one credit every ``READ_INTERVAL`` cycles, up
to ``CREDIT_MAX``, and spends one per read. A lane also stops issuing while
``STORED_MAX`` or more of its beats wait in the buffer, which means that it
has fallen behind its returns. The reason is the bank budget below: a
returned beat that arrives as the engine needs it goes straight to the
engine and costs no bank cycle, while a beat that arrives early costs two.
The interval ``I`` must satisfy two bounds:

- ``ENGINES * 64 / I >= 16`` bytes per cycle, the rate target, so
  ``I <= 4 * ENGINES``.
- ``64 / I < 8`` bytes per cycle, the engine's copy rate, so that an engine
  that fell behind catches up, so ``I > 8``.

With three engines that leaves 9 to 12, and we use 10: 6.4 bytes per cycle
per engine and 19.2 in total, 20% above the target. With two engines no
interval satisfies both (see Open points).

Memory port registers
---------------------

``mem_req_valid``, ``mem_req_addr`` and ``mem_req_tag`` come straight from
the port register. ``mem_req_ready`` drives only the load enable of that
register (about 45 loads) and of the skid register's valid bit, so it stays
within the 350 ps that the port budget leaves inside the block. The port
register loads when it is empty or being taken. A read issued while the
port register is held goes into the skid register, and nothing is issued
while the skid register is full. The request stays stable until it is
taken, and ``mem_req_valid`` is low from the first reset edge on.

The return port is registered as it arrives (``return_valid``, tag, beat,
data). ``return_valid`` is cleared on every reset edge, so a beat that
arrives while ``reset`` is high is dropped. The return register is decoded
as follows:

.. list-table::
   :header-rows: 1

   * - tag
     - action
   * - 0 to 127
     - chunk beat: arrival bit set for ``{slot, beat}``, then sent straight or written to the chunk buffer
   * - 128 to 143
     - passed on as ``fill_rsp_*`` in the same cycle
   * - 144 to 255
     - dropped, ``count_badtag`` pulses

Chunk buffer and bank arbitration
---------------------------------

The buffer is two ``dru_sram_256x128`` instances, ``u_chunk_bank0`` (bytes
0 to 15 of a beat) and ``u_chunk_bank1`` (bytes 16 to 31), at row ``{slot,
beat}``. Both banks always get the same enable, write enable and address,
so the pair is one 32-byte-wide single-port memory: one write or one read
of a whole beat per cycle. Read data leaves the macros in the cycle after
the read and goes to the engine's ``beat_data`` without a register.

Each cycle is decided in this order:

1. A chunk beat in the return register goes straight to its engine when it
   is the beat at the lane's ``deliver_pointer``, the lane's segment has
   been taken, no buffer data is presented to that engine in this cycle,
   and ``beat_ready`` is high. Neither bank is used.
2. Otherwise the beat is written to both banks. A write always wins,
   because returns cannot be held back.
3. A cycle without a write goes to a reader. A lane requests a read when
   its next beat is in the buffer, ``beat_ready`` is high and no buffer data
   is presented to it in this cycle. Requests are granted round robin.

Whether the next beat is in the buffer is looked up a cycle ahead into a
flop (``in_buffer``), so the 32-way slot multiplexer stays out of the
arbitration path.

Beat delivery
-------------

A buffer read launched at one edge presents its data for the whole next
cycle and the engine must take it then. The engine's side of this is one
rule: ``beat_ready`` depends only on the engine's own state and, once high,
stays high until a beat is taken. A lane launches a read only while
``beat_ready`` is high and nothing is presented to it, so the room that the
read counted on is still there when its data arrives. An assertion in the
lane checks that ``beat_ready`` is high whenever buffer data is presented.
``beat_valid`` does not depend on ``beat_ready``. A beat offered straight
that the engine does not take is written to the buffer in the same cycle
and offered again from there, so ``beat_valid`` can fall without a
transfer.

Bank budget
-----------

The target is one 64-byte line every four cycles, 16 bytes per cycle, which
is 0.5 beat per cycle both arriving from memory and leaving toward the
engines. The buffer does one 32-byte access per cycle.

.. list-table::
   :header-rows: 1

   * - path of a beat
     - bank cycles
   * - written, then read by its engine
     - 2
   * - straight from the return register
     - 0

If every beat went through the buffer, the load would be ``0.5 * 2 = 1.0``
access per cycle, every cycle of the banks with no margin, and any cycle in
which no reader can use the banks is lost for good. With a share ``s`` of
beats going straight the load is ``1 - s``. Reading whole rows (one access
per beat instead of two per bank) is what makes this sum reach 1.0 at all,
and the straight path is what brings it under. A beat can only go straight
when its engine is waiting for it, which is why reads are paced to the
engine's rate rather than issued as early as possible. Issued early, the
next segment's beats all arrive while the engine is still on the current
one, every beat takes two bank cycles, and the unit settled at 4.4 to 4.7
cycles per line in the unit testbench. Paced at one read per 10 cycles per
engine, the engine is slightly faster than its returns and is waiting when
they arrive.

An engine's input buffer of 64 bytes (two beats) has room for a second
straight beat only if it has drained to 32 bytes when beat 1 of the chunk
follows beat 0, which the two-cycle slack per chunk of the pacing provides.

Measured rate
~~~~~~~~~~~~~

All-raw traffic on three engines, unit testbench: the engine model holds 64
bytes and copies 8 bytes per cycle, memory takes a read in every cycle and
returns at most one beat per cycle, each beat at the given latency plus a
uniform random delay of up to the given spread, oldest due first. The
figure is cycles per 64-byte line over the middle three quarters of 960
lines.

.. list-table::
   :header-rows: 1

   * - latency (cycles)
     - spread 0
     - spread 8
     - spread 30
   * - 10
     - 3.33
     - 3.34
     - 4.19
   * - 40
     - 3.33
     - 3.33
     - 4.31
   * - 80
     - 3.33
     - 3.33
     - 4.87
   * - 150
     - 3.32
     - 4.75
     - 5.85
   * - 250
     - 4.98
     - 4.92
     - 6.45

The runs ``rate`` (latency 80, spread 8) and ``rate_slow`` (latency 150,
spread 0) are part of the unit tests. The rate is held where returns come
back within about 8 cycles of each other's order and within about 150
cycles. A wider spread reorders the beats of one engine, more of them go
through the buffer, and the banks saturate again. Above about 160 cycles of
latency the two-descriptor queue no longer covers the latency at the paced
rate (16 chunks take 160 cycles to issue).

Response mux
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``reset``, ``cxl_reset``
     - in
     - 1
     - clock, core reset, link reset level seen in ``clk_core``
   * - ``line_valid``, ``line_ready``
     - in, out
     - per engine
     - line handshake
   * - ``line_data``, ``line_tag``, ``line_index``, ``line_poison``, ``line_discard``
     - in
     - per engine, 512, 8, 4, 1, 1
     - the line and its attributes
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - out, in, out
     - 1, 1, ``RSP_BITS``
     - write of one whole line into the response FIFO, ``{poison, index, tag, data}``
   * - ``count_line``
     - out
     - 1
     - pulse per line written

The mux holds one line in a register that drives ``wr_valid`` and
``wr_data``. The register loads when it is empty or being written, from the
engines round robin. A line is dropped when ``line_discard`` is set or
``cxl_reset`` is high while the engine offers it: it is taken at once
(``line_ready`` high, for several engines in the same cycle if need be),
never enters the register and is not counted. ``cxl_reset`` also clears a
held line, and ``wr_valid`` is low while it is high. A line is written to
the FIFO as one entry with both its beats, so a reset on either side never
leaves half a line behind. ``count_line`` is ``wr_valid & wr_ready``. During
``reset`` no line is taken.

Verification
------------

The unit testbenches are in ``tests/unit/fetch`` (``make -f
tests/unit/fetch/fetch.mk unit-fetch``, Verilator). The fetch testbench
models dispatch, the metadata cache's fill port, the memory (random
latency, spread and ``mem_req_ready``, beats of every read in either order
and interleaved) and each engine (segment hand-over, a 64-byte input buffer
and the ``beat_ready`` rule). It checks every issued address and tag
against the descriptors, that no tag is reissued before both beats came
back and the engine took them, every beat's data and order,
``engine_room`` and ``fetch_idle`` against its own count of held
descriptors, ``seg_discard``, the fill beats, and the ``count_badtag``
total. The response mux testbench runs a cycle-accurate model of the
arbitration and compares ``line_ready``, ``wr_valid``, ``wr_data`` and
``count_line`` in every cycle.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``mixed``
     - random traffic with fills, bad tags and discarded descriptors
   * - ``order``
     - returns picked at random among due beats, spread 60
   * - ``far``
     - one beat of a fifth of the reads delayed by 250 to 600 cycles
   * - ``full``
     - one engine, all 32 slots busy, descriptors refused until a slot ring frees
   * - ``fill``
     - fills offered while chunk reads wait and ``mem_req_ready`` is low 60% of the time; at most the two reads already in the port registers pass a waiting fill
   * - ``badtag``
     - 30% of idle return cycles carry a tag of 144 or above
   * - ``latency``
     - descriptors on an idle unit, the first read must be in the ``mem_req`` register at the edge that accepts the descriptor
   * - ``rate``, ``rate_slow``
     - all-raw rate, must be 4.0 cycles per line or less (``FIGURE raw_cycles_per_line``)
   * - ``reset``
     - reset in mid-traffic with random beats during reset, descriptor and fill offered in the first cycle after it
   * - ``discard``
     - short ``cxl_reset`` pulses, checks ``seg_discard``
   * - response mux ``mixed``, ``stall``, ``discard``
     - random traffic with a reset, heavy FIFO back-pressure, discarded lines and ``cxl_reset`` pulses

Each check was seen to fail on a deliberately broken copy of the RTL (fill
priority removed, straight path on the wrong beat, slot freed on beat 0,
``count_badtag`` on every tag above 127, held line kept over ``cxl_reset``,
``return_valid`` kept during reset, ``seg_discard`` without the current
``cxl_reset``, no discard marking, ``desc_ready`` high during reset, no
``STORED_MAX`` limit). Gate-level, four-state and scan simulation of these
units were not run.

Synthesis trial
---------------

``dru_fetch`` alone, with the ASAP7 slow-corner LVT libraries and the
typical-only fakeram_256x128 Liberty, 1000 ps clock, memory port at 650 ps
input and output delay, other ports at 150 ps input and 200 ps output delay:
5,118 cells, of which 1,035 are registers, area 3,407 um2, and the clock is
met by the synthesis estimate of the layout. The latest path runs from the
lane's issue pointer through the issue grant to the entry address
registers. Built for 850 ps instead, every internal path still meets, and
only the memory port outputs miss by 9 ps against their fixed 650 ps output
delay, so internal paths have about 150 ps in hand at 1000 ps. The
scheduled early clock of the chunk-buffer macros (100 ps) is not in this
trial. These figures rest on a typical-only SRAM model and are estimates.

Open points
-----------

- With two engines the all-raw rate cannot be held. Each engine would have
  to copy at its full 8 bytes per cycle with no stall, while the banks only
  have room if nearly every beat goes straight, which needs the engine to
  wait for its returns.
- A larger engine input buffer widens the envelope: with 128 bytes the
  testbench holds the rate at latency 150 with spread 8 (3.33 cycles per
  line) and reaches 3.99 at latency 10 with spread 30.
- ``mem_req_valid`` falls at the first edge of the synchronized reset, so it
  can still be high in the cycle in which ``rst_core_n`` is asserted
  asynchronously.
