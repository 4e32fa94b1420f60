Quenepa-DRU verification plan
=============================

We verify the unit against a reference model in Python and a
SystemVerilog testbench that drives every port. The model is the
executable form of the interface note (Quenepa-DRU interface). It defines
the compressed format, the metadata table and the ordering rules, and it
writes the test cases that the bench loads. The bench is written from the
interface note by someone other than the author of the RTL. It checks
every line against the model's expectation and the response order
against the rules of the note, and it prints the two throughput figures.

Reference model
---------------

``model/dru_model.py`` uses the Python standard library only. It holds:

- the token format, and a decoder that applies the malformed-stream rules
  of the interface note (Compressed segment format). It returns the
  expanded bytes, the error kind, the error position ``P`` and the first
  poisoned line ``P/64``. The checks run in this order: a header that
  is not all there, a distance beyond ``P``, a token that would produce
  bytes past 1,024, and a literal run that is cut by the end of the
  chunks. A cut literal run counts the bytes that were available.
- a greedy LZ77 encoder with a 1 KB window. At each position it takes the
  longest match (the nearest one on a tie) and emits a literal byte when
  no match reaches the minimum length. The minimum length and the
  minimum distance are parameters. A segment whose stream would need more
  than 16 chunks is stored raw.
- the table entry (pack and unpack), the table address of a page, the
  segment address (the length fields as written, summed with a 34-bit
  wrap) and the chunk count (16 for a raw segment, otherwise the field
  clamped to 1 to 16).
- the metadata cache as seen by serial traffic, with 256 sets of 4 ways
  and the victim rule of the interface note. The note does not say when
  the round-robin pointer moves. The model starts it at way 0 after the
  tag sweep and moves it on by one after every replacement of a valid
  way, so hit and miss counts are only compared where no valid way was
  replaced.
- a checker of the response order: the lines of one tag in order, the
  two beats of a line back to back, ``host_rsp_last`` on beat 1 of line 15
  only, and the same poison flag on both beats.
- the engine's rate rule from the specification (Engine): one piece of
  one token per cycle, up to 8 bytes, so a token of ``L`` bytes takes
  ``ceil(L/8)`` cycles and a raw segment 128.

``tests/model/test_model.py`` holds the model's own tests (pytest, 85
cases): encoder and decoder round trips on prose, records, runs, zeros and
random bytes, the token bytes, every malformed kind with its error
position and first poisoned line (line boundaries included), the entry
fields, the segment address and chunk count rules, the victim rule, the
order checker on good and damaged sequences, and the case files (they
must equal a fresh run of the generator and agree with the model when
read back through their own format). Each test was seen to fail once on a
bad input. We ran the suite on 39 scratch copies, each with one
deliberate fault in the model, the generator or the case files, and
every test failed on at least one of them.

.. code-block:: sh

   python3 model/gen_cases.py
   python3 -m pytest -p no:cacheprovider tests/model

Test cases
----------

``model/gen_cases.py`` writes the cases into ``tests/cases/`` with fixed
seeds, so a second run gives the same files. The files are loaded with
``$readmemh`` and start with a comment line that names the generator.
The bench's DRAM is 32,768 units of 64 bytes (2 MB). The table base is
0x7000 in every case, so pages 0 to 8,191 have their entries in units
0x7000 to 0x73FF, and segment data lie below 0x7000.

.. list-table::
   :header-rows: 1

   * - file
     - array
     - content
   * - ``NAME.mem``
     - ``logic [511:0] dram [0:32767]``
     - one unit per line as 128 hex digits, byte 0 least significant, with ``@`` address lines. Units not given are zero.
   * - ``NAME.req``
     - ``logic [63:0] reqs [0:1023]``
     - one request per word in issue order: [31:0] page, [33:32] segment, [38:34] first poisoned line (16 if none), [39] raw. The first word with bit 63 set ends the list.
   * - ``NAME.exp``
     - ``logic [511:0] lines [0:16383]``
     - line ``k`` of request ``r`` at ``16*r + k``. Poisoned lines are zero and only their poison flag is compared.

The generator's summary of each case:

.. list-table::
   :header-rows: 1

   * - case
     - requests
     - raw
     - poisoned
     - mean token (bytes)
     - mean stream of a good compressed segment
   * - ``workload``
     - 96 over 24 pages
     - 24
     - 0
     - 17.3
     - 760 bytes (12.4 chunks)
   * - ``raw``
     - 64 over 16 pages
     - 64
     - 0
     -
     -
   * - ``sweep``
     - 32 over 8 pages
     - 0
     - 0
     - 8.2
     - 627 bytes (10.3 chunks)
   * - ``malformed``
     - 44 over 11 pages
     - 1
     - 32
     - 14.2
     - 772 bytes (12.5 chunks)
   * - ``random``
     - 128 over 41 pages
     - 35
     - 0
     - 7.9
     - 494 bytes (8.3 chunks)

- ``sweep`` has a match of every distance from 1 to 32 at every output
  alignment from 0 to 7, once with its source in a literal run just
  written and once in the previous match's output. It also has pairs of
  back-to-back matches of 3 and 4 bytes at every alignment (with the case
  of a 4-byte match at byte 512 at distance 100 followed by one at
  distance 124), and literal runs of 1 to 8 bytes followed by a short
  match at every alignment.
- ``malformed`` has distances one beyond ``P`` at ``P`` = 0, 1, 63, 64,
  65, 127, 128, 500, 960 and 1,023 and a distance of 1,024 at ``P`` =
  700, tokens past 1,024 bytes from ``P`` = 897 to 1,023, and streams cut by a short length field at a
  token boundary, inside a literal run, after a literal header and
  between the two bytes of a match (a length field of 0 among them).
  Good segments at the limits stand between them: a match whose distance
  equals ``P``, tokens that end exactly at byte 1,024, a stream of exactly
  16 chunks, text and a raw segment.
- ``random`` starts with 17 pages of one set (``page[7:0]`` = 0x5A)
  back to back, has sets of 6 and 5 pages, repeated requests to one
  segment and to one page, pages 0 and 8,191, reserved entry bits set,
  and length fields of 0, 20 and 31 and a raw segment whose field is 0.
  Its segments are prose, records with counters, byte runs, random bytes
  and prose stored raw.

Throughput workload
-------------------

The rate is claimed on two runs, and both must give 4.0 ``clk_core``
cycles per line or less. We state the workload here before it is run.

Data of ``workload``:

- 24 pages, 96 segments. One segment in four (24, drawn with a fixed
  seed) holds random bytes and is stored raw. The other 72 hold prose
  made from a 600-word vocabulary with Zipf frequencies and recurring
  phrases.
- The 72 are compressed by the model's encoder with matches of 8 to 34
  bytes at distances of 8 to 1,024. They have 1,967 literal runs (mean
  24.5 bytes, 1 to 128) and 2,286 matches (mean 11.2 bytes, 8 to 34, at
  distances 9 to 969 with a mean of 262). Matches produce 34.7% of their
  bytes, the mean token is 17.3 bytes, and the mean stream is 760 bytes.
- A segment reads 13.3 chunks on average (16 raw, 12.4 compressed).

Traffic:

- A warm-up requests one segment of each page and waits until every one
  is answered, so the metadata of all 24 pages is in the cache.
- The 96 requests are then issued back to back in the order of the file,
  with distinct tags. The host holds ``host_rsp_ready`` high and
  ``mem_req_ready`` is high.
- The memory returns the two beats of each read 64 ``clk_core`` cycles
  after the read is taken plus a random 0 to 15 cycles each, in random
  order, and at most one beat per cycle. A beat that finds its cycle
  taken goes in the next free one. The latencies come from a fixed seed.

``FIGURE core_cycles_per_line`` is the number of ``clk_core`` cycles from
the acceptance of the first measured request at the host port to the
acceptance of the last response beat, divided by the lines received
(1,536). The ``raw`` case (64 raw segments, 1,024 lines) runs with the
same traffic and prints ``FIGURE raw_cycles_per_line``, counted the same
way.

Rate estimate
~~~~~~~~~~~~~

The following is an estimate from the model, not a measurement. It
counts engine cycles by the rule of the specification (Engine) and
assumes perfect overlap: every engine always has its next segment's data
in time, and nothing else limits the rate.

.. list-table::
   :header-rows: 1

   * - run
     - engine cycles per segment
     - cycles per line, ``ENGINES`` = 2
     - cycles per line, ``ENGINES`` = 3
   * - workload
     - 106.7 (131.6 compressed, 32 raw)
     - 3.33
     - 2.22
   * - raw
     - 32
     - 1.00
     - 0.67

The raw row counts the engines alone. The memory port and the host port
each move one 32-byte beat per cycle, so no run can go below 2.0 cycles
per line, and the raw run's figure is set by the ports and the chunk
buffer (below).

Perfect overlap needs each engine to hold its next segment, with its
reads issued, while it runs the current one, because the memory latency
(64 to 79 cycles, more with reordering) is longer than a raw segment's 32
cycles. The fetch lanes keep two descriptors per engine and issue the
next segment's reads ahead of need (Fetch, Read issue). A queue model of
the workload with this latency gives 3.70 cycles per line with one
segment held per engine and 3.46 with two, against 5.69 with none. We
therefore expect the bench to land between 3.4 and 3.8.

A compressed segment of the workload loses 3.6 cycles to pieces cut
short. Most are two far matches in a row, which cannot share the macros.
With one token per piece, the rule that the engine had before, the same
segment took 152.6 cycles and a raw one 129, so two engines gave 4.58
cycles per line and three were needed.

The other limits of the same traffic are these. The memory port returns
at most one beat per cycle, which is 1.66 cycles per line on the workload
and 2.0 on the raw run. The chunk buffer gives 32 bytes per cycle to
return writes and engine reads together, which is 3.3 cycles per line on
the workload and 4.0 on the raw run when no beat goes straight from the
return register to its engine. On the raw run the chunk buffer, not the
engines, therefore sets the rate, and the straight path from the return
register keeps it below 4.0.

Bench runs
----------

All runs together must stay under 40 seconds of simulation.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``workload``
     - ``workload`` case, traffic above
     - data, order, ``FIGURE core_cycles_per_line`` of 4.0 or less
   * - ``raw``
     - ``raw`` case, traffic above
     - data, order, ``FIGURE raw_cycles_per_line`` of 4.0 or less
   * - ``sweep``
     - ``sweep`` case
     - data across every distance and alignment, short matches
   * - ``random``
     - ``random`` case, misses, random back-pressure on both ports
     - data, order, counters
   * - ``malformed``
     - ``malformed`` case
     - poisoned lines from ``P/64`` on, good lines before, ``CNT_ERR``
   * - ``inval``
     - page and full invalidations at each cycle around an outstanding fill
     - later requests see the new entry, ``STATUS.inval_busy``
   * - ``collide``
     - a fill whose beats arrive far apart, requests for its page at each cycle around it
     - no page in two ways, one fill read per page, data
   * - ``apb``
     - every register, bad addresses, byte strobes, counter snapshots
     - reset values, ``pslverr``, read-only behaviour
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic, with host back-pressure
     - whole lines only, tag sweep, an access in the first cycle after the reset
   * - ``reset_cxl``
     - ``rst_cxl_n`` alone in mid-traffic, two pulses in one segment's life, then tag reuse
     - discarded segments send nothing, slots and miss registers free
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic
     - ``enable`` falls, requests in flight finish
   * - ``reset_all``
     - all three resets together at minimum length from a random state
     - recovery and an access in the first cycle after the resets
