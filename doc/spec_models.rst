Protocol models
===============

The metadata cache and the fetch unit share a protocol of requests, miss
registers, fills, chunk reads and invalidations, and the lookup pipeline
reads that protocol's state at E1 and writes it two edges later. We check
both in Murphi before and while the RTL is written, at the smallest size at
which requests collide. The checker is rumur, and ``make model`` runs every
check described here.

- ``model/murphi/messages.m`` models the messages: host requests, lookups,
  fills, chunk reads, out-of-order beats, lines to the host, table updates,
  invalidations and both resets. Every step is atomic, and a message that
  the receiving state does not expect is an error.
- ``model/murphi/pipeline.m`` models the lookup pipeline cycle by cycle:
  the request register (E0), the lookup between E1 and E2 with the row it
  read, the retry register, the output queue toward dispatch, the tag row
  of one set, the miss registers with their pages and parked counts, the
  fill read-modify-write and the invalidation. Each rule is one
  ``clk_core`` edge, and the inputs of the cycle (a request, a fill beat,
  dispatch ready, fetch idle, an invalidation command) are chosen freely.

Each fix that the design review asked for is a constant in the model. The
runs below check the models with every fix in place, and check that
turning each fix off gives the counterexample that the fix is for.

Message model
-------------

A request takes a host tag and a record, waits in the request queue, and
looks up the one set. It hits, joins the open miss register of its page,
or allocates a free one and issues the fill read. A request that can do
none of these stays queued, which stands for the retry register. The fill
returns two beats in either order, and the beat that holds the entry
releases the parked requests and allows the install. The register frees
once both beats are in, it has installed or is closed, and no request is
parked on it. The engine takes one ready request at a time, fetch issues
its chunk reads into free slots, and each chunk read returns two beats. A
line goes to the host once both beats of its chunk are in.

Software writes a new entry for page 0 (the pages are alike), which moves
its segments to a new location, and then invalidates the page or the
whole table. When the invalidation reports done, the old location counts
as freed.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - host tags, request records
     - 2, 3
   * - pages, all in one set
     - 2
   * - ways
     - 1
   * - miss registers
     - 2 (memory tags 2 and 3)
   * - chunk slots
     - 2 (memory tags 0 and 1)
   * - engines
     - 1
   * - chunk reads and lines per segment
     - 2

.. list-table::
   :header-rows: 1

   * - check
     - property
   * - ownership
     - a read is never issued under a memory tag that still has a beat outstanding, and a beat that its slot or register is not waiting for is an error
   * - data
     - a request that entered the core after the invalidation was done gets only lines of the current table entry, no chunk read of the old location is issued after done, and none is outstanding when done is reported
   * - order
     - the host receives each request's lines in order, each only for the request that holds the tag, and none for a tag it does not hold
   * - deadlock
     - from every state a state with no request in the core and no invalidation in progress can be reached

The fill read may meet the software's table write. Its entry beat returns
either the entry as it was at issue or the current one.

Lookup pipeline model
---------------------

The model follows the stage table of the specification (Quenepa-DRU
specification, Lookup pipeline). The lookup loaded into E1 holds the row
it read, and E2 compares that row and the current miss registers. The
macros are single-port: an E1 read, a fill's row read and a fill's row
write each take one edge. Next state is computed from the state before the
edge throughout.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - pages, all in one set
     - 3
   * - ways
     - 2, first invalid way and then the round-robin victim
   * - miss registers, parked places
     - 2, 2
   * - output queue toward dispatch
     - 2
   * - fill beats
     - at most one per cycle, any order

The properties are no page in two ways of the set, one open register per
page, no fill installed by a closed register, no memory tag outstanding
twice, no fill beat for a register that is not waiting for it, no request
lost or doubled between E0 and dispatch, no entry read before the
invalidation left in the set after done, no later request joining a
register of the old entry, and, for deadlock, that from every state the
pipeline can drain.

Runs
----

Each run is the model with the sizes or fixes given. The checker is built
with two threads and every run is stopped at five minutes. The times were
taken with two threads on a shared machine, and ``make model`` took 6.5
minutes in all, compilation included.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
     - result
   * - ``messages_inval``
     - 3 requests, 1 invalidation
     - 929,743
     - 30 s
     - pass
   * - ``messages_reset``
     - 3 requests, 2 clk_cxl resets, 1 clk_core reset
     - 4,320,396
     - 118 s
     - pass
   * - ``messages_inval_reset``
     - 2 requests, 1 reset of each clock, 1 invalidation
     - 1,445,146
     - 39 s
     - pass
   * - ``pipeline_collide``
     - 5 requests
     - 136,045
     - 63 s
     - pass
   * - ``pipeline_inval``
     - 3 requests, 1 invalidation (page or all)
     - 205,839
     - 49 s
     - pass
   * - ``messages_wait_plan``
     - as ``messages_inval``, done waits for closed registers only
     - 17,916
     - 0 s
     - old location still being read
   * - ``messages_wait_hits_only``
     - done also waits for hits, not for released requests
     - 16,446
     - 0 s
     - old location still being read
   * - ``messages_wait_released_only``
     - done also waits for released requests, not for hits
     - 188,727
     - 1 s
     - old location still being read
   * - ``messages_no_close``
     - registers not closed, done does not wait for them
     - 131,676
     - 1 s
     - read of a freed location
   * - ``messages_epoch``
     - as ``messages_reset``, epoch bit instead of discard
     - 50,885
     - 1 s
     - line for an idle host tag
   * - ``pipeline_no_retry``
     - 4 requests, a miss without a register holds E2
     - 45,703
     - 15 s
     - deadlock (liveness)
   * - ``pipeline_free_early``
     - 4 requests, register freed before its second beat
     - 3,311
     - 0 s
     - unexpected fill beat
   * - ``pipeline_join_free``
     - 4 requests, register freed in the cycle a lookup joins it
     - 42,007
     - 3 s
     - request lost
   * - ``pipeline_no_close``
     - as ``pipeline_inval``, registers not closed
     - 14,319
     - 1 s
     - later request joins a register of the old entry
   * - ``pipeline_no_cancel``
     - as ``pipeline_inval``, a closed register's started install goes on
     - 4,547
     - 0 s
     - fill installed by a closed register

The state counts of the passing runs are exact. With two threads, the
states explored before the first error change from run to run, and so
can the trace found. A run with fixes in place fails on any error, and a
run with a fix off fails unless the checker reports the expected error. So both models are
seen to fail on a bad input every time they are run.

Counterexamples
---------------

We keep no trace files. Each trace is summarized below, as one run found
it, with the bench run that should cover it.

Invalidation done during old reads (D1)
  ``messages_wait_plan`` and ``messages_wait_hits_only``: a request for
  page 0 misses, its fill returns, the request is released, dispatched,
  and issues its first chunk read. Software writes the new entry and
  invalidates page 0. The register, now closed, has no parked request and
  frees, so done is reported while the chunk read is still out, and the
  second chunk read would follow it. ``messages_wait_released_only`` gives
  the same fault for a hit: the page is installed by an earlier fill, a
  later request hits it and has a chunk read out when the command arrives.
  Bench run ``inval``: invalidate the page while a hit, and in a second
  case a request released from the page's register, has a chunk read
  outstanding with its second beat held back. ``STATUS.inval_busy`` must
  stay high until that beat returns, and the bench memory flags any read
  of the old range after done.

Request joins the old entry after the invalidation (R6)
  ``messages_no_close``: page 0 is filled and installed by register 1,
  whose second beat is late. The table is written and the page
  invalidated, done clears the way, and a request that arrives after done
  misses, joins register 1 and reads the old location.
  ``pipeline_no_close`` shows the same join at the cycle level. Bench run
  ``inval``: invalidate at each cycle around an outstanding fill for the
  page, then request the page and check that the data comes from the new
  entry.

Epoch wrap (R5)
  ``messages_epoch``: a request is dispatched, two ``clk_cxl`` resets
  follow, and its line is sent under a tag the host no longer holds,
  because the epoch bit is back to its old value. Bench run
  ``reset_cxl``: two minimum-length pulses inside one segment's life, then
  the tag reused.

Seventeen misses in one set (D2)
  ``pipeline_no_retry``: pages 0 and 1 take both registers, and the lookup
  for page 2 finds none and holds E2. Both fills install while it is held,
  so it counts as a reader of the old row for both registers, neither
  register can free, and the lookup never gets one. With the retry
  register the same inputs drain. Bench run ``collide``: 17 misses to
  distinct pages of one set with every fill held back, then released, and
  every request must complete.

Register freed before its second beat (R3)
  ``pipeline_free_early``: register 0 gets its entry beat, installs and
  releases its only request, and frees. The second beat then arrives for a
  free register, and the next miss would have issued a fill under the same
  tag. Bench run ``collide``: fill beats far apart, with a miss on another
  page of the set right after the parked request leaves.

Register freed in the cycle a lookup joins it
  ``pipeline_join_free``: register 0 fills page 2 and waits for its late
  second beat. Two more fills evict page 2 from the set. A request for page
  2 misses the row and joins register 0 at E2 in the cycle in which the
  late beat has made the register free, so the request is lost. Bench run
  ``collide``: a fill with its second beat held back, its page evicted by
  two other fills, then requests for the page at each cycle around the
  beat's release.

Closed register installs
  ``pipeline_no_cancel``: the invalidation command arrives at the edge
  where register 0's row read is taken, so the register is closed when
  its write lands. The later clear removes the way again, so no stale hit
  follows, but the rule that a closed register installs nothing is broken.
  Bench run ``inval``: a command at each cycle around a fill's install.

Review finding R3 also names a page filled into a second way after its
register is freed before the row write. The model finds no such case
when the write and reader conditions are taken out (``HOLD_WRITE`` false,
139,297 states at the ``pipeline_collide`` size and 211,350 at the
``pipeline_inval`` size, both without error). With decisions 4, 5 and 7
below, a lookup that read the row before an install always reaches E2
while the register is still allocated. The conditions stay in the
specification, and this model does not show that they are needed.

Decisions for the specification
-------------------------------

Writing the models needed these rules, which the specification does not
yet state. The model runs above hold with them.

1. The invalidation waits for every request in the core when the command
   arrives: hits, requests parked on any miss register (closed or open),
   requests released from one, and discarded requests. Each must have had
   both beats of every chunk read returned, and every closed register must
   have freed. Reads not yet issued count as outstanding.
2. The miss-register compare ignores closed registers. A lookup already in
   the pipeline when the command arrives, whose page is held only by a
   closed register, allocates a new register. Its fill is read after the
   table write.
3. A register closed after its row read has been taken writes nothing at
   the write edge.
4. A miss register is not freed in a cycle in which the lookup at E2 joins
   it.
5. A lookup enters E1 only when the output queue toward dispatch (two
   places) can take its result: the queue is not full, and it is empty if
   a lookup is at E2 or a parked request is released in that cycle. So E2
   is never held. A lookup follows one at E2 only when two registers and
   two parked places are free. The retry register goes into E1 ahead of
   the request register once one register and one parked place are free.
   So a lookup sent to retry has none behind it, and one retry register is
   enough.
6. A parked request is released into the output queue only in a cycle in
   which no lookup is at E2.
7. A fill's read-modify-write takes the macros on two consecutive edges,
   and no lookup enters E1 while a fill is ready to install. The
   invalidation's clear uses the same sequencer and goes ahead of fills.
   An install starts once the beat that holds the entry is in, and parked
   requests are released from that beat on.
8. The round-robin victim pointer advances only when no way is invalid and
   the pointer's way is replaced.
9. After the command arrives, the requests already in the request
   register, E1 to E2, the retry register, the output queue and the parked
   table are finished. The clear starts once all of them have left the
   cache and fetch and dispatch are idle.
10. A ``clk_core`` reset during an invalidation does not cancel it. The
    command stays requested and completes on the empty core after the tag
    sweep, and ``STATUS.inval_busy`` falls then.
11. A register is closed by page whatever the time of its fill read,
    because a read that is outstanding across the table write can return
    either entry.

What the models leave out
-------------------------

- A segment is two chunks and two lines, and there is one engine, so
  several engines and a segment queued behind another are not covered.
- The request queue of the message model is unordered, which covers FIFO
  order. The response FIFO and the host port are one step, so R7 is not
  covered.
- Malformed streams and poison are not modeled. The engine takes every
  beat of its segment in every case, as the specification requires.
- The message model looks a request up in one step. The parked table has
  no limit there, and the pipeline model covers it.
- The pipeline model has one set, so it does not check that an install or
  clear of one set leaves a lookup of another set alone while its macro
  output is used. The entry row is written with the tag row and is not
  modeled apart from it. The full invalidation's 256-cycle sweep is one
  read-modify-write of the set.
- The pipeline model compares the miss registers at E2, as the
  specification states. A compare made at E1 and corrected at E2 is not
  covered.
- Chunk reads, dispatch and fetch are the pipeline model's environment,
  and resets are not in it.
- Three requests with a reset of each clock and an invalidation in one run
  did not finish within five minutes, so the message checks are split
  into three runs. A host that reuses a busy tag is not modeled.
- ``presetn``, ``enable``, the counters and the APB side are not modeled.
