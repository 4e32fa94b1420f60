Design review
=============

The plan was reviewed from the requirements and the plan alone, by
working concrete cases through it. Each finding below was shown with a
failing case. The plan was corrected for every one before design work,
and the table gives the test or run that covers each. A second reading of
the plan added the cases D1 to D3, and the lookup pipeline model found D4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A word written to the history at the same edge as the next read is read stale, because the bypass held only distances below 16. Distances 16 to 23 (plus the byte offset) return old bytes.
     - serious
     - Each byte's source is chosen by its position: the newest 16 bytes and any byte of a word written at this edge come from the bypass, and bytes of the piece being built from replication.
     - bench run ``sweep`` (every distance 1 to 32 at every alignment), engine unit bench
   * - R2
     - Two short matches in one output word need two reads of one single-port history macro, and a literal followed by a distance-1 match needs a byte of the word being built.
     - serious
     - A cycle's piece comes from one token, so it copies history bytes of one match only. Replication serves distances inside the piece. The engine's rate is stated from this rule.
     - bench run ``sweep`` (back-to-back short matches and literal then short match at every alignment)
   * - R3
     - A miss register freed after the first fill beat is reused under the same memory tag, and the late second beat lands in the new page's entry. Freed before the row write lands, a second miss fills the page into a second way.
     - serious
     - A miss register stays allocated and matchable until both beats are in, its writes have landed, every lookup that read the old row has passed E2 and its last parked request has left. Chunk slots also wait for both beats.
     - lookup pipeline model (a register freed before its second beat fails it; the second-way case did not fail the model with the write hold off, because the admission rules already imply it), bench run ``collide``
   * - R4
     - All-raw traffic needs every cycle of the two single-port chunk banks, and a cycle lost to a conflict is never recovered because returns have no back-pressure.
     - serious
     - Engines read whole 32-byte rows, every cycle without a return write goes to a reader, and an in-order beat goes straight from the return register to its engine. The rate is held on the workload and on an all-raw run.
     - bench runs ``workload`` and ``raw`` (FIGURE lines), held to 4.0 by two goals of the sign-off configuration
   * - R5
     - An epoch bit wraps after two ``rst_cxl_n`` pulses, so an old segment's beats go out under a reused host tag.
     - serious
     - Every segment in the core when the core sees a ``clk_cxl`` reset is marked discard, runs to the end and sends nothing.
     - bench run ``reset_cxl`` (two minimum-length pulses inside one segment's life, then tag reuse)
   * - R6
     - A new request for an invalidated page joins a miss register that still holds the old entry, and its fill reinstalls the old entry.
     - serious
     - An invalidation closes every miss register that holds the page (all of them for a full invalidation). A closed register takes no new request and installs nothing, and done waits for them to drain.
     - message model, bench run ``inval``
   * - R7
     - ``rst_core_n`` alone drops beat 1 of a line whose beat 0 is at the host port, so the host sees half a line.
     - moderate
     - The response FIFO holds whole lines, and the host port finishes a popped line once its beat 0 is taken, so a reset never splits a line. In a core reset the port withdraws a beat 0 not yet taken, since its request is lost and the host may reuse the tag. The response mux writes a line whole or not at all.
     - bench runs ``reset_core`` and ``reset_cxl`` with host back-pressure at the reset, infra unit run ``core_reset_line``
   * - R8
     - Two engines give exactly 16 bytes per cycle, so any token overhead misses the rate. Choosing the engine count by cell count alone could pick a configuration that misses it.
     - moderate
     - Each engine count must first meet the rate on the stated workload. The cell count chooses among those that do.
     - bench run ``workload``, the engine-count record in runs/
   * - R9
     - The floorplan did not close: macros, halo and south band needed 156 um of a 152 um core, and short channels had rows that get no taps.
     - moderate
     - Columns of 24 and 20 um, 20 um channels, a 22 um gap for the miss registers, a 66 um south band and 18 um history channels. The outline is recomputed from synthesis.
     - ``make check-floorplan`` in CI, tap rule of the early sign-off run
   * - R10
     - Port registers were held only to the 80 ps skew, but sign-off holds them within 50 ps of their clock's mean arrival.
     - moderate
     - The plan states the 50 ps bound and the tree hangs port registers on leaves near the mean.
     - sign-off clocks check and the project's skew script (first full pass, open)
   * - R11
     - Skew offsets built from buffers shrink to about 0.6 of their slow-corner value at the fast corner, so a single planned offset misses by 40 ps there.
     - minor
     - The clock file gives each group's offset at the slow and at the fast corner, and both are checked within 15 ps.
     - schedule script at both corners (first full pass, open)
   * - D1
     - Invalidation reported done while a hit's segment still had chunk reads to issue. Software then reused the old location and the host received another page's bytes without poison. A parked request released from a closed miss register had the same fault.
     - serious
     - From the command on, no new request enters the core, and done waits until every request already in the core has had both beats of all its chunk reads returned.
     - message model, bench run ``inval``
   * - D2
     - 17 misses to one set: the 17th lookup waits at E2 for a miss register, and the 16 registers wait for it to pass E2 as a reader of the old row. The lookup pipeline hangs.
     - serious
     - A lookup that finds no free miss register or parked place leaves E2 for a retry register, stops counting as a reader of the row, and is looked up again once a register is free.
     - lookup pipeline model, bench run ``collide``
   * - D3
     - Asynchronously asserted resets reached synchronous-reset flops of a running domain through their D logic, so some flops saw the reset one cycle later than others.
     - serious
     - Every reset is asserted and released through a two-flop synchronizer in each domain that uses it, and only that output drives synchronous-reset logic. The minimum reset lengths include the delay.
     - bench runs ``reset_core``, ``reset_cxl``, ``reset_all``, crossings check
   * - D4
     - A page is evicted while its miss register waits for a late beat. A lookup joins that register at E2 in the cycle in which it frees, and the parked request is lost.
     - serious
     - A miss register is not freed in a cycle in which the lookup at E2 joins it.
     - lookup pipeline model (run ``pipeline_join_free`` fails with the rule off), bench run ``collide``

Review of the two-token engine
------------------------------

The engine rule of the specification (Engine) was changed so that a piece
holds the tail of one token and the head of the next, raw segments move at
32 bytes per cycle, and segments follow each other with no idle cycle. The
changed specification was reviewed the same way, from the requirements and
the specification alone, by working token streams, positions and
distances through it with a small model. The findings and what covers each
are below. E3 and E8 stay partly open, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The edge of a piece's history read was not stated. Read at the parse edge, three pieces (24 bytes) are missing from the macros, and a literal of 48 bytes followed by a match of 8 at distance 20 reads word 3 in the edge in which it is written.
     - serious
     - The read is taken one edge after the parse, so at most the two pieces before it (16 bytes) are missing, which the bypass covers at every alignment. The copy stage asserts that no macro reads a word at its write edge.
     - engine unit bench groups R1 and distance sweep, with the assertions armed
   * - E2
     - Reading one word from each macro for every match part reads the even word 4 in the edge in which it is written, though its bytes come from the bypass.
     - minor
     - A macro is read only for a word that a byte is taken from.
     - assertions in the copy stage, engine unit bench
   * - E3
     - The rate of 3.33 cycles per line assumes perfect overlap. With the memory latency and no segment held ahead, a queue model gives 5.69.
     - serious
     - The fetch lanes hold the next segment with its reads issued while the engine runs the current one, and the expected figure is given as 3.4 to 3.8.
     - bench run ``workload`` (3.95 on the first two-engine RTL, inside the bound of 4.0 but above the expected range; see the run table)
   * - E4
     - The raw row of the rate estimate gave 1.00 cycles per line, below the 2.0 that the memory and host ports allow.
     - minor
     - The estimate names the port floor and the chunk buffer as the raw run's limits.
     - bench run ``raw``
   * - E5
     - "One more cycle for each cut piece" overcounts: two cut pieces of 7 and 1 missing bytes cost one cycle, not two.
     - minor
     - The rule counts one cycle per piece, and the model's figure is a piece count.
     - reference model tests, engine unit bench rate check
   * - E6
     - A token that completes byte 1,024 with room left in its piece would take padding as a second part, and 0x80 0x00 of padding decodes as a match past byte 1,024, a false error.
     - minor
     - Bytes after byte 1,024 never form a part.
     - engine unit bench, streams whose last token ends inside a piece followed by padding
   * - E7
     - The next segment cannot start at once when padding beats of the one before are still to come, and a malformed segment still has beats to take.
     - minor
     - Those beats are taken and dropped first, and the rule allows the delay.
     - engine unit bench, which counts the misses after a padding beat apart (1 or 2 cycles at 95 of about 1,530 boundaries) and still fails on them
   * - E8
     - A raw segment right after a compressed one reaches the line stage while the compressed segment's last words are still in the copy pipeline.
     - minor
     - Raw halves wait until the compressed segment's last piece has reached the line stage, so lines never mix. At the ports this costs three cycles for each round trip from raw to compressed and back, against the rule's none. Holding raw halves through the pipeline would take 768 flops per engine for under 1% of the workload rate, and it was not done.
     - engine unit bench group "raw and compressed back to back", whose rate check fails on these pairs and stays in as a listed miss
   * - E9
     - "A distance below the byte's place in the piece" is ambiguous by one byte, and the 24-byte bypass claim had no derivation.
     - editorial
     - Replication is stated as a source at or after ``P``, and the bypass size is derived from the two pieces in flight.
     - specification text

Review of the clock gating
--------------------------

The Clock gating section of the specification was reviewed from the
requirements and the changed specification alone, before the layout was
built on it. Every case named below was worked through; nine faults were
shown. The cases that passed: a load in the first cycle after each reset
ends, enables from another domain's synchronizer with the resets released
in either order, a reset while a gate is closed (except G2), shift and
capture, port registers of ``clk_core`` and ``clk_cxl``, the macro-facing
banks and enable setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - "A gated register has no enable of its own" is false where one gate serves several entries: the parked requests' gate opens for every cycle of a link reset, and without its own select each occupied place would take the miss data and name the wrong miss register.
     - moderate
     - A gate's enable is the load condition of its flops or a superset of it, each flop keeps its own condition inside the gated clock, and the table marks the exact enables. The RTL already kept each place's select.
     - meta unit bench, bench runs ``reset_cxl`` and ``collide``; equivalence of the layout to the RTL
   * - G2
     - No rule covered discard marking by ``cxl_reset``. A discard bit behind a closed gate would miss a link reset and send 16 lines to a reused tag.
     - moderate
     - Every discard bit is on the free clock or behind a gate whose enable includes ``cxl_reset``, and the specification lists them. The RTL already had them so.
     - bench run ``reset_cxl`` (link reset in mid-traffic), fetch unit test ``discard``
   * - G3
     - The table's enables used RTL names that the specification does not define. Under one reading of ``second_beat``, the host high beat would load the next line's upper half before the first line's second beat left.
     - moderate
     - The high beat's enable is given in the specification's terms, and the section states that each flop keeps its own condition where the enable is a superset. The other enables keep their RTL names and refer to the unit notes.
     - infra unit bench ``core_reset_line``, bench runs ``workload`` and ``reset_core``
   * - G4
     - No rule covered a change between ``func`` and ``shift`` with clocks running. ``scan_en`` is a constant in ``func``, so its change is untimed and can glitch a gate's output to a whole bank.
     - moderate
     - ``scan_en`` and ``scan_mode`` change only with the clocks stopped or on the tester clock, and functional use after test begins with all three resets (Specification, Test; Integration notes, Scan).
     - specification and integration text; not simulated
   * - G5
     - The rules cite the skew schedule, which the specification does not define, and omit that the gated recent history words are the history macros' write data on the early write clock.
     - moderate
     - The rule points to the schedule in the integration notes, names the recent words as write data, and states that no flop belongs to a scheduled group.
     - ``make check-clocks`` (scheduled pins within 15 ps of plan at both corners), sign-off hold at FF
   * - G6
     - The Units section still said that no unit gates its clock, and its wrapper list lacked the gate wrapper.
     - minor
     - Both updated.
     - specification text
   * - G7
     - The ``pclk`` count read data is gated although it reaches ``apb_prdata`` through the register mux, and the invalidation page's enable decodes the APB inputs, against the section's own rules.
     - minor
     - ``pclk`` is exempted by name: its 10 ns period leaves about 5.8 ns beyond the port budget and the earlier edge, and the port-register arrival limit still holds.
     - ``make check-clocks`` (``pclk`` port registers), sign-off slack
   * - G8
     - "About 150 ps" had no corner and fits only the largest gates. For a small gate at FF, an enable launched by an early flop can fail hold at the gate.
     - minor
     - The figure names SS and the largest banks, and enable hold at the gate at FF is repaired and counted in the hold-buffer share.
     - sign-off slack (gating checks at both corners), ``make cell-shares``
   * - G9
     - Wording: the gate passes an edge after the enable's value at the end of the low phase, and an enable from another domain's synchronizer is unknown until that domain's reset has acted.
     - editorial
     - Both stated.
     - specification text

Review of the 1.2 GHz changes
-----------------------------

The changes for the 833 ps grade (the parser loop, the memory port's two
request entries and its reset synchronizer, Speed grade in the
specification) were reviewed from the requirements and the changed
specification alone, with the RTL at hand, by working these cases through
them: a hit in the first cycle after each reset ends, a hit behind a miss
to the same page, a match copy whose offset is under 8 bytes across a
piece boundary, back-to-back segments of each kind, a reset of one domain
in mid-traffic, and a change from ``func`` to ``shift``. The hit cases,
the short-offset copy and the back-to-back segments passed. Seven findings
follow; S5 to S7 needed no change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The specification has ``mem_req_ready`` reach the head select, ``request_valid`` and ``request_full`` only as the select of their last gate, but nothing kept it there: synthesis was free to merge the select into the next-state logic, and the netlist of the first build had it three gates deep, outside the 183 ps that the port leaves at 833 ps.
     - moderate
     - Each of the 16 last gates is a 2:1 select module of its own, kept as written by synthesis, and the specification says so (Memory port registers in the fetch unit's notes).
     - ``make fetch-cosim`` (port values equal release 1.1's in every cycle), fetch unit bench, sign-off timing of the memory port
   * - S2
     - The shift-mode constraints and the integration notes said that test mode bypasses every reset synchronizer. The memory port's new synchronizer of ``rst_core_n`` has no bypass, so a reader would expect ``mem_req_valid`` to follow the pin in test mode.
     - moderate
     - Both texts name the exception: in test mode ``mem_req_valid`` is gated by the synchronizer's two clocked flops.
     - constraints and integration text; sign-off crossings and shift-mode timing
   * - S3
     - With the two synchronizers of ``rst_core_n`` one edge apart after a metastable first stage, the port can close one edge before or after the fetch unit's reset, so one read can be taken by the memory that the fetch unit does not count, or the reverse.
     - minor
     - The fetch unit's notes state the case and why it is harmless: the read meets the gate only while ``rst_core_n`` is asserted, and the memory controller drops every read in flight on the same reset.
     - fetch unit test ``reset_skew`` (the unit's two reset inputs one edge apart in all four orders, with reads in flight); the two synchronizers in ``dru`` are still never simulated apart
   * - S4
     - The floorplan's port columns held the memory port's registers but not the new synchronizer's first stage, whose only load is the second stage beside the port, so the placer could pull it across the die and lengthen the synchronizer's settling path.
     - minor
     - A flop whose only load is a held port flop is held in the column too.
     - placement log and the layout picture; sign-off crossings
   * - S5
     - The request sequence at the port was checked against release 1.1 for equal values in every cycle, including the cycles where both entries are full.
     - note
     - None needed. The review's own check was an induction miter outside the project; the project's check is ``make fetch-cosim``, a random simulation, not a proof.
     - ``make fetch-cosim``, ``make fetch-cosim-negative``
   * - S6
     - The restructured parser's cases (second token picked late by the first token's kind, each with its own next read pointer) agree with the specification. The engine notes compare a remaining length with ``>=`` in one sentence where the RTL of both releases uses ``>``; the text predates this release.
     - note
     - The parser needs no change; the sentence in the engine notes is left as it is and listed here as an editorial fault.
     - ``make rtl-equiv`` (proof of the parser against release 1.1), engine unit bench
   * - S7
     - No multicycle or false path was added inside ``clk_core`` for the new grade; the crossing and reset bounds are derived from the period.
     - note
     - None needed.
     - constraints (``grade.sdc``, ``func.sdc``), sign-off exceptions check
