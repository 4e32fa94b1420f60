Throughput of the fetch unit
============================

The first integrated bench run gave 5.29 ``clk_core`` cycles per line on
the workload and 5.95 on all-raw traffic, against a bound of 4.0. The
bench was the top-level testbench at commit 41c1dc9, with the memory
returning each read's beats after 64 plus 0 to 15 cycles in random order.

Cause
-----

A probe that classified every engine cycle showed the engines waiting
for input in 41% (workload) and 51% (raw) of cycles. The response path
never refused a line, so the engines, the response mux, the response FIFO
and the host port were not the limit. Fetch paced each engine to one read
every 10 cycles, so the reads of an engine's next segment went out only
after the current segment's, and their data arrived a memory latency
late. Beats that came back out of order also went through the single-port
chunk banks, a write and a read each, and at the target rate the banks have
no spare cycle. Once these were fixed, a trace showed dispatch binding a
descriptor to an engine whose queue had just filled, while another engine
ran dry.

Fix
---

- Each lane issues while the engine time held in its outstanding chunks
  is under a target, which adapts to the latency it sees. The next
  segment's reads now go out across the segment boundary.
- Four beats per lane wait in flops, so beats slightly out of order reach
  the engine without a bank write and read.
- The engine room that dispatch sees counts the descriptor waiting in its
  own register.

.. list-table::
   :header-rows: 1

   * - run
     - before (41c1dc9)
     - after (6c2f8eb)
     - model, perfect overlap
   * - workload, cycles per line
     - 5.29
     - 3.31
     - 3.05
   * - all raw, cycles per line
     - 5.95
     - 3.06
     - 2.67
   * - fetch unit, synthesized cells
     - 5,118
     - 13,509
     -

The unit benches' latency sweep keeps the figure at 3.84 or below up to
150 cycles of memory latency. At 250 cycles it rises to 4.5 to 5.3,
because two descriptors per engine are not enough to cover such a
latency. That case is outside the stated workload, and is listed in the
specification's open points. Gate-level and layout timing of the new lanes
were judged in the later layout runs.
