Release 1.0
===========

Release 1.0 of ``dru`` is commit a3ebdbf. On a clean checkout of that
commit, with an empty build folder, one ``make signoff`` rebuilt the block
from RTL to GDS, wrote the hand-off views, ran the sign-off command with
the release bars (``signoff run signoff/dru.toml --release``, output in
``build/signoff/dru``) and then the project's own checks. The command's
verdict was ``SIGNOFF PASS dru: 30 passed; not applicable: frozen,
antenna, levels, faults``, with the lock, the rebuilt views and the record
compared, and every own check passed (``CLOCKS PASS``, ``CELLS PASS``,
``XCHECK PASS``, ``SCAN PASS 32 chains``). The make target exited 0. Its
figures equal those of the recording run on the same layout, which wrote
``runs/signoff.csv``, so the flow rebuilt that layout unchanged.

What the release holds
----------------------

- The RTL, frozen at commit 65dde49: two two-token engines and eight SRAM
  macros (specification, RTL freeze and outline).
- The flow that rebuilds the layout. Two clean builds gave the same final
  DEF and the same views byte for byte.
- The abstract LEF and the Liberty models at the slow, typical and fast
  corners in ``views/``. Sign-off rebuilds them and compares them with the
  committed copies (``[[rebuilt]]``).
- The integration notes (Integration notes), with the pins, clocks, skew
  schedule, resets, scan, power and port budgets of this layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +50.4 / +135.3 / +170.0 ps
   * - hold slack, func and shift, SS / FF
     - +24.1 / +9.1 ps
   * - setup slack, shift, SS
     - +664.1 ps
   * - clk_core insertion, skew (SS / FF)
     - 277.2 ps; 18.0 / 10.6 ps
   * - scheduled macro clock pins
     - all 12 within 4.8 ps of plan at both corners
   * - port registers from their clock's mean
     - 4.8 ps
   * - IR drop, VDD / VSS
     - 2.29% / 2.32% (estimate)
   * - power on the workload at TT
     - 95.8 mW (estimate)
   * - throughput, workload / all raw
     - 3.89 / 3.07 clk_core cycles per line
   * - coverage, lines / branches
     - 100% / 99.83%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
   * - cells
     - 75,592 placed (11,627.9 um2), 67,356 synthesized
   * - hold buffers, SLVT
     - 1.72% of cell area, 2.42% of cells
   * - outline
     - core 219.888 x 168.480 um (1.305:1, 53.29%), die 224.208 x 172.800 um

Figures that rest on the macros' typical-only Liberty (paths through the
macros, the skew schedule, power and IR drop) are estimates.

Listed misses
-------------

Nothing is open in ``signoff/pending`` or ``tb/pending``. These are the
misses and weaknesses that stay listed, each with its cause:

- The engine's unit bench ends on ``BENCH FAIL``. Every line it checks is
  right, but its rate check against the specification's rule fails on two
  classes of pairs. A round trip from raw to compressed segments and back
  costs three cycles, because raw halves skip the copy pipeline, and
  holding them through it would cost 768 flops per engine for under 1% of
  the workload rate (design review E8). A compressed segment whose last
  chunk ends in 32 bytes of padding or more loses one or two cycles before
  the next, because the padding beat must be taken first (E7).
- The workload runs at 3.89 cycles per line, within the bound of 4.0 but
  above the 3.4 to 3.8 that a queue model of the memory latency expected.
  The rest is lost to the single-port chunk buffer while raw segments
  stream (Fetch, open points).
- The block has 75,668 placed cells against the planned 50,000. Two
  engines are the fewest that meet the rate, the two-token engine takes
  13,900 cells, and the fetch staging that holds the rate takes about
  8,400 (``runs/engine_count.rst``).
- Six mutants of the default draw survive, three over all modules and
  three in control logic, each listed with its reason in the testbench
  note. Two of them (the reset value of the parser's ``piece_valid`` and
  the term of ``drained`` that a lookup at E1 decides) change nothing
  that the ports show, as probes in scratch copies of the RTL found.
- The SRAM macros have a typical-only Liberty view and no layout. The GDS
  holds them as empty cells, and the chip must merge the real memories.
- The skew schedule's offsets are derived from slacks with ideal clocks at
  placement, and both corners met them within 5 ps. The derivation takes
  the chains' delay ratio between the corners as 0.6.
