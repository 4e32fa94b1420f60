Releases
========

Release 1.1
-----------

Release 1.1 of ``dru`` is commit 1773c75. It adds one change to release
1.0: clock gating of the register banks, for power (Specification, Clock
gating). 109 integrated clock gates hold 11,922 of the 14,796 flops, and
the RTL is frozen again at commit a7ee6e8. On a clean checkout of that commit, with
an empty build folder, one ``make signoff`` rebuilt the block from RTL to
GDS, wrote the hand-off views, ran the sign-off command with the release
bars (``signoff run signoff/dru.toml --release``, output in
``build/signoff/dru``) and then the project's own checks. The command's
verdict was ``SIGNOFF PASS dru: 30 passed; not applicable: frozen,
antenna, levels, faults``, with the lock, the rebuilt views and the
record compared, and its figures equal those of the recording run of
commit 921d65d. Every own check passed (``CLOCKS PASS``, ``CLOCKS
NEGATIVE PASS``, ``CELLS PASS``, ``XCHECK PASS``, ``SCAN PASS 32
chains``). The two skew FAIL lines in that log belong to the negative
check, which delays one gated branch on purpose and must see them. The
make target exited 0, so the block is signed off. The landing check
(``make ci`` through ``.ci/run``, with an empty ``HOME``) passed 8 of 8
on a clean clone of the same commit.

Release 1.0 stays the reference and builds from its own commit a3ebdbf.
Its sign-off there compares with the limits of its day: the limits now
also hold the die-area goal, and the testbench is locked.

What changed
~~~~~~~~~~~~

- The RTL: the gate wrapper ``dru_clock_gate`` and the gated banks in
  every unit, with ``scan_en`` as the gates' test enable. The design
  review of the change (G1 to G9) is in the design review note.
- The flow: scan chains stitch each clock branch as one run, the scan
  and floorplan checks trace through the gates, and the outline is sized
  for the new growth (1.262 with the taps) and an aspect within 0.01 of
  1.3.
- The own checks: ``make check-clocks`` traces every flop through the
  gates to its clock port and compares the count with the timer's, and
  ``make check-clocks-negative`` sees it fail on a gated branch delayed
  by 12 buffers. ``make gate-duty`` and ``make gating-table`` measure the
  gates' open cycles and write the specification's table.
- The views in ``views/``, the integration notes, and the floorplan
  picture.

Figures
~~~~~~~

Both columns come from the recording runs of the sign-off command on the
release layouts (release 1.0: flow of 3c5d298; release 1.1: flow of
76c1f33) and the own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, SS / TT / FF
     - +50.4 / +135.3 / +170.0 ps
     - +41.8 / +120.9 / +157.6 ps
   * - hold slack, func and shift, SS / FF
     - +24.1 / +9.1 ps
     - +27.0 / +9.5 ps
   * - setup slack, shift, SS
     - +664.1 ps
     - +723.8 ps
   * - clk_core insertion, skew (SS / FF)
     - 277.2 ps; 18.0 / 10.6 ps
     - 289.9 ps; 28.7 / 19.1 ps
   * - scheduled macro clock pins
     - all 12 within 4.8 ps of plan at both corners
     - all 12 within plan (15 ps) at both corners, the farthest 14.2 ps
   * - port registers from their clock's mean
     - 4.8 ps
     - 10.3 ps
   * - IR drop, VDD / VSS
     - 2.29% / 2.32% (estimate)
     - 2.33% / 2.36% (estimate)
   * - power on the workload at TT, total / logic
     - 95.8 / 35.2 mW (estimate)
     - 78.5 / 18.0 mW (estimate)
   * - clock gates, flops behind them
     - none
     - 109, 11,922 of 14,796
   * - throughput, workload / all raw
     - 3.89 / 3.07 clk_core cycles per line
     - 3.89 / 3.07
   * - coverage, lines / branches
     - 100% / 99.83%
     - 100% / 99.83%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
   * - cells
     - 75,592 placed (11,627.9 um2), 67,356 synthesized
     - 64,072 placed (10,604.3 um2), 54,488 synthesized
   * - hold buffers, SLVT
     - 1.72% of cell area, 2.42% of cells
     - 2.58%, 5.56%
   * - outline
     - core 219.888 x 168.480 um (1.305:1, 53.29%), die 224.208 x 172.800 um
     - core 215.028 x 164.160 um (1.310:1, 53.02%), die 219.348 x 168.480 um

Listed misses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open in ``signoff/pending``, whose one locked row ``*`` lets
any item be listed. Release 1.0's misses stand as listed below, with
these changes and additions:

- 64,072 placed cells, against the 72,350 planned after trial synthesis
  (Engine count) and the first estimate of 50,000.
- Seven mutants of the default draw survive (2 of 30 and 5 of 20). Five
  are release 1.0's under new numbers. The two new ones, 108 and 109,
  are caught by new unit runs (``core_held``, ``close``), which the
  sign-off check does not count, because the locked top-level bench does
  not reach them (testbench note, Mutants).
- A change of ``scan_en`` or ``scan_mode`` with the clocks running at
  speed is not timed against the gates' latches. The integration notes
  require the clocks stopped or on the tester clock (design review G4);
  this was not simulated.
- The gate enables were reviewed against the specification and held by
  the benches, the unit runs and the equivalence of the layout to the
  RTL. The gated RTL was not proved equal to release 1.0's RTL; the
  unit benches and the top-level bench gave the same figures before and
  after.
- One scheduled pin (engine 1's odd history write clock, slow corner)
  lands 14.2 ps from its plan, inside the 15 ps tolerance but with less
  room than release 1.0's 4.8 ps.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~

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
