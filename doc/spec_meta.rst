Metadata cache and dispatch
===========================

The metadata cache (``dru_meta_cache``) turns a request {seg, page, tag}
into the page's 64-bit table entry. It looks the page up in a 4-way cache of
1,024 entries, keeps up to 16 misses in miss registers with 16 parked
requests behind them, installs returned entries and carries out
invalidations. Dispatch (``dru_dispatch``) turns the entry into a segment
descriptor for fetch. Both run on ``clk_core`` and reset synchronously from
``core_reset``.

The cache is split into three files: ``dru_meta_cache`` (pipeline, macros,
control), ``dru_meta_mshr`` (miss registers, fill reads, install order) and
``dru_meta_parked`` (parked requests). The set is ``page[7:0]`` and the tag
is ``page[31:8]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 42
     - request {seg[41:40], page[39:8], tag[7:0]} from the request FIFO
   * - ``lookup_valid``, ``lookup_ready``
     - out, in
     - 1
     - result to dispatch, from the output queue
   * - ``lookup_tag``, ``lookup_seg``, ``lookup_entry``, ``lookup_discard``
     - out
     - 8, 2, 64, 1
     - request and its entry (bits 63:58 read as 0)
   * - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr``, ``fill_req_mshr``
     - out, in, out, out
     - 1, 1, 34, 4
     - fill read of ``table_base + page[31:3]`` for a miss register
   * - ``fill_rsp_valid``, ``fill_rsp_mshr``, ``fill_rsp_beat``, ``fill_rsp_data``
     - in
     - 1, 4, 1, 256
     - returned fill beats, no back-pressure
   * - ``enable``, ``table_base``
     - in
     - 1, 34
     - requests are taken only while ``enable`` is 1
   * - ``inval_req``, ``inval_all``, ``inval_page``, ``inval_ack``
     - in, in, in, out
     - 1, 1, 32, 1
     - four-phase invalidation command
   * - ``fetch_idle``, ``dispatch_idle``
     - in
     - 1
     - no segment held and every chunk read back, no descriptor held
   * - ``cxl_reset``
     - in
     - 1
     - marks every held request discard while high
   * - ``count_req``, ``count_hit``, ``count_miss``
     - out
     - 1
     - one-cycle pulses, registered

Dispatch has ``lookup_*`` as inputs, ``desc_valid``, ``desc_ready``,
``desc_engine[1:0]``, ``desc_addr[33:0]``, ``desc_chunks[4:0]``,
``desc_raw``, ``desc_tag[7:0]``, ``desc_discard`` toward fetch,
``engine_room[ENGINES-1:0]`` from fetch and ``dispatch_idle`` (no
descriptor held).

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work in the cycle before the edge
   * - E0
     - request register ``r0``
     - handshake with the request FIFO
   * - E1
     - lookup register ``r1``, macro address
     - choice between the retry register and ``r0``, page compare against the 16 miss registers
   * - E2
     - output queue, miss register, parked place or retry register, counters
     - 4 tag compares, way select of the entry, miss decision
   * - E3
     - descriptor register (dispatch), fill read register
     - segment offset and chunk count, or fill address
   * - E4
     - ``mem_req`` register (fetch)
     - fetch arbitration

The miss-register compare is made at E1 against the request being issued
and registered in ``r1_match``. The only register that E1 cannot see is one
allocated at the E1 edge by the lookup ahead, so ``r1`` also keeps a bit
that says its page equals that lookup's page, and E2 adds the register
allocated at the last edge (``last_alloc``) when it is set. At E2 only the
tag compare and the way select depend on the macros. The data of a miss is
written into every free miss register and every free parked place, and the
compare result only sets one valid bit, so the wide enables stay off the
macro path.

A lookup is issued into E1 only when all of these hold:

- the output queue (two entries) can take its result, counting the entries
  held, the lookup in ``r1`` and a release at the same edge, so a hit at E2
  never waits
- with a lookup in ``r1``, at least two miss registers and two parked
  places are free. A lookup that goes to the retry register therefore never
  has a younger one behind it in the pipeline.
- with a lookup in the retry register and ``r1`` empty, at least one miss
  register and one parked place are free
- the macros are not taken by an install, a clear or the sweep

The retry register is issued ahead of ``r0``, so requests keep their order.
``req_ready`` is high only in the normal state, with ``enable`` set, no
``inval_req``, and ``r0`` empty or issuing.

On an idle cache a request taken at E0 is in ``r1`` after E1 and offered to
dispatch after E2. Dispatch loads the descriptor at E3 and fetch loads
``mem_req`` at E4, so the first chunk read is issued at the fifth edge. A
miss on an idle cache allocates at E2 and the fill read register is loaded
at E3, so the fill read leaves at the same edge as a hit's chunk read would.

Miss registers
--------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - allocated
   * - ``open``
     - 1
     - takes joins and installs its fill; cleared when an invalidation closes it
   * - ``need_read``
     - 1
     - fill read not yet taken by fetch
   * - ``beat0_in``, ``beat1_in``
     - 2
     - returned beats
   * - ``installed``
     - 1
     - tag and entry rows written
   * - ``page``
     - 32
     - page of the miss
   * - ``entry``
     - 58
     - lane ``page[1:0]`` of beat ``page[2]``, bits 57:0

A miss at E2 joins the open register whose page matches, or allocates the
lowest free register and parks the request. A register lives through these
steps:

1. Allocation at E2 sets ``valid``, ``open`` and ``need_read``.
2. The register to read is chosen one edge ahead, among the waiting ones
   first and otherwise the one allocated at that edge. The fill read
   register takes the address ``table_base + page[31:3]`` and memory tag
   ``128 + index`` when fetch has taken the previous read.
3. A returned beat is cut to its entry lane in a capture register and
   written in the next cycle. Beats can come in either order and any time
   apart.
4. With both beats in, an open register is installed by a
   read-modify-write of both rows (see below), which sets ``installed``.
5. Its parked requests are released with the kept entry, one per cycle,
   through the output queue.
6. The register is freed when both beats are in, it is installed or closed,
   no parked request names it, no install of it is in progress, and the
   lookup at E2 in this cycle does not match it.

A lookup that read a set before an install's write cannot reach E2 after
that write. The install reads the rows at one edge and writes them at the
next, and no lookup is issued at either edge, so the last lookup that read
the old rows leaves E2 at the install's read edge. That lookup still finds
the register, which is freed at the earliest one edge after the write.
The late second beat of a fill therefore always finds its own register,
and a page can never be installed into a second way.

Parked requests
---------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - place in use
   * - ``mshr``
     - 4
     - miss register waited on
   * - ``tag``, ``seg``
     - 8, 2
     - request
   * - ``discard``
     - 1
     - set at park time or while ``cxl_reset`` is high

A parked request is ready once its register has both beats. The lowest
ready place is released when ``r1`` is empty and the output queue has a
free entry. Releases from a closed register go out with the entry that the
register fetched.

Fill read-modify-write
----------------------

The macros have no write mask, so an install reads the tag row and the
entry row of the set at one edge and writes both at the next. At the read
edge the next install must still be pending, because it was chosen a cycle
ahead and its register may have been closed since. Installs take the macros
ahead of lookups. The way is chosen in this order:

1. a way that already holds the page (valid with an equal tag)
2. the first invalid way
3. the way named by the victim pointer, which then advances by one

Each way of a tag row is {valid, tag[23:0], 7 bits}, and bits 6:5 of way 0
hold the set's victim pointer. The written way gets its tag with the low
bits zero. The pointer field is rewritten with every install. The entry
row's way gets bits 57:0 of the entry with the reserved bits zero.

One set of four tag comparators serves lookups, installs and page clears,
because the macros read for exactly one of them at each edge. The tag that
an install compares is registered at its read edge.

Tag sweep after reset
---------------------

After ``core_reset`` the cache writes zero into all 256 tag rows, one per
cycle, with ``req_ready`` low. The entry macro is not cleared, since no
entry is read from an invalid way. The first request can be taken at the
257th edge after reset.

Invalidation
------------

.. list-table::
   :header-rows: 1

   * - state
     - action
     - leaves when
   * - ``RUN``
     - normal operation
     - ``inval_req`` is seen. ``req_ready`` falls in the same cycle.
   * - ``CLOSE``
     - the page's open registers are closed (all open registers for ``inval_all``). No lookup is issued, because the E1 comparators compare ``inval_page``.
     - after one cycle
   * - ``DRAIN``
     - lookups, installs and releases go on for the requests already in the core
     - ``r0``, ``r1``, the retry register, the output queue and the parked table are empty, no miss register is allocated, and ``dispatch_idle`` and ``fetch_idle`` are both high
   * - ``CLEAR_READ``, ``CLEAR_WRITE``
     - read the tag row of ``inval_page[7:0]``, write it with the valid bit of the matching way cleared
     - after one cycle each
   * - ``CLEAR_ALL``
     - write zero to all 256 tag rows
     - after 256 cycles
   * - ``ACK``
     - ``inval_ack`` is high
     - ``inval_req`` is low

A closed register takes no join and does not install its fill. A request
that was already in the core when the register closed misses it and
allocates a new register, which reads the table again. Registers allocated
during the drain are open, and everything they install is removed by the
clear that follows, because the clear waits for every register to be freed.
Requests that were in the core can be answered with the old entry. A
request taken after ``inval_ack`` rose misses and reads the table.

Done waits for fetch through ``fetch_idle``, so no chunk read of a request
taken before the command is outstanding when ``inval_ack`` rises. This
relies on fetch lowering ``fetch_idle`` in the cycle after it takes a
descriptor, and on dispatch lowering ``dispatch_idle`` in the cycle after it
takes a lookup result, which it does because ``dispatch_idle`` is the
inverse of ``desc_valid``.

Discard
-------

While ``cxl_reset`` is high, the discard bit of ``r0``, ``r1``, the retry
register, both output entries, every parked place and the descriptor is
set. A request taken at an edge where ``cxl_reset`` is high is discarded
too. A discarded request runs through the cache and dispatch as any other.

Dispatch
--------

Dispatch takes a lookup result when its descriptor register is empty or
being taken, and at least one engine has room. The descriptor is loaded at
E3 with these fields:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``desc_addr``
     - ``base + len0 + ... + len(s-1)``, a 34-bit sum of the length fields as written
   * - ``desc_chunks``
     - 16 if ``raw[s]``, else ``len(s)`` with 0 read as 1 and values over 16 as 16
   * - ``desc_raw``
     - ``raw[s]``
   * - ``desc_engine``
     - the first engine with room after the one chosen last, in round-robin order
   * - ``desc_tag``, ``desc_discard``
     - from the request, discard also set while ``cxl_reset`` is high

Assertions
----------

.. list-table::
   :header-rows: 1

   * - name
     - module
     - checks
   * - ``a_issue_at_e1``
     - meta_cache
     - a request taken into an idle cache is in ``r1`` after E1
   * - ``a_hit_at_e2``
     - meta_cache
     - such a request, when it hits, is offered to dispatch after E2
   * - ``a_one_way``
     - meta_cache
     - a tag row read by a lookup, install or clear holds the page in at most one way
   * - ``a_one_register``
     - meta_cache
     - a lookup matches at most one open miss register
   * - ``a_retry_alone``
     - meta_cache
     - a lookup goes to the retry register only when it is empty and nothing is issued behind it
   * - ``a_retry_first``
     - meta_cache
     - the retry register is issued ahead of ``r0``
   * - ``a_no_reader_in_install``
     - meta_cache
     - no lookup is between E1 and E2 during an install's write cycle
   * - ``a_ack_drained``
     - meta_cache
     - while ``inval_ack`` is high, the core holds no request and fetch and dispatch are idle
   * - ``a_return_outstanding``, ``a_beat_once``
     - mshr
     - a returned beat belongs to an allocated register whose read was taken, and comes once
   * - ``a_e3``, ``a_idle_takes``
     - dispatch
     - a result taken is in the descriptor register after E3. An idle dispatch with engine room takes a result at once.

The five-cycle claim takes these together with fetch's own check that a
descriptor on an idle fetch unit is in ``mem_req`` after E4.

Unit testbench
--------------

``tests/unit/meta/meta_tb.sv`` drives the cache and dispatch with models of
the request FIFO, the DRAM table (each entry a hash of the page and its
version), the fill returns and fetch. It checks every descriptor against
the table, every discard bit, and the hit and miss counts. ``make -f
tests/unit/meta/meta.mk test-meta`` builds it in ``build/meta`` and runs
these tests:

.. list-table::
   :header-rows: 1

   * - test
     - covers
   * - ``basic``
     - sweep length, a miss, hits on an idle unit taken by fetch at E4, a fill read taken at E4, eight pages of one fill unit whose fills end together, round-robin victims, ``enable``
   * - ``far``
     - fill beats up to 400 cycles apart with a request for the page in every cycle, and requests arriving through the install. Exactly one fill read per page.
   * - ``set17``
     - 20 misses in one set with long fills: 16 fills at most in flight, the 17th lookup retried, and a hit behind it completing after it
   * - ``inval``
     - a page invalidation at each of 40 cycles around an outstanding fill, a request held in E0 when its register closes, full invalidations with traffic in flight. Done must find every earlier request finished in fetch.
   * - ``reset``
     - core resets of 1 to 16 cycles in mid-traffic, ``req_ready`` low through the sweep, traffic after it
   * - ``random``
     - random pages over four sets and random others, random back-pressure, fill delays and fetch times, invalidations and ``cxl_reset`` pulses
   * - ``close``
     - a request for a page with an open miss register waits in E0 while the output queue is freed at each of 9 offsets around the start of an invalidation of another page. No lookup is issued in CLOSE, so the page is read exactly once.
   * - ``drain``
     - a lookup of the page to invalidate arrives while a fill of another page is written into the cache, and the command follows 0 to 2 cycles after it, over 11 fill delays, 3 offsets, hit and miss. With the bench's one-cycle fetch, the lookup at E1 is all that is left in the core when the drain decides in 6 of the 66 rounds, and done must wait for it.

Timing
------

The E2 path runs from the tag macro through the 24-bit compares to the way
select and the miss decision. With the macro clocks 100 ps early it has
about 250 ps of slack in a trial synthesis of the cache alone at 1.0 GHz
(slow corner, LVT, 200 ps at the unit's ports). The tightest paths are
those into the macro inputs, which lose the same 100 ps. These are the
install decision into the address select, and the way choice into the
write data. Three choices keep them short:

- the next install and the next fill read are chosen a cycle ahead
- the install tag is registered
- miss data is written into every free place, with no choice on the enable

These figures rest on the macros' typical-only timing views and are
estimates.
