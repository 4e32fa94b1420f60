Quenepa-DRU testbench
=====================

The testbench ``dru_tb`` drives every port of ``dru`` and checks what it
sees against the interface note (Quenepa-DRU interface) and the test
cases of the reference model. It was written from the interface note and
the specification, without the RTL. One instance of the unit stands as
``dut``, and the bench looks only at its ports.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/dru_tb_pkg.sv``
     - the case data (DRAM image, requests, expected lines), the table and segment arithmetic, the traffic settings, and error reporting
   * - ``tb/dru_tb_host.sv``
     - host model: request queue and driver, ``host_rsp_ready`` back-pressure, and the response checker
   * - ``tb/dru_tb_memory.sv``
     - memory model: DRAM reads, out-of-order beat return, ``mem_req_ready`` back-pressure, tag and address checks
   * - ``tb/dru_tb_apb.sv``
     - APB4 requester with idle cycles and wait states, register tasks
   * - ``tb/dru_tb.sv``
     - clocks, resets, the unit, the runs and the watchdog
   * - ``tb/models/*.v``
     - simulation models of the three memory macros

The files are compiled in that order, package first. The bench uses no
DPI, writes no file, sets no parameter and needs no define. Each run
reads ``tests/cases/NAME.mem``, ``.req`` and ``.exp`` with ``$readmemh``
and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` 300 ns
after the first failed check. Every failed check prints a line that starts
with ``ERROR`` and gives the time, the run, the check and what was seen
against what was expected.

Clocks run from time 0 with these periods:

- ``clk_core`` at ``+period_ns`` (1.0 ns by default).
- ``clk_cxl`` at 0.998 times that, so its phase against ``clk_core`` walks
  through a whole cycle every 500 cycles and every crossing is met at
  every phase.
- ``pclk`` at 10 ns.

Every run begins with all three resets low from time 0 for their minimum
times (16, 16 and 40 ns). The bench then writes ``TABLE_BASE`` (0x7000)
and ``CTRL.enable`` and polls ``STATUS.enabled``.

Inputs change on a clock edge through non-blocking assignments in the
models, and 100 ps after the edge in the APB tasks. A task resumed at an
edge can run before the design's own processes of that edge in Verilator,
so a task never drives on the edge itself.

Models and their checks
-----------------------

Host model
~~~~~~~~~~

The host issues requests from a queue, holds each one until it is taken,
and keeps a record of every request that is outstanding. Each taken beat
is checked:

- it belongs to an outstanding request with that tag, and its line is the
  next line of that request;
- beat 0 is followed by beat 1 of the same line, with no other beat
  between, and ``host_rsp_valid`` does not drop between them while
  ``host_rsp_ready`` is high;
- ``host_rsp_last`` is set exactly on beat 1 of line 15;
- ``host_rsp_poison`` is set from the first poisoned line of the case on,
  and equal on both beats. Data is compared on every line before it;
- an offered beat keeps its tag, line, poison and data until it is taken.

A request is complete after exactly 16 lines, and every run ends with no
request outstanding and no line half sent. Tags are unique among
outstanding requests except where a run repeats a request under its own
tag, which the note allows. The repeated request has identical lines, so
either copy may take a line.

Memory model
~~~~~~~~~~~~

The memory holds the case's DRAM image. A read is taken with random
``mem_req_ready`` back-pressure, except in the throughput runs. Each beat
gets its own latency, so the two beats come back in either order and
interleave with other reads, at most one beat per cycle. A beat that
finds its cycle taken goes out in the next free one. The model checks:

- a request is held with the same address and tag until it is taken;
- tags are 0 to 143 and never reused before both beats of the earlier
  read have been delivered;
- a fill (tags 128 to 143) reads inside the table, 0x7000 to 0x73FF;
- a chunk read (tags 0 to 127) names a unit of a segment that a request
  of the case can read. After an invalidation is done, the units of the
  page's old place are removed from that set and overwritten;
- the chunk reads of a run, counted without resets, equal the sum of the
  chunk counts of the requests.

The model also keeps the tags of the chunk reads in issue order. The tag
is the chunk-buffer slot, and engine ``e`` owns slots ``e * S`` to
``(e + 1) * S - 1``, with ``S`` 64 for two engines and 32 for three
(``STATUS.engines``), so the tag shows which engine a segment went to.

The memory also sends beats with tags of 144 and above for
``CNT_BADTAG``, can hold back a fill until a run releases it, and drops
every read in flight when ``rst_core_n`` falls, because the DDR5
controller shares that reset.

Resets
~~~~~~

A running domain sees a falling reset pin on its second edge through the
synchronizer. From the third edge after the fall until the pin rises, the
ports behind the reset must take no transfer:

- ``host_req_ready`` must be low during ``rst_cxl_n`` and ``rst_core_n``;
- ``host_rsp_valid`` must be low during ``rst_cxl_n``;
- ``mem_req_valid`` must be low during ``rst_core_n``;
- ``apb_pready`` must be low during ``presetn``.

The reset at power-up starts from an unknown state. It is judged one edge
later, once it has cleared the flops, and the host port is ignored until
the first ``clk_cxl`` edge after both resets have been released.

Outstanding requests are handled as follows:

- ``rst_cxl_n`` drops every outstanding request. Its lines are accepted
  only on the first two ``clk_cxl`` edges after the fall.
- ``rst_core_n`` loses every outstanding request. After those two edges,
  one more line in total may finish (the line at the port). A line whose
  beat 0 was taken must still get its beat 1 with its own data.
- A request offered in the first ``clk_cxl`` cycle after the pins rise
  must be taken within 5 edges of the rise.

The host offers that request on the first ``clk_cxl`` edge after the rise,
without the random gap that other requests get, and the bound is counted
from the offer. A run in which the bench itself offers later fails with
``release setup``, so a slow bench is never reported as a slow unit. The
edge on which the request was taken is printed at every release.

In four-state simulation, ``host_req_ready``, ``host_rsp_valid``,
``mem_req_valid``, ``pslverr`` and the response fields of an offered beat
must be known once the resets have acted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 42 36

   * - run
     - case
     - stimulus
     - checks beyond the models'
   * - ``workload``
     - workload
     - One request per page to load the metadata, then all 96 back to back with distinct tags. Host always ready, ``mem_req_ready`` high, each beat 64 plus 0 to 15 cycles.
     - ``FIGURE core_cycles_per_line``, counters with hit plus miss equal to requests, chunk read count
   * - ``raw``
     - raw
     - the same traffic on 64 raw segments
     - ``FIGURE raw_cycles_per_line``, counters
   * - ``sweep``
     - sweep
     - every request with 1 to 16 outstanding, random back-pressure on both ports, latency 4 to 123 and beats up to 30 cycles apart
     - data of every distance and alignment, counters
   * - ``random``
     - random
     - two passes with misses, host and memory back-pressure, out-of-order returns, a pool of 40 then 24 tags reused after completion, requests repeated under a live tag, memory beats with bad tags
     - ``CNT_REQ``, ``CNT_LINE``, ``CNT_BADTAG``, chunk read count
   * - ``malformed``
     - malformed
     - every request twice with random back-pressure, then twice more with the memory answering in 1 to 4 cycles and the host always ready. The bench adds a one-chunk segment on a free page: a literal run of 59 bytes, then one of 20 of which the chunk holds 3, so the stream ends inside the second token of a piece.
     - poisoned lines (every line of the added segment, error position 62), ``CNT_ERR`` equal to the malformed requests
   * - ``inval``
     - workload
     - A fill held back while a page invalidation (every fourth a full one) arrives at each cycle from before to after the fill, plus three fills held 60, 105 and 150 cycles. Software moves the page, invalidates and overwrites the old place once done. Then a hit on a raw segment whose chunk reads cannot issue while the host stalls, invalidated the same way. Then 31 page invalidations on stalled memory, with a hit on that segment offered 12 to 42 ``clk_core`` cycles after the ``pclk`` edge that starts the command write, so the command meets the hit at each point from the host port to its first read. Then a full invalidation with traffic in flight.
     - ``STATUS.inval_busy`` set on the first poll while the fill is held, no read of the old place after done, data, one full invalidation's first poll busy. The number of the 31 that finish on stalled memory is printed (14 on the present RTL).
   * - ``collide``
     - random
     - 17 pages of set 0x5A back to back and again in reverse. Then 13 fills with beats 40 cycles apart, each with a burst of 6 requests for its page reaching the lookup from 40 cycles before the first beat to 8 after it. Then an idle hit and an idle miss. Then two raw segments requested in turn four times on an idle unit, and both together while ``mem_req_ready`` is held low for 100 cycles.
     - no deadlock, one fill read per page, ``FIGURE hit_first_read_edges`` and ``miss_first_read_edges`` at most 10, every segment on an idle unit sent to another engine than the one before, no three reads of one engine in a row among the first 14 after the stall
   * - ``apb``
     - random
     - Every register is read and written, with byte strobes and random ``pprot``. Unmapped addresses 0x01C, 0x038, 0x03C, 0x040, 0x100, 0x800, 0xFFC and 0x006 are tried. Misses then hits on pages of distinct sets, two requests joining one fill, three bad-tag beats, ``enable`` low with a request waiting, and a full invalidation. After it the same pages miss together with their fills held until all have been read, so each takes a miss register of its own, and then they are all requested again.
     - ``ID``, reset values, read-only writes ignored, ``pslverr``, exact ``CNT_HIT`` and ``CNT_MISS`` (every page hits after its concurrent miss), a request held in the FIFO while ``enable`` is 0, base kept from the ``enable`` edge
   * - ``reset_core``
     - random
     - ``rst_core_n`` at 16 ns with a half-sent line held by the host, stale memory beats during the reset and a ``CNT_LINE`` read that meets it. Then again in plain traffic.
     - quiet ports, the half-sent line finishes with its own data, nothing more of lost requests, counter read returns 0, release, counters after the reset
   * - ``reset_cxl``
     - random
     - ``rst_cxl_n`` at 16 ns with a half-sent line held by the host. Two pulses 5 ns apart while a segment waits on stalled memory, then its tag reused for a request with other data. Then again in plain traffic.
     - quiet ports, no line of a dropped request, release, no beat 1 without its beat 0
   * - ``reset_apb``
     - random
     - ``presetn`` at 40 ns during traffic and a full invalidation, an APB write in the first ``pclk`` cycle after it, then ``enable`` again
     - quiet ``pready``, register reset values, ``STATUS.enabled`` falls, requests in the core finish and the rest wait, the invalidation finishes, counters kept
   * - ``reset_all``
     - random
     - From a random start state. A request in the first cycle after the power-up reset, which waits in the FIFO for ``enable``. Then 16 pulses of all three resets, ``rst_core_n`` alone, ``rst_cxl_n`` alone, and both, 0.35 to 6.65 ns after a request is taken or after its first beat.
     - quiet ports, release after power-up and after every pulse, recovery, counters after the last core reset

Every run has a watchdog. It fails a run that has requests outstanding
but moves no beat and no read for 20 us, or that passes 400 us of
simulated time. The runs are short on purpose. On the present RTL all
twelve take 2.5 s of simulation in Verilator together, of which ``inval``
takes 0.7 s.

``reset_all`` runs with ``+verilator+rand+reset+2`` (see the bench's
plusargs in ``design.json``). The sign-off build uses ``--x-initial
unique``, so every variable of the unit and its memory models that has no
initial value starts from a random value drawn from ``+verilator+seed``. The run prints the ports as they are
before the resets act, which differ from seed to seed. In the
four-state simulator the same start is its random two-state start (see
tools/README.rst). The bench sets every variable of its own, so it does
not depend on the start state.

Throughput figures
~~~~~~~~~~~~~~~~~~

``core_cycles_per_line`` and ``raw_cycles_per_line`` count ``clk_core``
cycles from the acceptance of the first measured request at the host
port to the acceptance of the last response beat, and divide by the lines
of the measured pass (1,536 and 1,024). The warm-up pass is outside the
window. A figure above 4.0 is printed with a note and is held to the goal
by sign-off, not by the run.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - runs
   * - R1 history bypass
     - ``sweep`` (every distance 1 to 32 at every alignment), data in every run
   * - R2 two matches in a word
     - ``sweep`` (back-to-back 3 and 4-byte matches, literal then short match)
   * - R3 miss register freed early
     - ``collide`` (beats 40 cycles apart, requests around the fill, one fill read per page, memory tag reuse check)
   * - R4 all-raw chunk buffer
     - ``raw`` and ``workload`` figures
   * - R5 epoch wrap
     - ``reset_cxl`` (two pulses in one segment's life, then tag reuse)
   * - R6 invalidation and fills in flight
     - ``inval`` (command at each cycle around a held fill)
   * - R7 split line on a reset
     - ``reset_core`` and ``reset_cxl`` (host holds ready low with a half-sent line)
   * - R8 engine count
     - ``workload`` figure
   * - D1 done before chunk reads return
     - ``inval`` (raw hit with stalled reads and host, old place overwritten at done)
   * - D2 17 misses in one set
     - ``collide``
   * - D3 reset through the synchronizer
     - ``reset_core``, ``reset_cxl``, ``reset_all`` (quiet ports from the third edge)

Readings of the interface note
------------------------------

Where the note leaves room, the bench takes the strictest reading that
the note supports:

- Quiet ports start on the third edge of the port's clock after a reset
  pin falls. From there on, the logic behind the port is in reset.
- A transfer offered in the first cycle after a reset is taken by the
  fifth rising edge after the pin rises. The power-up reset counts as a
  reset, so the request offered after it is held to the same bound.
- A page that has missed is installed, so its next request hits while no
  valid way of its set has been replaced, also when several misses
  were outstanding together.
- The first read of an idle hit or miss is bounded at 10 ``clk_core``
  edges after the host handshake. That is 5 from E0, plus the crossing:
  one for the host port register and FIFO write, one for phase, two
  synchronizer flops, and the E0 load.
- After ``rst_core_n`` alone the unit serves requests again without
  software, with ``enable`` still set and the base captured again.
- A line finished after ``rst_core_n`` carries its own data without
  poison.
- ``STATUS.inval_busy`` reads 1 on the first read after an ``INVAL_CMD``
  write while the invalidation cannot yet be done.
- An unaligned address (0x006) is not in the register table, so it
  answers with ``pslverr``. Of ``STATUS`` only ``enabled`` and
  ``inval_busy`` are held to the reset value 0. ``engines`` must read 2
  or 3.
- ``CNT_HIT`` plus ``CNT_MISS`` equals ``CNT_REQ`` only where no lookup
  can be retried (``workload``, ``raw``, ``apb``). Elsewhere it must be at
  least ``CNT_REQ``.

Two checks of ``collide`` rest on the specification rather than the note,
because the note leaves the choice of engine and the order of reads of
different engines free:

- Dispatch chooses the first engine with room after the one chosen last.
  On an idle unit every lane is empty and has room, so consecutive
  segments go to different engines.
- The issue stage grants the lanes round robin, and a lane offers reads
  while its lead is below its target, which is at least 24 cycles. A raw
  chunk weighs 2 cycles, so a raw segment offers at least 12 reads before
  any returns. Once the port moves, two lanes holding raw segments are
  granted in turn. Two reads of one engine can lead, since the port and
  skid registers fill during the stall.

Checks seen to fail
-------------------

Each model check was seen to fail once, on a behavioural model of the
unit that is not part of the repository, with one fault at a time:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - one data bit flipped in a line
     - ``data`` in every run with a raw segment
   * - poison one line late
     - ``poison`` in ``malformed``
   * - ``last`` on beat 0
     - ``last`` in every run
   * - invalidation done at once, or without draining closed miss registers
     - ``memory address`` in ``inval``
   * - no discard on ``rst_cxl_n``
     - ``line after reset`` in ``reset_cxl``
   * - no join of a second miss
     - ``fill`` in ``collide`` and ``apb``
   * - chunk slot freed after its first beat
     - ``memory tag`` in ten runs
   * - ``host_req_ready`` not gated in reset
     - ``reset quiet`` in the three host reset runs
   * - lookup 5 cycles late
     - ``latency`` in ``collide``
   * - ``CNT_LINE`` off by one, ``CNT_BADTAG`` not counting
     - ``counter``
   * - 0x038 mapped
     - ``pslverr`` in ``apb``
   * - half-sent line dropped on ``rst_core_n``
     - ``beat order`` in ``reset_core``

The release checks were seen to fail on a scratch copy of the bench. With
the request after a reset offered through the random gap, ``reset_all``
with ``+seed=2`` fails ``release setup`` (offered on the second edge).
With the bound set to 3 edges, ``reset_all`` and ``reset_core`` fail
``release`` (taken on the fourth edge). The concurrent misses in ``apb``
fail ``counter`` on a unit whose miss register 1 never installs its fill
(mutant 28 of an earlier draw).

The two engine checks of ``collide`` were seen to fail on copies of the
RTL with a mutant applied by hand:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failure
   * - 106
     - ``last_engine`` never loaded in dispatch, so every segment goes to engine 1 while it has room
     - ``engine``: segments 0 and 1 on an idle unit both went to engine 1
   * - 9
     - ``issue_last[1]`` inverted in the fetch unit, so lane 0 always wins the issue grant
     - ``issue order``: engines of the first reads after the stall ``0 0 0 0 0 0 0 0 0 0 0 0 0 0``, against ``0 0 1 0 1 0 1 0 1 0 1 0 1 0`` on the present RTL

Results on the present RTL
--------------------------

We ran the twelve runs in Verilator through the sign-off build (bench,
mutants and coverage), and ``reset_all`` also with ``+seed=1`` to
``+seed=12`` from a random start. The four-state simulator was not rerun
on this revision of the bench.

- All twelve runs pass, and ``reset_all`` passes with every seed from 1 to
  12.
- ``core_cycles_per_line`` is 3.89 and ``raw_cycles_per_line`` is 3.07.
- The first read of an idle hit and of an idle miss comes 9 edges after
  the handshake.
- A request offered in the first cycle after a reset is taken on the
  fourth ``clk_cxl`` edge after the rise, after the power-up reset and
  after every pulse (17 releases in each seed of ``reset_all``, 2 in
  ``reset_core`` and 3 in ``reset_cxl``).
- On an idle unit the four raw segments of ``collide`` alternate between
  the engines, and the first 14 reads after the stall come from engines
  ``0 0 1 0 1 0 1 0 1 0 1 0 1 0``.

Mutants
~~~~~~~

The mutant check of sign-off (default draw) on the RTL of release 1.4
(commit 4c902c6) catches 28 of 30 mutants over all modules and 16 of 20 in
control logic, against bars of 26 and 14. Release 1.2 and 1.3's RTL
(commit ce6ec9b) gave 28 of 30 and 17 of 20, the gated RTL of release 1.1
(commit a7ee6e8) 28 of 30 and 15 of 20, and release 1.0's 27 of 30 and 17
of 20. The host port and core control changes of release 1.4 moved the
draw. Its six survivors are release 1.3's 15, 98, 103 and 106 (now 107)
and two new ones in the host port, 17 and 104; release 1.3's 18 is not
drawn. The table gives each survivor with its earlier numbers:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 15 (14 in 1.0)
     - ``~reset`` stuck at 1 in ``load_free`` of the response merge
     - An engine clears its line at the first reset edge, so a line can still be offered in the first reset cycle, and the mutant takes it there (9 of seeds 1 to 30 of ``reset_core``, with a probe in a scratch copy). The take changes nothing: the engine's line and slot, the merge's line register and the FIFO's write side are all cleared or held by the same reset. The response mux unit run ``reset_busy`` fails on it on every seed.
   * - 17 (new in 1.4)
     - the condition ``rd_valid && !request_reset`` stuck at 1 in the logic of the host port's ``out_line``
     - ``out_line`` is also loaded in a cycle that pops no line, in which ``out_valid`` falls, and it is loaded again with the next line before ``host_rsp_valid`` rises. ``host_rsp_line`` therefore changes only while ``host_rsp_valid`` is low, for which the interface gives no value. The change applied by hand to a scratch copy passed every host port unit run, as expected of a mutant that no port shows.
   * - 98 (99 in 1.0)
     - ``~r1_valid`` stuck at 1 in ``drained``
     - The term decides ``drained`` only when a lookup at E1 is all that is left in the core during the drain. Such a lookup was held at E0 as the command arrived, and with the rest of the core idle only a fill's install holds it there. That fill released its own request a few cycles earlier, which still holds a fetch lane while the lookup is at E1. The 25 commands in ``inval`` that meet a hit held by another page's install bring a lookup to E1 in the drain three times, each time beside a busy fetch lane (seen with a probe in a scratch copy of the RTL), and the mutated unit passes the run. The metadata cache unit run ``drain``, whose fetch model finishes a read in one cycle, reaches the case and fails on it.
   * - 103 (102 in 1.1, 104 in 1.0)
     - ``late`` stuck at 0 in the fall of the lead target of lane 0
     - The target of lane 0 also falls in a cycle with a late beat and a return beyond the window, where it should hold, so the lane settles lower (mean target 85.3 against 90.8 cycles in the fetch unit's ``rate`` run, seeds 1 to 30). Only the timing of reads and lines changes, and data and order stay right. In the fetch unit's rate runs the figures stay within seed-to-seed noise (mean 3.241 against 3.229 cycles per line in ``rate``, seeds 1 to 30, measured with probe copies of the lane). The fetch unit run ``target`` checks the target in every cycle and fails on it on every seed.
   * - 104 (new in 1.4)
     - ``first_beat_withdrawn`` of the host port stuck at 0
     - A beat 0 waiting at the port stays offered for one more ``clk_cxl`` cycle into a core reset, until its register empties. The top-level bench allows a lost request's line for a few edges after ``rst_core_n`` falls and does not hold the host off at that moment. The host port unit runs ``core_reset_line`` and ``reset`` fail on it ("beat 0 of line ... offered in a core reset") with the mutant applied by hand.
   * - 107 (106 in 1.2 and 1.3, 104 in 1.1, 107 in 1.0)
     - ``piece_valid`` of the parser of engine 0 resets to 1
     - The reset value is seen only in the first cycle after the core reset. ``piece_start`` then holds the reset value 0 of ``first_piece``, which it loads at every edge of the reset, and ``finish`` of the copy stage is 1 from the reset, so the copy stage treats the piece as inactive and changes nothing. At the next edge ``piece_valid`` is loaded from the issue as in the unit. A probe in a scratch copy, with the change in both engines, met 52 such pieces over the twelve runs, none active, and every run passed.
   * - 109 in 1.1, not drawn since 1.2
     - ``lookups_allowed`` stuck at 1 through ``state == DRAIN``
     - It shows only in the CLOSE cycle of an invalidation, where a lookup issued against ``inval_page`` in the miss-register compare misses its page's open register and reads the page twice. The meta unit run ``close`` frees the output queue at nine offsets around the command and fails on it with the mutant applied by hand; the top-level bench does not reach it.

Mutant 109 was first drawn on the gated RTL of release 1.1, and its unit
run still stands for it. Release 1.1's mutant 108 (``snap_ack`` resetting
to 1) has no counterpart since release 1.4, where ``snap_ack`` has no
reset. The unit benches do not count in the sign-off check.

The unit runs ``reset_busy`` (response mux), ``target`` (fetch unit),
``drain`` (metadata cache) and the host port's ``core_reset_line`` fail on
mutants 15, 103, 98 and 104, each applied by hand to a scratch copy of the
RTL, and every other unit run passes on them. Mutants 17 and 107 have no
unit run: the documents give no value for ``host_rsp_line`` while
``host_rsp_valid`` is low, and the reset value of ``piece_valid`` is never
seen outside the first cycle after reset, where the copy stage ignores it.

Coverage
~~~~~~~~

The coverage check of sign-off over the twelve runs reaches 100% of lines
(1,329 of 1,329) and 99.83% of branches (577 of 578) on the RTL of
release 1.2 (commit ce6ec9b), against 1,284 lines and 572 of 573 branches
on the gated RTL of commit a7ee6e8. Gated registers lose their enable
branches, so the branch count fell from 584 in release 1.0. The segment that
``malformed`` adds is the only stream that ends inside the second token of
a piece (``rtl/dru_engine_copy.sv:142``), and the two fast passes of
``malformed`` bring the lead target of an engine down to its floor. One
branch stays open:

.. list-table::
   :header-rows: 1

   * - line
     - branch
     - reason
   * - ``rtl/dru_apb_regs.sv:164``
     - ``else`` of ``if (access)``
     - A counter read is answered only in its access phase, which an APB4 requester holds until ``pready``, so the arm needs a transfer that is abandoned.

Sign-off times
~~~~~~~~~~~~~~

The checks ran with four jobs on a shared machine.

.. list-table::
   :header-rows: 1

   * - check
     - time
   * - ``bench`` (build and twelve runs)
     - 253 s
   * - ``mutants``
     - 652 s
   * - ``coverage``
     - 256 s
