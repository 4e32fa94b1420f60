Decompression engine
====================

An engine (``dru_engine``) expands one segment at a time into its 16 lines.
It is built from three units in a fixed pipeline: the parser
(``dru_engine_parser``) holds the input buffer and cuts tokens into pieces,
the copy stage (``dru_engine_copy``) checks each piece and assembles its
bytes through the history window, and the line stage (``dru_engine_lines``)
collects finished words into lines. The history is the two 64x64 macros
``u_hist_even`` and ``u_hist_odd`` in ``dru_engine``.

A piece is the part of one token that is produced in one cycle: up to 8
bytes, starting at output position ``P`` at any byte alignment. A piece
never holds bytes of two tokens. Only the parser can stall. Once a piece has
left the parser it goes through the copy and line stages at one stage per
cycle, so every hazard below is a fixed distance in pieces.

Pipeline
--------

A piece issued by the parser at edge ``n`` passes these edges.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - ``n``
     - parse
     - header decoded from the input buffer, piece length, literal bytes
       and distance registered, read pointer advanced
   * - ``n+1``
     - check and read
     - distance and length checked against ``P``, history read address
       taken by ``rclk``, byte masks, byte indexes and source selects
       registered
   * - ``n+2``
     - merge
     - read data aligned and merged with literal and recent bytes, the
       piece written into the recent words, history write and finished
       word registered
   * - ``n+3``
     - write
     - ``wclk`` writes the one or two words that the piece touches, with
       byte masks. A finished word goes into the fill buffer or, as word 7,
       completes a line.

The history loop closes in the merge stage: macro clock to output, a
six-way word select, a 16-way byte select, the literal select and the
enable of the recent words. It holds no arithmetic, because every select is
decoded in the check stage. The other long path is the parser's own loop,
described below.

Input buffer
------------

The buffer holds 64 bytes as two halves of 32. A beat is written into the
free half, and ``beat_ready`` is high while at most 32 bytes are held and
beats of the segment are still to come. ``beat_ready`` therefore never falls
in a cycle in which no beat is taken. The fetch lane's staging buffer does
not depend on this.

The parser reads a window of 9 bytes from the read pointer through a
six-level rotate. A piece needs at most 9 bytes (a literal header and 8
bytes), so the parser issues whenever 9 bytes are held, or whenever every
beat of the segment is in. The read pointer and fill level after every
possible consumption are formed in parallel with the rotate, and the header
byte only selects among them. This keeps the parser's own loop (pointer,
rotate, decode, pointer) short.

A segment has an even number of beats. When every beat of the running
segment is in, the next segment is taken at once and its beats go into the
free half, starting with the lower one. The parser switches to it at the
edge where the check stage passes the piece that completes byte 1,024 of
the running segment, or in the cycle after an error ends it. A segment that
ends before its last beat has its remaining beats taken and dropped before
the next segment is taken.

Source bytes, bypass and replication
------------------------------------

Byte ``b`` of the window lives in word ``b[9:3]``, the even words in
``u_hist_even`` and the odd words in ``u_hist_odd``, each at ``b[9:4]``. A
match piece at ``P`` with distance ``d`` reads its bytes from ``S = P - d``
onward, which lie in word ``S[9:3]`` and the word after it, one even and one
odd. Byte ``j`` of the piece (0 to 7) is taken from ``S + (j mod d)`` when
``d < 8`` and from ``S + j`` otherwise, so every source byte lies before
``P`` and a short distance repeats within the piece.

At the edge that takes the read address of a piece, the piece before it is
still being merged and the one before that is being written. Their bytes lie
in words ``P[9:3] - 2`` to ``P[9:3]``, and so do the older bytes of any word
that is written at that edge. The copy stage therefore keeps the four newest
words in the recent register (word ``w`` in slot ``w mod 4``), and it chooses
the source of each of the two source words by position alone:

.. list-table::
   :header-rows: 1

   * - source word
     - taken from the recent words when
     - otherwise
   * - ``S[9:3]``
     - ``d <= 16 + P[2:0]``
     - macro of its parity
   * - ``S[9:3] + 1``
     - ``d <= 24 + P[2:0]``
     - macro of its parity

A macro is read only for a word that is taken from it. Every word written at
the read edge lies in the recent range, so no word is read in the cycle in
which it is written. Assertions in the copy stage check this for both
macros. The fourth slot of the recent register holds the upper word of the
piece being assembled, which is the slot of a word that is no longer read.

The recent register is also the write data: a piece merged at ``n+2`` is
written at ``n+3`` from the slots of its two words, with the masks of its
bytes.

Line assembly
-------------

A piece finishes at most one word, the one that holds ``P``. The finished
word goes into a fill buffer of 7 words, and word 7 loads the output line
together with the other seven. The output line is held until
``line_ready``, while the next line fills.

The copy stage cannot stall, so the parser is throttled instead. With
``ahead`` the distance from the first byte of the line being filled to the
piece in the check stage, counted over two segments, the parser issues only
while ``ahead < 48`` when the output line is full, and while ``ahead < 112``
when it is empty. A piece issued under this rule can finish the line being
filled only into an empty output line, and never the line after it.

Segments
--------

Segments alternate between two slots by parity. A slot keeps the segment's
tag and discard bit, and it is taken again only after line 15 of its
segment has gone. While ``cxl_reset`` is high, the discard bit of both slots
is set, and ``line_discard`` is also high directly, so that no line leaves
without discard while it is applied.

Malformed segments
------------------

The check stage detects each error at the piece where it occurs.

.. list-table::
   :header-rows: 1

   * - error
     - detected at
     - error position
   * - ``d > P``
     - first piece of a match
     - ``P``
   * - token past byte 1,024
     - first piece of the token
     - ``P``
   * - stream ends early
     - the piece that runs out of bytes, with the bytes that are left
     - ``P`` after those bytes

The first error ends the segment in the check stage and raises
``count_err`` for one cycle. Later pieces of the segment are dropped. An
error mark follows the last good piece to the line stage, which sends the
line that holds the error position and every later line with
``line_poison`` set and zero data. The lines before it are sent normally.
A stream that ends exactly at byte 1,024 is not malformed, and bytes after
the token that completes byte 1,024 are ignored.

Rate
----

The parser issues one piece per cycle. A token of ``L`` bytes takes
``ceil(L/8)`` cycles, and a raw segment takes 128. Between two segments the
check stage is idle for one cycle, when the next segment's first beats are
already in the buffer, so a raw segment takes 129 cycles in a stream of
segments. On the unit testbench, raw segments, long literals and long
matches at full rate take 8.07 cycles per line (7.93 bytes per cycle).

We synthesized the engine alone at 1.0 GHz with the slow LVT cells, the
history macros' typical Liberty view, 5% late derate, 3% uncertainty,
300 ps on the other units' side of every port, and both macro clocks
80 ps early. Flops are not yet scan flops.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - worst slack
     - merge loop
     - read address
   * - for area
     - 10,103
     - 2,136
     - -36 ps, parser pointer loop
     - 204 ps
     - 137 ps
   * - for speed
     - 10,920
     - 2,136
     - 244 ps, parser pointer loop
     - 414 ps
     - 345 ps

The area build trades all slack for area, so its worst slack sits near
zero by construction. The figures rest on the typical-only macro model and
are estimates.

Unit testbench
--------------

``make -f tests/unit/engine/engine.mk unit-engine`` builds and runs
``tb_engine`` (``ENGINE_SEED`` picks the random draw). It carries its own
encoder and reference decoder and checks every line (tag, index, poison,
discard and data) against them, that a waiting line holds still, that
``beat_ready`` never falls without a taken beat, and that ``count_err``
pulses once per malformed segment. About 1,170 segments run in under a
second.

.. list-table::
   :header-rows: 1

   * - group
     - contents
   * - full rate
     - raw segments, long literals and long matches with no gaps, which
       must take no more than 129 cycles per segment
   * - distance sweep
     - every distance from 1 to 40, each at every alignment of the match,
       after a literal of every length from 1 to 8, for 12 match lengths
       from 3 to 34
   * - short matches
     - back-to-back matches of 3 to 5 bytes at distances up to 48
   * - random streams
     - random literals and matches, half of them biased to short matches
   * - malformed
     - distance past the output at lines 0 to 7 and at random, tokens past
       byte 1,024, streams cut at a chunk boundary, stream ends on a
       literal header, on the first byte of a match, and inside literal
       data with 1 to 30 bytes left where the error position falls on a
       line boundary or one byte before it, raw segments short of chunks
   * - discard
     - ``seg_discard`` and ``cxl_reset`` pulses of 1 to 4 cycles, some of
       them ending in the cycle in which a segment is taken
   * - one-chunk segments
     - the next segment taken while the last line of the one before waits
   * - starved input and back-pressure
     - beats at one in eight cycles, random gaps, long ``line_ready``
       stalls
