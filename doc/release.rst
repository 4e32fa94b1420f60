Releases
========

Release 1.4
-----------

Release 1.4 of ``dru`` is commit bee83e8. It mends two faults of release
1.3's RTL under resets and one of its hand-off flow, and lays the design
out again at 833 ps (the 1.2 GHz grade); the same layout meets the 1.0 GHz
grade in one timing run with ``clk_core`` at 1000 ps (``make
grade-1g0``). The area recovery that was to be release 1.4 is deferred;
its flow stays at commit 6fc5cbe (run record of the area recovery).

The recording run of the sign-off command on the release layout (flow of
cc9dd6a, views of 8289dd2) gave ``SIGNOFF PASS dru: 29 passed`` and wrote
the record (``runs/signoff.rst``). On a clean checkout of bee83e8, with
an empty build folder, one ``make signoff`` then rebuilt the block from RTL
to GDS, wrote the hand-off views, ran the sign-off command with the release
bars (``signoff run signoff/dru.toml --release``, output in
``build/signoff/dru``) and the project's own checks. The command's verdict
was ``SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels,
faults``, with the lock, the rebuilt views and the record compared
(``record 19 of 19 items passed``). The final DEF was equal byte for byte
to that of the recording run, and the rebuilt views to the committed ones.
Every own check passed (CLOCKS PASS, CLOCKS NEGATIVE PASS, CELLS PASS,
XCHECK PASS, SCAN PASS 32 chains, RTL EQUIV PASS and its negative run,
FETCH COSIM PASS and its negative run); the two skew FAIL lines in that
log belong to the negative clock check, which must see them. So release
1.4 is signed off at 833 ps. The landing check (``make ci`` through
``.ci/run``, with an empty ``HOME``) passed 8 of 8 on a clean clone of
602f42e, which adds documents only to bee83e8.

What changed
~~~~~~~~~~~~

- The RTL (commit 4c902c6). In a core reset the host port withdraws a
  beat 0 that the host has not taken and finishes only a line whose beat 0
  was taken, so a lost request's line never reaches the host under a tag
  that it may reuse. The core control keeps the counter snapshot and its
  acknowledge through a core reset, so a counter read returns the count
  captured before the reset or 0, never a mix. The APB side keeps the
  invalidation command's mode and page through ``presetn`` for the same
  cause (Interface, Resets and APB registers). Each has a unit run that
  fails on release 1.3's RTL (run record of release 1.4).
- The flow (commit cc9dd6a). Release 1.3's cells and outline rule; the
  memory port's request registers held in a band beside their pins; the
  window stage timed as sign-off times the layout, with at most one hold
  buffer taken out per endpoint and every swapped cell's nets routed
  again; a closure ECO of five named edits after the window stage
  (Specification, Speed grade).
- The hand-off parasitics are extracted by the open extractor with the
  kit's via resistances (``flow/layout_spef.tcl``), and the Liberty models
  are built on them. The slow SPEF equals sign-off's SS extraction of the
  same layout byte for byte but for its date line (153,666,909 bytes).
- The views in ``views/`` (LEF and Liberty at three corners; the SDC of
  both modes is unchanged), the interface note, the integration notes and
  the pictures.

Listed misses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open in ``signoff/pending``. Release 1.3's misses stand, with
these changes:

- The margins at 833 ps are thinner than release 1.3's: setup +0.24 ps at
  SS on ``mem_rsp_data[248]``, hold +1.25 ps at FF on ``mem_req_ready``;
  9 endpoints keep under 2 ps of setup at SS and 8 under 2 ps of hold at
  FF, all on the memory port's inputs. The closure ECO's edits, timed on
  sign-off's parasitics before they were made, came out up to 3 ps away
  once their nets were routed again.
- The closure ECO names cells of this layout and stops when a named cell
  is missing or no longer reaches its endpoint; a change upstream means
  redoing it from sign-off's timing of the new layout.
- The host port's unit bench never models a metastable synchronizer stage
  (the third ``clk_cxl`` edge after ``rst_core_n`` falls that the
  interface allows), and does not run the withdrawal in ``scan_mode``. The
  APB sweeps do not apply ``presetn`` and ``rst_core_n`` together.
- The rate holds at or below 4.0 cycles per line for memory latencies of
  40 to 80 ``clk_core`` cycles; at 30 or less all raw settles at 4.0 (up
  to 4.02), and from 100 the workload exceeds 4.0 on some seeds
  (``runs/rate_latency.rst``).
- Six mutants survive the locked testbench's default draw (28 of 30, 16 of
  20), two of them new in the host port: 104, which a unit run catches,
  and 17, which no port shows (Testbench, Mutants).

Release 1.3
-----------

Release 1.3 of ``dru`` is commit 4491db8. It is the 1.2 GHz grade
of ``clk_core`` (833 ps), the speed grade's target that release 1.2 had
missed, with release 1.2's RTL (frozen at commit ce6ec9b) and a changed
flow (Specification, Speed grade, and the speed grade's run record,
Attempts 5 and 6). The same layout meets the 1.0 GHz grade in one timing
run with ``clk_core`` at 1000 ps (``make grade-1g0``).

On a clean checkout of that commit, with an empty build folder, one
``make signoff`` rebuilt the block from RTL to GDS, wrote the hand-off
views, ran the sign-off command with the release bars (``signoff run
signoff/dru.toml --release``, output in ``build/signoff/dru``) and then
the project's own checks. The command's verdict was ``SIGNOFF PASS dru: 30
passed; not applicable: frozen, antenna, levels, faults``, with the lock,
the rebuilt views and the record compared (``record 19 of 19 items
passed``). The final DEF was equal byte for byte to that of the recording
run. Every own check passed (CLOCKS PASS, CLOCKS NEGATIVE PASS, CELLS
PASS, XCHECK PASS, SCAN PASS 32 chains, RTL EQUIV PASS and its negative
run, FETCH COSIM PASS and its negative run); the two skew FAIL lines in
that log belong to the negative clock check, which must see them. The
make target exited 0, so the block is signed off at 833 ps. The landing
check (``make ci`` through ``.ci/run``, with an empty ``HOME``) passed 8
of 8 on a clean clone of commit a2c52f8, which has the release's flow,
constraints and views; commit 4491db8 adds the record only.

After the release, the window stage's one-corner timing session moved
into a file of its own that ``make port-reference`` shares (commit
bb5fade). ``make signoff`` on a clean checkout of bb5fade with an empty
build gave ``SIGNOFF PASS dru: 30 passed`` with ``record 19 of 19 items
passed`` and every own check passing, and its final DEF was equal byte
for byte to the recording run's, so that commit still builds release
1.3.

What changed
~~~~~~~~~~~~

- The flow. The clock tree is built of SLVT buffers (mean flop arrival at
  SS down from about 300 to 240 ps at the tree stage, which narrows the
  derates' loss on the memory port's window); the memory port's register
  column takes SLVT scan flops where the hold of the paths they launch
  allows; the ECO stage trims hold padding on paths that miss setup,
  gives SLVT twins to cells near failing and slower twins to cells on
  memory-port inputs short of hold, and reads the constraints again after
  extraction. A new window stage (``make window``) times the memory
  port's paths in OpenROAD one corner and one mode at a time, as sign-off
  does, and takes out the hold buffers on paths that miss setup at SS
  where all six corner and mode pairs keep 0.5 ps of hold; on this layout
  it took out six, on ``mem_req_ready``. The outline is derived from the
  growth of the 833 ps layout (1.230).
- The constraints. ``CORE_PERIOD`` is 833 by default. Sign-off times
  ``clk_cxl`` at 831 ps (``CXL_PERIOD``), 0.998 of the ``clk_core``
  period, for the power workload; the flow and the hand-off constraints
  keep the link's 1000 ps.
- The views in ``views/`` (LEF, Liberty at three corners, the chip-level
  SDC of both modes at 833 ps), the integration notes and the pictures.

Figures
~~~~~~~

Each column comes from the recording run of the sign-off command on that
release's layout (release 1.0: flow of 3c5d298; release 1.1: flow of
76c1f33; release 1.2: flow of a5bbbfb; release 1.3: flow of 9c8f360; release 1.4: flow of cc9dd6a) and
the own checks on the same layout. The 1.0 ns figures of releases 1.2 to 1.4
come from ``make grade-1g0`` on their layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - ``clk_core`` period
     - 1.0 ns
     - 1.0 ns
     - 870 ps; 1.0 ns also met
     - 833 ps (1.2 GHz); 1.0 ns also met
     - 833 ps (1.2 GHz); 1.0 ns also met
   * - setup slack, func, SS / TT / FF
     - +50.4 / +135.3 / +170.0 ps
     - +41.8 / +120.9 / +157.6 ps
     - +0.7 / +52.6 / +81.7 ps
     - +1.1 / +40.7 / +61.8 ps (the SS figure a ``clk_cxl`` path at 831 ps; at 1.0 ns the same path, +1.1 ps)
     - +0.24 / +42.1 / +62.4 ps (at 1.0 ns: +15.8 ps at SS, a ``clk_cxl`` path at 831 ps)
   * - hold slack, func and shift, SS / FF
     - +24.1 / +9.1 ps
     - +27.0 / +9.5 ps
     - +17.4 / +6.2 ps
     - +12.6 / +0.6 ps
     - +9.1 / +1.25 ps
   * - setup slack, shift, SS
     - +664.1 ps
     - +723.8 ps
     - +599.9 ps
     - +538.5 ps
     - +476.7 ps
   * - clk_core insertion, skew (SS / FF)
     - 277.2 ps; 18.0 / 10.6 ps
     - 289.9 ps; 28.7 / 19.1 ps
     - 295.3 ps; 39.7 / 19.2 ps
     - 234.2 ps; 26.0 / 16.5 ps
     - 251.9 ps; 33.8 / 18.0 ps
   * - skew schedule offsets, slow / fast (ps)
     - as planned, within 4.8 ps
     - 0/0, -35/-20, -15/-10, -60/-35, all within 15 ps (farthest 14.2)
     - same plan, all 12 pins within 4.4 ps
     - same plan, all 12 pins within 10.6 ps
     - same plan, all 12 pins within 4.2 ps
   * - port registers from their clock's mean
     - 4.8 ps
     - 10.3 ps
     - 25.2 ps
     - 12.6 ps
     - 16.2 ps
   * - IR drop, VDD / VSS
     - 2.29% / 2.32% (estimate)
     - 2.33% / 2.36% (estimate)
     - 2.56% / 2.41% (estimate)
     - 2.65% / 2.63% (estimate)
     - 2.65% / 2.67% (estimate)
   * - power on the workload at TT, total / logic
     - 95.8 / 35.2 mW (estimate)
     - 78.5 / 18.0 mW (estimate)
     - 86.9 / 21.5 mW, ``clk_cxl`` at 868 ps (estimate)
     - 89.0 / 22.0 mW, ``clk_cxl`` at 831 ps (estimate)
     - 89.5 / 22.5 mW, ``clk_cxl`` at 831 ps (estimate)
   * - power by component: sequential, clock network, combinational, leakage
     - 19.66, 7.23, 8.35, 1.14 mW
     - 6.86, 3.36, 7.77, 1.16 mW
     - 8.34, 3.87, 9.30, 1.23 mW
     - 8.79, 3.92, 9.33, 1.27 mW
     - 8.91, 4.10, 9.47, 1.32 mW
   * - throughput, workload / all raw
     - 3.89 / 3.07 clk_core cycles per line
     - 3.89 / 3.07
     - 3.89 / 3.07
     - 3.89 / 3.07
     - 3.89 / 3.07
   * - coverage, lines / branches
     - 100% / 99.83%
     - 100% / 99.83%
     - 100% / 99.83%
     - 100% / 99.83%
     - 100% / 99.83%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 16 of 20
   * - cells
     - 75,592 placed (11,627.9 um2), 67,356 synthesized
     - 64,072 placed (10,604.3 um2), 54,488 synthesized
     - 66,700 placed (10,933.7 um2), 57,711 synthesized
     - 66,483 placed (10,862.7 um2), 58,296 synthesized
     - 66,706 placed (10,928.1 um2), 57,755 synthesized
   * - clock-tree buffers (the tree builder's count), clock-tree and repair buffers
     - 380, not counted
     - 1,122; 10,337
     - 800; 9,867
     - 823; 8,486
     - not counted; 9,805
   * - LVT / SLVT share of cells
     - 97.58% / 2.42%
     - 94.44% / 5.56%
     - 84.59% / 15.41%
     - 82.00% / 17.92%
     - 80.01% / 19.99% (and one RVT cell, the closure ECO's)
   * - hold buffers
     - 1.72% of cell area
     - 2.58%
     - 2.18%
     - 1.30%
     - 1.34%
   * - outline
     - core 219.888 x 168.480 um (1.305:1, 53.29%), die 224.208 x 172.800 um
     - core 215.028 x 164.160 um (1.310:1, 53.02%), die 219.348 x 168.480 um
     - core 217.836 x 166.320 um (1.310:1, 52.57%), die 222.156 x 170.640 um
     - core 216.000 x 166.320 um (1.299:1, 52.82%), die 220.320 x 170.640 um
     - core 215.244 x 166.320 um (1.294:1, 53.19%), die 219.564 x 170.640 um

Listed misses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open in ``signoff/pending``. Release 1.2's misses stand, with
these changes:

- 1.2 GHz is met. The margins are thin: hold +0.6 ps at FF on
  ``mem_rsp_data``, setup +1.1 ps at SS on the ``clk_cxl`` input
  ``host_rsp_ready`` (timed at 831 ps), and hold +12.6 ps at SS on the
  ``mem_req_ready`` paths whose hold buffers the window stage took out.
  The window stage decides by an estimate (the hold slack through a
  buffer less its delay), which it does not check after the routing; the
  sign-off run is the check.
- ``make path-classes``, in the layout tool's timer, lists 4 memory-port
  outputs at -2.9 ps that sign-off passes at +21.8 ps. Traced after the
  release with ``make port-reference``: both timers give the registers
  the same clock arrivals, but sign-off counts an output's budget from
  the reference register's late arrival in a setup check, and the layout
  tool's timer from its early arrival less the reconvergence credit,
  24.7 ps stricter at SS. Read that way, the memory port's outputs meet
  an outside budget of 647.1 ps at 833 ps, not 650 ps (integration notes,
  Port budgets; speed grade run record, Port budgets in two timers). The
  layout was not changed for it.
- Sign-off times ``clk_cxl`` at 831 ps rather than the link's 1000 ps,
  and the power figure counts the host side at that clock.
- Release 1.2's S3 item: after the release, the fetch unit test
  ``reset_skew`` (commit b171479) puts the unit's two reset inputs one
  edge apart in all four orders with reads in flight, and passes. The two
  synchronizers in ``dru`` are still never simulated apart.
- After the release, unit runs were added for surviving mutants 15, 98
  and 103 (``reset_busy``, ``drain``, ``target``), each failing on its
  mutant; the documented reasons for 15 and 103 were corrected from
  measurements (Testbench, Mutants). Mutants 18 and 106 have no unit run.
  The sign-off mutant check, on the locked testbench, is unchanged.
- Runs with other seeds found two unit-bench misses. The fetch unit's
  ``reset`` run failed on 16 of 360 seeds from 41 to 400 because the
  bench counted a bad tag that it drove into the first reset cycle; the
  count was corrected and the run passes on seeds 1 to 400. Its
  ``rate_near`` run (latency 20) exceeds 4.0 cycles per line on 3 of
  seeds 1 to 100 (at most 4.026). At 30 cycles of memory latency or less
  with returns out of order, the unit's all-raw rate settles at exactly
  4.0, with every return in the chunk buffer and the lead target at its
  floor; this stays listed with its cause (Fetch unit notes, Open
  points).
- The skew schedule is release 1.2's plan. Derived again on the release
  1.3 placement, it is within 10 ps of the kept plan in every group
  (-10/-5 ps for the metadata SRAMs, -25/-15 for the chunk banks and the
  history read clocks, -60/-35 for the history write clocks), and flags
  setup into the history read clocks with ideal clocks, which the routed
  layout meets (speed grade run record).
- 66,483 placed cells, against the 72,350 planned after trial synthesis
  and the first estimate of 50,000.

Release 1.2
-----------

Release 1.2 of ``dru`` is commit 8ccd6f5. It makes one change to
release 1.1: a faster speed grade of ``clk_core``. The target was 833 ps
(the 1.2 GHz grade). Four attempts at 833 ps missed at the memory port's
input window, and layouts at 850 and 860 ps missed too, so the block is
released at 870 ps (1.15 GHz), the fastest period tried that closes with
every other target held (Specification, Speed grade, and the speed
grade's run record). The same layout meets the 1.0 GHz grade in one timing
run with ``clk_core`` at 1000 ps (``make grade-1g0``). The RTL freeze was
reopened for the parser loop and the memory port and is declared again at
commit ce6ec9b.

On a clean checkout of that commit, with an empty build folder, one
``make signoff`` rebuilt the block from RTL to GDS, wrote the hand-off
views, ran the sign-off command with the release bars (``signoff run
signoff/dru.toml --release``, output in ``build/signoff/dru``) and then
the project's own checks. The command's verdict was ``SIGNOFF PASS dru: 30 passed; not applicable: frozen, antenna, levels, faults``, with
the lock, the rebuilt views and the record compared. The final DEF was
equal byte for byte to that of the recording run (commit c9b3379). Every
own check passed (CLOCKS PASS, CLOCKS NEGATIVE PASS, CELLS PASS, XCHECK PASS, SCAN PASS 32 chains, RTL EQUIV PASS and its negative run, FETCH COSIM PASS and its negative run). The make target exited 0, so the block is
signed off at 870 ps. The landing check (``make ci`` through
``.ci/run``, with an empty ``HOME``) passed 8 of 8 on a clean clone of the
same commit.

What changed
~~~~~~~~~~~~

- The RTL. The parser's token loop decodes the second token at every
  candidate start in parallel and picks it late, and ``make rtl-equiv``
  proves it equal to release 1.1's parser. The memory port presents two
  request entries behind a head select, ``mem_req_ready`` reaches 16 flops
  through one kept 2:1 select each, and ``mem_req_valid`` is gated by a
  synchronizer of its own beside the port. ``make fetch-cosim`` compares
  the fetch unit with release 1.1's in every cycle. Port values are equal
  to release 1.1's in every cycle, so the locked bench gives the same
  figures. The design review of the change (S1 to S7) is in the design
  review note.
- The constraints. The ``clk_core`` period is one variable
  (``CORE_PERIOD``, 870 by default), and the crossing and reset bounds and
  the scan ports' budget in ``func`` follow it. Sign-off times ``clk_cxl``
  at 868 ps (``CXL_PERIOD``), because the power workload runs it at 0.998
  of the ``clk_core`` period; the flow and the hand-off constraints keep
  the link's 1000 ps.
- The flow. Memory-port registers are held in an east column and host-port
  registers in a west column beside their pins, synthesis maps for the
  new period, the floorplan rounds the core width inside the aspect's
  slack, and ``make path-classes`` and ``make grade-1g0`` are new.
- The views in ``views/`` (now with the chip-level SDC of both modes),
  the integration notes and the pictures.

Figures
~~~~~~~

Each column comes from the recording run of the sign-off command on that
release's layout (release 1.0: flow of 3c5d298; release 1.1: flow of
76c1f33; release 1.2: flow of a5bbbfb) and the own checks on the same
layout. Release 1.2's slack is at 870 ps; its 1.0 GHz row comes from
``make grade-1g0`` on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - ``clk_core`` period
     - 1.0 ns
     - 1.0 ns
     - 870 ps (1.2 GHz target missed); 1.0 ns also met
   * - setup slack, func, SS / TT / FF
     - +50.4 / +135.3 / +170.0 ps
     - +41.8 / +120.9 / +157.6 ps
     - +0.7 / +52.6 / +81.7 ps (at 1.0 ns: +47.8 ps at SS, a ``clk_cxl`` path at 868 ps)
   * - hold slack, func and shift, SS / FF
     - +24.1 / +9.1 ps
     - +27.0 / +9.5 ps
     - +17.4 / +6.2 ps
   * - setup slack, shift, SS
     - +664.1 ps
     - +723.8 ps
     - +599.9 ps
   * - clk_core insertion, skew (SS / FF)
     - 277.2 ps; 18.0 / 10.6 ps
     - 289.9 ps; 28.7 / 19.1 ps
     - 295.3 ps; 39.7 / 19.2 ps
   * - skew schedule offsets, slow / fast (ps)
     - as planned, within 4.8 ps
     - 0/0, -35/-20, -15/-10, -60/-35, all within 15 ps (farthest 14.2)
     - same plan, all 12 pins within 4.4 ps
   * - port registers from their clock's mean
     - 4.8 ps
     - 10.3 ps
     - 25.2 ps
   * - IR drop, VDD / VSS
     - 2.29% / 2.32% (estimate)
     - 2.33% / 2.36% (estimate)
     - 2.56% / 2.41% (estimate)
   * - power on the workload at TT, total / logic
     - 95.8 / 35.2 mW (estimate)
     - 78.5 / 18.0 mW (estimate)
     - 86.9 / 21.5 mW, ``clk_cxl`` at 868 ps (estimate)
   * - power by component: sequential, clock network, combinational, leakage
     - 19.66, 7.23, 8.35, 1.14 mW
     - 6.86, 3.36, 7.77, 1.16 mW
     - 8.34, 3.87, 9.30, 1.23 mW
   * - throughput, workload / all raw
     - 3.89 / 3.07 clk_core cycles per line
     - 3.89 / 3.07
     - 3.89 / 3.07
   * - coverage, lines / branches
     - 100% / 99.83%
     - 100% / 99.83%
     - 100% / 99.83%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
     - 28 of 30 / 17 of 20
   * - cells
     - 75,592 placed (11,627.9 um2), 67,356 synthesized
     - 64,072 placed (10,604.3 um2), 54,488 synthesized
     - 66,700 placed (10,933.7 um2), 57,711 synthesized
   * - clock-tree buffers (the tree builder's count), clock-tree and repair buffers
     - 380, not counted
     - 1,122; 10,337
     - 800; 9,867
   * - LVT / SLVT share of cells
     - 97.58% / 2.42%
     - 94.44% / 5.56%
     - 84.59% / 15.41%
   * - hold buffers
     - 1.72% of cell area
     - 2.58%
     - 2.18%
   * - outline
     - core 219.888 x 168.480 um (1.305:1, 53.29%), die 224.208 x 172.800 um
     - core 215.028 x 164.160 um (1.310:1, 53.02%), die 219.348 x 168.480 um
     - core 217.836 x 166.320 um (1.310:1, 52.57%), die 222.156 x 170.640 um

Listed misses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open in ``signoff/pending``. Release 1.1's misses stand, with
these changes and additions:

- 1.2 GHz is missed in release 1.2 (release 1.3 meets it). Four attempts at 833 ps and layouts at 850 and 860 ps
  failed at the memory port's input window; the best of those 833 ps
  figures was setup -17.5 ps at SS and hold -0.9 ps at FF (speed grade run
  record). A fifth attempt after this release (an SLVT clock tree, SLVT
  flops in the memory port's column and an ECO step that trims hold
  padding, commits 6aa52a9 to 0d7b908) passed the sign-off command's
  timing group at 833 ps on its first layout (setup +2.6 ps at SS, hold
  +0.5 ps at FF), but that layout's utilization was 51.78% against 53%
  within 0.5 and its other sign-off groups were not run. With the outline
  derived again, its best layout missed setup by 2.3 ps at SS with hold
  met. The main branch went back to this release's flow (34c008d), and
  release 1.2 is unchanged.
  At 870 ps the memory port keeps +0.7 ps of setup at SS (``mem_req_ready``) and +6.2 ps of hold at FF (``mem_rsp_data``).
- Sign-off times ``clk_cxl`` at 868 ps rather than the link's 1000 ps, and
  the power figure counts the host side at that clock, because the locked
  bench runs ``clk_cxl`` at 0.998 of the ``clk_core`` period.
- The skew schedule was derived again at 870 ps on the placed database of
  commit 7e5fc4b, whose floorplan was 0.054 um wider, and kept because the
  plan stayed within 10 ps of it. Repeated afterwards on the release's own
  placement, the derivation asks for the metadata SRAMs 50 ps (slow) and
  30 ps (fast) earlier than the kept 0/0, to keep 8 ps of hold into the
  entry RAM with ideal clocks; the other groups stay within 10 ps. The
  release layout meets hold there after hold repair, and the schedule was
  not changed (speed grade run record).
- Five mutants of the default draw survive (2 of 30 and 3 of 20), all
  release 1.1's under new numbers. Release 1.1's 108 and 109 are not in
  this draw; their unit runs stay.
- The two synchronizers of ``rst_core_n`` are never put one edge apart in
  simulation (design review S3), and the fetch unit is compared with
  release 1.1's by simulation (``make fetch-cosim``), not by a proof.
- 66,700 placed cells, against the 72,350 planned after trial synthesis
  and the first estimate of 50,000.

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
