Decompression engine
====================

An engine (``dru_engine``) expands one segment at a time into its 16 lines.
It is built from three units: the parser (``dru_engine_parser``) holds the
input buffer and cuts the token stream into pieces, the copy stage
(``dru_engine_copy``) checks each piece and assembles its bytes through the
history window, and the line stage (``dru_engine_lines``) collects words and
raw halves into lines. The history is the two 64x64 macros ``u_hist_even``
and ``u_hist_odd`` in ``dru_engine``.

A piece is what a compressed segment produces in one cycle: up to 8 bytes
from output position ``P`` at any byte alignment. It holds the tail of the
current token (part A) and, when A ends inside the piece, the head of the
next token (part B). A piece never holds a third token, so the parser
decodes at most two headers per cycle. A raw segment moves in halves of
32 bytes that go from the input buffer straight to the line stage.

Only the parser can stall. Once a compressed piece has left the parser it
goes through the copy and line stages at one stage per cycle, so every
hazard below is a fixed distance in pieces.

Pipeline
--------

A compressed piece issued by the parser at edge ``n`` passes these edges.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - ``n``
     - parse
     - window of 10 bytes at the read pointer, both headers decoded, part
       lengths, pointer, position and token state updated, window and
       part fields registered
   * - ``n+1``
     - check and read
     - errors checked, source code of every lane registered, history read
       address taken by ``rclk``, byte masks and write addresses registered
   * - ``n+2``
     - merge
     - one select per lane among window, recent and macro bytes, the lanes
       written into the recent words, history write and finished word
       registered
   * - ``n+3``
     - write
     - ``wclk`` writes the one or two words that the piece touches, with
       byte masks, and the finished word goes into the fill buffer or, as
       word 7, completes a line

A raw half taken by the parser at edge ``n`` is written into the line stage
at the same edge, so raw data has no pipeline latency.

Parser
------

The parser issues a compressed piece when 10 bytes of the segment are held
or every beat of it is in, and the line credit allows. The window is the
10 bytes from the read pointer, which is the most a piece can consume (a
literal header with 7 bytes, then a literal header with 1 byte).

Part A is decoded from ``window[0..1]`` when the current token is at its
header (a header of ``hA`` = 1 or 2 bytes), and otherwise continues the
token from the registered bytes left, type and distance (``hA`` = 0). A
takes ``kA = min(8, bytes left)``. The header of B lies at offset
``hA + kA`` after a literal and at ``hA`` after a match, so at window
byte 0 to 9. B is decoded from that byte and the one after it, and takes
``kB = min(length of B, 8 - kA)``. B joins the piece when all of the
following hold:

- A ends inside the piece with room to spare (``kA < 8``),
- A does not complete byte 1,024 (bytes after the token that completes it
  are padding),
- A and B are not both matches that need the history macros.

A match part needs the macros when any of its source bytes lies before the
recent range (below). That is ``dA > 16 + P[2:0]`` for A, and
``dB > kA + 16 + P[2:0]`` for B. The macros give one 8-byte read per cycle,
so a piece holds macro bytes of one token at most. When B waits, the piece
ends after A and B is part A of the next piece.

The parser tracks ``P`` itself, both for the macro rule and for the switch
to the next segment. It registers the window, ``P``, ``kA``, the join, ``kB``,
B's header offset and B's decoded fields (type, distance, length and
``P + kA``), and the number of window bytes that belong to the stream (10,
or fewer in the last beat of the stream). B's fields are registered here so
that the check stage's read address does not pass the header select.

Parser loop
~~~~~~~~~~~

The parser's loop runs from the read pointer through the window, both
decodes and the consumption back to the pointer. Its levels at the slow
corner are:

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - delay (ps)
   * - pointer clock to output and fan-out to 410 mux selects
     - 3
     - 150
   * - window rotate by 32, 16, 8, 4, 2, 1 bytes
     - 6
     - 200 to 290
   * - A's decode from ``window[0]`` (type, ``kA``, end of token)
     - 3
     - 80
   * - B's header select by offset, B's decode, macro rule and join
     - 6 to 7
     - 200
   * - consumption (0 to 10) and new pointer and fill level
     - 4
     - 130
   * - setup with 3% uncertainty and 5% derate
     -
     - 80

That sums to 840 to 930 ps, so the loop closes at 1.0 GHz with little to
spare. The build for speed meets it with 13 ps (see Synthesis). The next
step, if the loop has to be shortened, is a registered look-ahead of the
window, which takes the rotate out of the loop.

For the 1.2 GHz grade the loop is restructured without changing any
value at the parser's ports in any cycle. B's header is decoded at every
byte where B can start, in parallel with A: the byte that the registers
give when a token goes on from the last piece, byte 2 after a match
header, and bytes 2 to 9 after a literal header. Each candidate also
forms its own next read pointer, fill level and position, so the adders
run before A's kind picks one outcome, and the late part of the loop is
a select instead of a byte select followed by decode and arithmetic. The
lower bank and the window rotate take their selects from register
copies of ``lower_select`` (one for each four bytes) and ``read_pointer``
(one for each group of output bytes), all loaded from the same next
state. The proof against the release 1.1 parser is ``make rtl-equiv``.

Input buffer
------------

The buffer holds 64 bytes as two halves of 32. A beat is written into the
free half, and ``beat_ready`` is high while the beat has a place. It never
falls in a cycle in which no beat is taken, which the fetch lane relies on.

The next segment is taken once at most one beat of the running segment is
still to come, and its beats follow in the free half. A segment has an even
number of beats, so every segment starts in the lower half. When the
running segment's last beats (often padding) still fill both halves, the
next segment's first beat goes into a spare lower bank. At the switch the
spare bank becomes the lower half by a flop, with no copy, because the
switch is known only at the end of the parser loop. A beat that a segment
still owes when it ends is taken and dropped.

Segment switch
--------------

When the parser issues the piece that completes byte 1,024 (or, for a raw
segment, the last half), it switches to the next segment at that same edge,
and the next segment's first piece is issued in the following cycle if its
first beat is in. The first piece of a segment carries a start flag.

The check stage remains the judge of errors. When it finds one, it ends the
segment (``finish``), and it drops every later piece of that segment. The
parser stops the segment on the registered error, unless the parser started
a segment at either of the two edges before, in which case the error belongs
to the segment before. A piece with the start flag is never dropped, and it
clears ``finish``, so a next segment's first piece issued right after the
failing piece goes through, and a stale ``finish`` does not end the new
segment.

Source selection
----------------

Byte ``b`` of the window lives in word ``b[9:3]``, the even words in
``u_hist_even`` and the odd words in ``u_hist_odd``, each at ``b[9:4]``. For
every output lane ``i`` (byte ``P + i``) the check stage forms a source code:

- ``LIT(j)``, window byte ``j``,
- ``RECENT(q)``, byte ``q[4:0]`` of the recent register,
- ``MACRO(q)``, byte ``q[2:0]`` of the macro of parity ``q[3]``.

A literal lane of A takes ``LIT(hA + i)``, and a literal lane of B takes
``LIT(offset of B + 1 + i - kA)``. A match lane of A copies byte
``q = P - dA + r``, with ``r = i mod dA`` when ``dA < 8`` and ``r = i``
otherwise, which always lies before ``P``. For a match lane of B, with
``t = i - kA``, the offset ``m = kA - dB + (t mod dB or t)`` is formed. When
``m >= 0`` the lane copies byte ``m`` of the piece, which lies in A, and it
takes A's code for lane ``m`` (code composition), so the merge stage needs no
second select level. Otherwise the lane copies ``q = P + m``.

A byte ``q < P`` comes from the recent register when its word is at least
``P[9:3] - 2``, and from the macros otherwise. With ``reach = d - 16 - P[2:0]``
this is a compare per lane (``reach <= i``), and a token needs the macros
when its reach is above its first lane (0 for A, ``kA`` for B). The reading
token's words ``S[9:3]`` and ``S[9:3] + 1`` (``S`` its first source byte) are one
even and one odd, so the even macro is read at ``(S + 8) >> 4`` and the odd
macro at ``S >> 4``. A macro is read only for a word below the recent range:
the lower word when ``reach`` is above the first lane, the upper word when it
is more than 8 above.

Codes are rotated into target byte order (``P[2:0]``) and registered as a
class and a 5-bit index per byte. The merge stage selects per byte among the
10 window bytes, the 32 recent bytes and the 16 macro bytes, and writes the
byte into the recent register.

Recent range
~~~~~~~~~~~~

A piece issued at ``n`` is read-addressed at ``n+1``. Pieces hold at most
8 bytes, so the two pieces before it (one being merged at ``n+1``, one
written at ``n+2``) touch only words ``P[9:3] - 2`` and above. Every word
below that belongs to a piece issued at ``n-3`` or earlier, which was written
to the macros by edge ``n``. The recent register keeps the four newest words
(word ``w`` in slot ``w mod 4``), which are words ``P[9:3] - 2`` to
``P[9:3] + 1``, the last being the upper word of the piece in assembly.
Assertions in the copy stage check that no macro word is read at the edge
it is written, and that a piece never has two tokens that read the macros.

The recent register is also the write data: a piece merged at ``n+2`` is
written at ``n+3`` from the slots of its two words, with the masks of its
bytes.

Raw segments
------------

A raw segment is 1,024 bytes with no header. The parser takes one aligned
32-byte half of the buffer per cycle and writes it straight into the line
stage: the lower half of a line into fill words 0 to 3, the upper half
together with those words into the output line. Raw data is not written
into the history, because every segment is compressed on its own and no
later token reads it. A raw segment that runs out of beats ends at the
first missing half, whose position is a line boundary.

Because raw halves skip the three pipeline stages, a raw half may only be
issued when the line stage is at the half's own line. After a compressed
segment, a raw segment therefore waits until the compressed segment's last
piece has reached the line stage, three cycles after the switch.

Line assembly and credit
------------------------

A compressed piece finishes at most one word, the one that holds ``P``. The
finished word goes into a fill buffer of 7 words, and word 7 loads the
output line together with the other seven. The output line is held until
``line_ready``, while the next line fills.

The copy stage cannot stall, so the parser is throttled instead. With
``ahead`` the parser's position minus the first byte of the line being
filled (counted over two segments), the issued bytes must stay within 63 of
that line start while the output line is full, and within 127 while it is
empty. Then a piece can complete the line being filled only when the output
line is free, and never the line after it. The parser issues:

- a compressed piece (up to 8 bytes) while ``ahead < 56`` with the output
  line full, and ``ahead < 120`` with it empty,
- a raw half while ``ahead < 64`` (the line stage is at the half's line),
  and for the upper half only while the output line is empty or taken at
  this edge.

The rule also keeps a new segment out of the line stage until the poisoned
lines of a malformed one have gone.

Segments
--------

Segments alternate between two slots by parity. A slot keeps the segment's
tag and discard bit, and it is taken again only after line 15 of its
segment has gone. While ``cxl_reset`` is high, the discard bit of both slots
is set, and ``line_discard`` is also high directly, so that no line leaves
without discard while it is applied.

Malformed segments
------------------

The check stage checks A first and then B, each in the order of the
interface note (header cut, distance, length), and writes the good bytes
before the error.

.. list-table::
   :header-rows: 1

   * - error
     - error position
     - bytes written
   * - A's header cut, ``dA > P``, A past byte 1,024
     - ``P``
     - none
   * - stream ends inside A's literal bytes
     - ``P`` plus A's bytes left in the stream
     - those bytes
   * - B's header cut, ``dB > P + kA``, B past byte 1,024
     - ``P + kA``
     - A
   * - stream ends inside B's literal bytes
     - ``P + kA`` plus B's bytes left in the stream
     - A and those bytes
   * - raw segment short of beats
     - first missing half
     - none

The first error ends the segment and raises ``count_err`` for one cycle.
An error mark follows the last good word to the line stage, which sends the
line that holds the error position and every later line with
``line_poison`` set and zero data. The lines before it are sent normally.
A stream that ends exactly at byte 1,024 is not malformed.

Rate
----

A raw segment takes 32 cycles. A compressed segment takes one cycle per
piece by the rule of the specification (Engine), 128 when every piece is
full. The next segment starts in the cycle after the last piece of the one
before, with these exceptions:

- a raw segment after a compressed one starts three cycles late, while the
  compressed segment's last pieces reach the line stage,
- when a segment ends while its last beat, 32 bytes or more of padding, is
  still to come, that beat is taken and dropped first, and the next segment
  starts one or two cycles late.

Synthesis
---------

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
     - parser loop
     - merge loop
     - read address
   * - for area
     - 14,020
     - 2,480
     - -35 ps, source codes of B lanes
     - above -27 ps
     - 527 ps
     - -15 ps
   * - for speed
     - 14,186
     - 2,480
     - 7.6 ps, read address
     - 13 ps
     - 509 ps
     - 7.6 ps

The area build trades slack for area, so its worst slack sits near zero by
construction. The registers grow from 2,136 for the one-token engine, mostly for the
spare lower bank (256) and the wider piece register. The figures rest on the
typical-only macro model and are estimates.

Unit testbench
--------------

``make -f tests/unit/engine/engine.mk unit-engine`` builds and runs
``tb_engine`` once for each seed in ``ENGINE_SEEDS`` (``ENGINE_SEED`` when
it is not given). ``ENGINE_BUILD`` sets the build folder. Every
``rtl/dru_engine*.sv`` file is compiled, so a unit split off the engine
needs no change to the makefile. The bench carries its own encoder and
reference decoder. It checks every line (tag, index, poison, discard and
data) against them, that a waiting line holds still, that ``beat_ready``
never falls without a taken beat, and that ``count_err`` pulses once per
malformed segment. About 1,940 segments run in about a second per seed,
after a build of about 12 seconds.

The rate is checked on every good segment that runs at full rate, with a
beat offered in every cycle and every line taken at once. The bench has its
own implementation of the rule of the specification (Engine). It gives each
compressed segment the cycles that the rule makes of its tokens, and each
raw segment 32. It then takes pairs of segments of the same kind with only
such segments between them. The last lines of the two may lie no more
cycles apart than the rule's cycles for the segments after the first.
Pairing by kind keeps a difference in latency between the raw and the
compressed path out of the sum, and an idle cycle between two segments
shows as one cycle over. Each group prints a ``RATE`` line with its pairs,
the measured cycles against the rule's, and its misses. A miss is also
counted as following a padding beat when one of the segments in the pair
but the last ends its chunks with 32 bytes of padding or more. With an
input buffer of two beats, that beat may only be taken after the segment's
last piece, which delays the next segment's first beat. A ``PIECES`` line
gives, for each group, the pieces that the rule makes of two tokens and
those that it cuts short because both parts need the macros.

.. list-table::
   :header-rows: 1

   * - group
     - contents
   * - full rate
     - raw segments, long literals and long matches with no gaps. Raw
       segments take 32 cycles each, back to back
   * - raw and compressed back to back
     - 16 segments at full rate with raw followed by compressed, compressed
       followed by raw, and runs of each
   * - distance sweep
     - every distance from 1 to 40, each at every alignment of the match,
       after a literal of every length from 1 to 8, for 12 match lengths
       from 3 to 34
   * - literal then match, match then literal, match then match
     - a piece starting at every byte of a word, and the first token ending
       0 to 7 bytes into it, so that the token boundary falls on every byte
       of a word at every piece alignment. The match (the second one after
       a match) has every distance from 1 to 32, which includes sources in
       the same word. The first of two matches is near in one half and
       needs the history macros in the other. All at full rate
   * - R1, words written at the read edge
     - a match on a piece start at every distance from 8 to 40 and every
       alignment, after full pieces of a literal, after two-byte pieces of
       literal pairs, and after full pieces of a far match
   * - R2, short matches in one word
     - a literal of 1 to 8 bytes followed by a distance-1 match, and two
       short matches in one word with each of them near or far, at every
       alignment
   * - short matches
     - back-to-back matches of 3 to 5 bytes at distances up to 48
   * - random streams
     - random literals and matches, half of them biased to short matches.
       40 of them at full rate
   * - malformed
     - distance past the output at lines 0 to 7 and at random, tokens past
       byte 1,024, streams cut at a chunk boundary, stream ends on a
       literal header, on the first byte of a match, and inside literal
       data with 1 to 30 bytes left where the error position falls on a
       line boundary or one byte before it, raw segments short of chunks
   * - malformed in a shared piece
     - the bad token is the second of a piece, after the tail of a
       literal or of a near or far match, at every alignment and with 1 to
       7 bytes of the first token in the piece: a distance past the output,
       a token past byte 1,024, and chunks that end on the first byte of a
       match header, just before a literal header, or after a literal
       header and 0 to 10 of its bytes. The reference decoder's error
       position must be the one that the case was built for
   * - discard
     - ``seg_discard`` and ``cxl_reset`` pulses of 1 to 4 cycles, some of
       them ending in the cycle in which a segment is taken
   * - one-chunk segments
     - the next segment taken while the last line of the one before waits
   * - starved input and back-pressure
     - beats at one in eight cycles, random gaps, long ``line_ready``
       stalls

Results on the RTL of commit 65dde49, seeds 1 to 8: every line matches in
every group, malformed and shared-piece groups included, so the data,
poison and error checks pass. The run still ends on ``BENCH FAIL``,
because the rate check counts 18 to 26 pairs of segments per seed over
the rule, by 1 to 5 cycles each. They fall in two classes, both listed in
the design review (E7, E8):

- A change between raw and compressed segments costs three cycles per
  round trip, because raw halves skip the copy pipeline. In ``raw and
  compressed back to back`` 77 of 128 pairs are over, by up to 5 cycles
  where a padding beat adds to it.
- A compressed segment whose last chunk ends with 32 bytes of padding or
  more loses 1 or 2 cycles before the next one, because its padding beat
  must be taken before the next segment's first beat. The specification
  allows this wait, and the bench counts these misses apart (95 of about
  1,530 boundaries).

The old one-token engine (commit 42fc4e0) passes every functional check
of this bench and misses the rate in all 13 rate-checked groups (raw
segments take 129 cycles against 32), which is how the rate check was
seen to fail.
