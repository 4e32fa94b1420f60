Fetch unit and response mux
===========================

The fetch unit (``dru_fetch``) turns segment descriptors into 64-byte DRAM
reads, captures the returned beats in the chunk buffer and hands each
engine its segment's beats in order. It is built from one lane per engine
(``dru_fetch_lane``), which holds that engine's descriptors, slot ring,
read lead and a four-beat staging window, and a shared part with the memory
port registers, the return register and the chunk buffer. The response mux (``dru_rsp_mux``)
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
     - clock, synchronized core reset, scan shift (gates the chunk-buffer enables and opens the clock gates)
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
     - the lane can take a descriptor beyond the one that may wait for it in the dispatch register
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

Parameters of ``dru_fetch``: ``LEAD_START`` (96) and ``LEAD_MIN`` (24),
explained under Read issue.

Slots and descriptor queues
---------------------------

The chunk buffer has 128 slots of 64 bytes, and the memory tag of a chunk
read is its slot number. Engine ``i`` owns slots ``i * SLOTS_PER_ENGINE``
to ``(i + 1) * SLOTS_PER_ENGINE - 1`` and uses them as a ring. With three
engines that is 32 slots each and slots 96 to 127 stay unused; with two it
is 64 each.

Each lane keeps a queue of descriptors, the current segment and the ones
after it, so that their reads go out while the current one is expanded. The
queue holds three descriptors with two engines (64 slots each) and two with
three engines (32 slots each). A descriptor enters the queue when dispatch
offers it with room in the lane (``desc_ready`` is high when the addressed
lane holds fewer than the queue depth, low during reset). It leaves when the
engine has taken its last beat. The queue never holds more chunks than the
ring has slots (48 of 64, or 32 of 32), so it bounds the ring and no slot
check is needed on issue.

The third entry is there for raw segments. A raw segment takes 32 engine
cycles, less than the memory latency, so the segment after it must have its
first reads out before the raw one starts. With two entries that segment
entered the lane only when the raw one became current, and on the throughput
workload a compressed segment that followed a raw one waited 36 to 48 cycles
for its first chunks.

Dispatch binds a descriptor to an engine when it loads its register, from
``engine_room`` in that cycle. If ``engine_room`` only said that a lane
holds fewer than its queue depth, a lane holding one would still show room
in the cycle in which the registered descriptor fills it, and the next
descriptor would be bound to that full lane and wait there for a whole
segment while another lane ran dry. With the lead and staging below but
that meaning of ``engine_room``, the dispatch register waited on a full
lane while another had room for 61% of the throughput workload run.
``engine_room[i]`` is therefore high when the descriptors that lane ``i``
holds, plus the one that the dispatch register may hold for it, are fewer
than the queue depth.

A lane walks its ring with three pointers:

.. list-table::
   :header-rows: 1

   * - pointer
     - advances when
   * - ``alloc_pointer``
     - a chunk read of the lane is issued
   * - ``seg_end``
     - the engine takes a segment (by its chunk count)
   * - ``beat_pointer`` (slot and beat)
     - the engine takes a beat

Only beats below ``seg_end`` are offered, so an engine never sees a beat of
a segment that it has not taken. The slot at ``beat_pointer`` is free once
the engine takes its beat 1. By then both beats have arrived, because a
beat is only offered after it has arrived, and this holds for a segment
that ended early, was poisoned or is discarded, since the engine takes
every beat. The slot's arrival bits are cleared one edge after it is freed,
which is before any new read of it can return.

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

Issue is limited by the lane's lead, the engine time held in chunks that
are issued and not yet taken. A compressed segment always expands to 1,024
bytes, about 128 engine cycles, so each chunk of an ``n``-chunk segment
weighs ``128 / n`` cycles (rounded, from a 16-entry table). A raw chunk
weighs 2 cycles, because the engine takes a raw beat per cycle. The weight
is kept with the descriptor, added on issue and subtracted when the chunk's
beat 1 is taken, and a lane issues while its lead is below its target.
Counting engine time rather than chunks keeps compressed segments, whose
chunks last about 11 cycles, from running as far ahead as raw ones. With the
earlier raw weight of 8 a raw segment started with only 12 of its 16 chunks
issued, and the rest arrived a memory latency later.

The target must cover the memory latency and no more. With a lead of ``T``
cycles, a chunk is issued ``T`` engine cycles before the engine needs it,
so it waits for ``T - L`` cycles after it returns, where ``L`` is the
latency. The staging window holds four beats, 16 cycles of raw data. A lead
below ``L`` starves the engine, and a lead far above ``L + 16`` sends beats
to the chunk buffer, which costs two bank cycles each (see Bank budget).
The latency is not known to the unit, so each lane sets its own target:

- it rises by one step in every cycle in which the engine is ready for a
  beat that is still in flight (not staged and not waiting in the buffer);
- it falls by one step for every return that lands beyond the staging window.

A step is one cycle while the oldest segment of the lane is compressed and a
quarter cycle while it is raw, so the target keeps two fraction bits. Four
beats are about 21 cycles of a compressed segment but only 4 of a raw one, so
nearly every raw return lands beyond the window. With whole steps on raw
segments the target of the all-raw run swung with a standard deviation of
about 36 cycles and the run gave 3.69 cycles per line, and with quarter steps
11 cycles and 3.07.

The target starts at ``LEAD_START`` (96) and stays between ``LEAD_MIN``
(24) and 255. It settles where the cost of a late beat balances that of an
early one. On the throughput workload it averages about 86 cycles, and on
the all-raw run about 53, and it climbs to the ring's limit when the latency
is long.
A fixed lead had no setting that passed both the ``rate_near`` (latency 20)
and ``rate_slow`` (latency 150) unit runs, because the beats that a long
lead brings in early saturate the banks (below).

Reads of the next segment go out as soon as the lead allows, across the
segment boundary, so that segment's data is in the window when the engine
reaches it.

Memory port registers
---------------------

Two request entries take turns at the port. ``mem_req_addr`` and
``mem_req_tag`` come from the entry that the head select points at,
through one 2:1 mux, and the head select toggles on every read that is
taken. The head select is kept as 14 register copies, each choosing three
of the 42 address and tag bits. ``mem_req_ready`` reaches only the copies,
``request_valid`` and ``request_full``, 16 flops, and only as the select of
their last gate: their next states with the read taken and held are
formed a cycle ahead from flops, with the reset folded in. Each last gate
is a 2:1 select of its own (``dru_late_select``) that synthesis keeps as
written; left free, synthesis moved ``mem_req_ready`` three gates deep
into the next-state logic. This keeps the
port path inside the 183 ps that the 833 ps period leaves inside the
block.

A read is issued into the entry that the write select points at, and
nothing is issued while both entries are full. The entry that is not
presented takes ``issue_addr`` in every cycle with room, so the port shows
the same address and tag in every cycle, valid or not, as the single port
register with its skid register of release 1.1 did. ``fill_req_ready``
means, as before, that an entry has room. The request stays stable until
it is taken.

``mem_req_valid`` is ``request_valid`` gated by ``memory_port_reset``, the
output of a two-flop synchronizer of ``rst_core_n`` of its own that stands
beside the port (``u_memory_port_reset`` in ``dru``). It sees the same pin
on the same clock as the core reset's synchronizer, so in simulation the
two are equal in every cycle, and the port is low from the first edge of
the synchronized reset on. In silicon a metastable first stage can put
the two one edge apart at the pin's fall or rise. The port then closes
one edge before or after the fetch unit's own reset, which drops at most
the read that meets the gate, and the memory drops every read in flight
on ``rst_core_n`` anyway. In test mode the port gate follows this
synchronizer rather than the pin. The core reset reaches the port through
the test-mode bypass and its tree across the die, which leave no room in
the port budget at 833 ps.

The release 1.1 fetch unit and this one are compared every cycle by
``make fetch-cosim`` (random inputs with resets, ready, returns and
fills), a simulation, not a proof.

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

Chunk buffer and staging
------------------------

The buffer is two ``dru_sram_256x128`` instances, ``u_chunk_bank0`` (bytes
0 to 15 of a beat) and ``u_chunk_bank1`` (bytes 16 to 31), at row ``{slot,
beat}``. Both banks always get the same enable, write enable and address,
so the pair is one 32-byte-wide single-port memory: one write or one read
of a whole beat per cycle.

Each lane stages the four beats from ``beat_pointer`` on in flops, each in
the entry named by the low two bits of its ring position, so four
consecutive positions never share an entry. A returned chunk beat is
routed by its position alone:

.. list-table::
   :header-rows: 1

   * - position of the return
     - action
   * - at ``beat_pointer``, segment taken, ``beat_ready`` high
     - straight to the engine
   * - within four beats of ``beat_pointer``
     - written to its staging entry
   * - further ahead
     - written to both banks, which a write always wins because returns cannot be held back

Because the bank write does not depend on the engine, ``beat_ready`` stays
out of the macro enables. A beat in the buffer is moved into the window
ahead of need. When the engine takes a beat, the position four beats on
enters the window in the entry just freed. Its arrival bit (or a write of
it at this edge) marks the entry to wait for a buffer read. A lane requests
a read while any entry waits, oldest first. The arbiter grants the lanes
round robin in every cycle without a write, and the data is written into
the entry at the next edge, one cycle after the macro read.

Beat delivery
-------------

``beat_valid`` is high when the entry at ``beat_pointer`` holds its beat or
the return register holds it, and ``beat_data`` comes from that entry or
from the return register. ``beat_valid`` does not depend on ``beat_ready``.
A beat offered straight that the engine does not take is staged at the same
edge and offered again from its entry, so ``beat_valid`` can fall without a
transfer. The engine's ``beat_ready`` may rise and fall freely, because
buffer data is never presented to the engine.

Bank budget
-----------

The target is one 64-byte line every four cycles, 16 bytes per cycle, which
is 0.5 beat per cycle both arriving from memory and leaving toward the
engines. The buffer does one 32-byte access per cycle.

.. list-table::
   :header-rows: 1

   * - path of a beat
     - bank cycles
   * - straight or staged on return
     - 0
   * - written, then read into staging
     - 2

If every beat went through the buffer, the load would be ``0.5 * 2 = 1.0``
access per cycle, every cycle of the banks with no margin. So the buffer can
only take a share of the beats, and a read that waits behind return writes
leaves the engine waiting. Once that happens the engine falls behind, more
beats land beyond the window, and the unit settles at about 4.1 to 4.7
cycles per line with nearly every beat in the buffer. This is what a fixed
lead of 96 cycles or more did on the all-raw run. The lead target keeps the
share in the buffer at 43% of the beats on the workload run and 29% on the
all-raw run, with the banks busy 43% and 38% of the cycles. Much of that
share comes from the random return order, which puts a beat more than four
positions ahead while an earlier one is late.

Measured rate
~~~~~~~~~~~~~

The following table was measured with three engines and the earlier engine
model, and it was not rerun for two engines. All-raw traffic, unit testbench (run ``rate`` with
``+latency`` and ``+jitter``): the engine model holds 64 bytes and copies 8
bytes per cycle, dispatch binds engines from ``engine_room`` as
``dru_dispatch`` does, memory takes a read in every cycle and returns at
most one beat per cycle, each beat at the given latency plus a uniform
random delay of up to the given spread, oldest due first. The figure is
cycles per 64-byte line over the middle three quarters of 960 lines.

.. list-table::
   :header-rows: 1

   * - latency (cycles)
     - spread 0
     - spread 8
     - spread 30
   * - 10
     - 2.69
     - 2.69
     - 2.77
   * - 40
     - 2.71
     - 2.71
     - 2.80
   * - 80
     - 2.81
     - 2.86
     - 2.95
   * - 150
     - 3.37
     - 3.65
     - 3.84
   * - 250
     - 5.02
     - 4.46
     - 5.29

Three engines at 8 bytes per cycle give 2.67 at best. Above about 160
cycles of latency the two-descriptor queue no longer covers the latency,
because the reads of a segment cannot start before the segment two ahead
has been taken.

The top-level testbench's workload and all-raw runs (latency 64 plus 0 to
15, one beat per cycle) give the following with two engines.

.. list-table::
   :header-rows: 1

   * - run
     - raw weight 8, two entries
     - raw weight 2, three entries
     - ideal
   * - workload, ``core_cycles_per_line``
     - 3.95
     - 3.89
     - 3.33
   * - all raw, ``raw_cycles_per_line``
     - 3.33
     - 3.07
     - 2.0

The ideal is the model's estimate with perfect overlap for the workload and
the memory port's limit for the all-raw run (Quenepa-DRU verification plan,
Rate estimate). Seeds 2 to 4 of the bench give 3.88 to 3.95 on the workload
(3.94 to 3.95 before the change). The fetch unit testbench, with its engine
model taking a raw beat per cycle, gives 3.19 (``rate``), 3.86
(``rate_near``), 3.05 (``rate_spread``) and 2.07 (``rate_slow``).

On the workload a raw segment still takes 70 to 90 cycles instead of 32.
Its beats land beyond the staging window, so the engine takes each one from
the chunk buffer, and every return that lands beyond a window while it runs
(about 30 per raw segment, from both lanes) takes a bank cycle from those
reads. The engines wait on the buffer 300 to 500 cycles per engine in raw
segments, and on beats in flight about 250 to 320 cycles in compressed ones.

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
and interleaved) and each engine (segment hand-over and a 64-byte input
buffer that drains 8 bytes per cycle of a compressed segment and 32 of a
raw one). In the all-raw runs it binds engines from ``engine_room`` round
robin, as ``dru_dispatch`` does. It checks every issued address and tag
against the descriptors, that no tag is reissued before both beats came
back and the engine took them, every beat's data and order,
``engine_room``, ``desc_ready`` and ``fetch_idle`` against its own count of
held and waiting descriptors, ``seg_discard``, the fill beats, and the
``count_badtag`` total. Assertions in the lane check that no beat is staged
over one still waiting in its entry. The response mux testbench runs a cycle-accurate model of the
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
     - one engine, latency 400, the lead grows until the queue keeps 48 of the 64 slots busy (32 of 32 with three engines), descriptors refused until a slot ring frees
   * - ``fill``
     - fills offered while chunk reads wait and ``mem_req_ready`` is low 60% of the time; at most the two reads already in the port registers pass a waiting fill
   * - ``badtag``
     - 30% of idle return cycles carry a tag of 144 or above
   * - ``latency``
     - descriptors on an idle unit, the first read must be in the ``mem_req`` register at the edge that accepts the descriptor
   * - ``rate``, ``rate_near``, ``rate_spread``, ``rate_slow``
     - all-raw rate at latency 80 with spread 8, 20 with spread 8, 64 with spread 15 (as the top-level testbench) and 150 with spread 0, each 4.0 cycles per line or less (``FIGURE raw_cycles_per_line``)
   * - ``reset``
     - reset in mid-traffic with random beats during reset, descriptor and fill offered in the first cycle after it
   * - ``reset_skew``
     - eight resets, each while a read waits at the port with others in flight, with ``port_reset`` one edge before or after ``reset`` at assertion and at release (all four orders twice); the memory model drops every read in flight on the pin
   * - ``discard``
     - short ``cxl_reset`` pulses, checks ``seg_discard``
   * - ``target``
     - random return order as in ``order``; each lane's lead target follows the rule of Read issue in every cycle, with a late beat and a return beyond the window in the same cycle leaving it unchanged (the target is read through the hierarchy, the rule's inputs from the ports and the bench's models)
   * - response mux ``mixed``, ``stall``, ``discard``
     - random traffic with a reset, heavy FIFO back-pressure, discarded lines and ``cxl_reset`` pulses
   * - response mux ``reset_busy``
     - resets of 1 to 16 cycles with lines kept offered through them; no line is taken in any reset cycle, the first included

Each check was seen to fail on a deliberately broken copy of the RTL. For
the paced design these were fill priority removed, straight path on the
wrong beat, slot freed on beat 0, ``count_badtag`` on every tag above 127,
held line kept over ``cxl_reset``, ``return_valid`` kept during reset,
``seg_discard`` without the current ``cxl_reset``, no discard marking and
``desc_ready`` high during reset. These checks are unchanged and those
copies were not rebuilt on the present lane. The present lane was broken in
five ways, and each copy failed: ``engine_room`` without the waiting
descriptor (``mixed``, ``order``, ``far`` and every rate run), buffer reads
staged with the return data (every run), a fixed lead (``rate_slow``), a
staging window of five positions (``mixed``, ``order``, ``far``) and the
wrong position entering the window (every run). A copy that gates
``mem_req_valid`` with ``reset`` instead of ``port_reset`` fails
``reset_skew`` alone (``mem_req_valid`` high while ``port_reset`` is
asserted, at each reset where the port's synchronizer asserts first), and
a copy without the gate fails every run on that check. Gate-level,
four-state and scan simulation of these units were not run.

In ``reset_skew`` both synchronized copies follow a modelled pin, the
earlier of the two, so the bench does not model the pin two edges ahead
of both, and every reset comes with a read held at the port.

The bench counts a bad tag when the unit takes it outside reset and its
``count_badtag`` pulse falls outside reset too. A beat that arrives in
reset is dropped, and a pulse in the first reset cycle meets a counter
that the same reset clears, so the bench leaves both open. Before this
rule the ``reset`` run failed on 16 of 360 seeds from 41 to 400, because
the bench counted a bad tag that it drove into the first reset cycle (a
trace of seed 49). It now passes on seeds 1 to 400, and the count still
fails with ``count_badtag`` held at 0.

The runs end on ``BENCH PASS`` with their default seed. On other seeds
``rate_near`` (latency 20, spread 8) exceeds 4.0 cycles per line on 3 of
seeds 1 to 100 (4.021 to 4.026 at seeds 32, 55 and 88), which is a listed
miss of the unit's rate at short latency (Open points). ``rate``,
``rate_spread`` and ``rate_slow`` pass on seeds 1 to 100.

Synthesis trial
---------------

``dru_fetch`` alone, with the ASAP7 slow-corner LVT libraries and the
typical-only fakeram_256x128 Liberty, 1000 ps clock, memory port at 650 ps
input and output delay, other ports at 150 ps input and 200 ps output delay:
13,509 cells, of which 4,247 are registers, area 4,926 um2, and the clock
is met by the synthesis estimate of the layout. The paced design gave
5,118 cells, 1,035 registers and 3,407 um2. The 3,072 staging flops and
their two-source load multiplexers are most of the growth. The latest path
runs from the return register's tag through the window compare and the
early and late decisions into a lane's lead target. The synthesis tool's
static report of the mapped netlist, without the layout estimate, shows
-166 ps on the incrementer from ``desc_addr`` into the entry address
registers, a path that this change does not touch (the paced design's
worst in that report was -221 ps at the chunk-buffer address). The
scheduled early clock of the chunk-buffer macros (100 ps) is not in this
trial. These figures rest on a typical-only SRAM model and are estimates.

With two engines and the same settings, the two-entry queue gave 10,733
cells (3,092 registers, 4,349 um2) and the three-entry queue gives 10,675
cells (3,226 registers, 4,406 um2). Both meet the clock by the layout
estimate, by 1 ps and 3 ps. The static report shows -196 ps and -141 ps on
the same incrementer path into the entry address registers.

Open points
-----------

- The workload stays near 3.9 cycles per line, above the 3.7 that a
  margin to the 4.0 goal calls for. The limit is the single-port chunk
  buffer during raw segments (Measured rate). Issuing a raw segment's reads
  earlier, or the reads behind it later, did not move the figure by more
  than the run-to-run spread of about 0.05.
- At a memory latency of 30 cycles or less with a random return order,
  the all-raw rate settles at exactly 4.0 cycles per line, the bound. The
  start-up lead of 96 cycles sends every return into the chunk buffer,
  the engines then wait on buffer reads rather than on beats in flight,
  so the target never rises, and it falls to ``LEAD_MIN`` and stays
  there. A lead of 24 beats still puts returns beyond the window when the
  engine takes a beat every four cycles, so the banks stay busy on every
  cycle with one write and one read a beat (Bank budget). Long runs of
  the fetch unit bench (``+test=rate_near +segments=600``) give 3.999 to
  4.001 at latencies 10, 20 and 30 and 2.87 to 2.95 at 40, 64 and 80
  (seeds 1 to 3), and 2.000 at latency 20 with in-order returns
  (``+jitter=0``). The 60-segment ``rate_near`` run measures part of the
  start-up too, which gives 3.17 to 4.03 by seed. A lower ``LEAD_MIN``
  (8 in a scratch copy) took the long run to 2.81 to 2.93 with the other
  rate runs unchanged, and the raw chunk weight of 4 also escaped but
  slowed ``rate_slow``. Neither is in the RTL. The block's memory latency
  in the top-level testbench is 64 to 79 cycles, where the unit is well
  clear of the bound.
- A staging window of eight beats, with a fixed lead of 96 cycles, took
  the buffer share to 20% (workload) and 1% (all raw) and gave 3.17 and
  2.86 cycles per line, at the cost of 3,072 more flops.
- ``mem_req_valid`` falls at the first edge of the synchronized reset, so it
  can still be high in the cycle in which ``rst_core_n`` is asserted
  asynchronously.
