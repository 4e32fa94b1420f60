# Quenepa-DRU

Quenepa-DRU is the decompress and reorder unit of a CXL memory-expansion
controller. Cold pages sit compressed in DDR5 as four 1 KB segments each,
compressed alone in a byte-oriented LZ77 format with a 1 KB window or
stored raw. The unit takes a segment read from the link, looks the page up
in a 4-way metadata cache of 1,024 entries, reads the segment's 64-byte
chunks from DRAM, expands them in two engines through their history
windows and returns 16 in-order lines to the host, one line every four
`clk_core` cycles or better. Each engine fills an 8-byte piece per cycle
from the tail of one token and the head of the next, and moves raw
segments at 32 bytes per cycle. It is one flat block, `dru`, built in
ASAP7 with eight SRAM macros, three clocks (`clk_core`, `clk_cxl`,
`pclk`) and two modes (`func`, `shift`), handed to chip integration as a
hard macro. `clk_core` is released at 833 ps (the 1.2 GHz grade), and the
same layout meets the 1.0 GHz grade; `clk_cxl` runs at 1.0 GHz and `pclk`
at 100 MHz. Wide register banks are clocked through integrated clock
gates.

<img src="doc/images/dru_floorplan.png" alt="Floorplan of the release layout: SRAM macros, unit regions and pin edges" width="560">

The picture above shows the release 1.4 layout without its wires: the eight
SRAM macros, the standard cells coloured by unit, and the pins on each
edge (`make final` draws it from the final DEF with
`flow/floorplan_image.py`). `doc/images/dru_routed.png` shows the routed
layout.

## Status

**Release 1.4 is signed off at 833 ps** (the 1.2 GHz grade), and the same
layout meets the 1.0 GHz grade. It mends two faults of the RTL under
resets and one of the hand-off flow, and lays the design out again
(`doc/release.rst`, `runs/release_1_4.rst`):

- A line of a request lost to `rst_core_n` no longer reaches the host
  after the reset: the host port withdraws a beat 0 that the host has not
  taken and finishes only a line whose beat 0 was taken (Interface,
  Resets).
- A counter read that meets a core reset returns the count captured
  before the reset or 0, never a mix: the snapshot is held through the
  reset. The invalidation command's mode and page are held through
  `presetn` for the same reason.
- The hand-off parasitics and timing models are built on the open
  extractor's parasitics with the kit's via resistances; the slow SPEF
  equals sign-off's SS extraction of the layout byte for byte but for its
  date line.

The figures below come from the release 1.4 layout, the flow of commit
cc9dd6a on the RTL of 4c902c6, with its hand-off views committed at
8289dd2. The sign-off command gave **SIGNOFF PASS** on it in the recording
run `build/signoff/record` (29 checks passed, excerpt in
`runs/signoff.rst`, record committed at bee83e8). The release run of
`make signoff` on a clean checkout of bee83e8, with an empty build and the
release bars, also gave SIGNOFF PASS (30 checks, the record and the
rebuilt views compared, the final DEF equal byte for byte to the
record's) with every own check passing, so release 1.4 is **signed off**
at 833 ps (`doc/release.rst`). Later commits change documents only. The 1.0 GHz grade's
figures come from one timing run of the same layout with `clk_core` at
1000 ps (`make grade-1g0`, output in `build/signoff/grade_1g0`): its
timing group passed. Sign-off times `clk_cxl` at 831 ps, stricter than the
link's 1000 ps, because the locked bench runs it at 0.998 of the
`clk_core` period in the power workload (Specification, Clocks and
resets).

Release 1.4 keeps release 1.3's cells and outline rule and changes the
flow: the memory port's request registers are held beside their pins, the
window stage times the memory port as sign-off does, and a closure ECO
makes the last five edits on named cells (Specification, Speed grade). The
area recovery, 8% less standard-cell area, is deferred: its flow stays at
commit 6fc5cbe, whose best layout placed 9,970.0 um2 and missed sign-off's
hold at FF by 0.4 ps (`runs/area_recovery.rst`). The scripts that only it
runs (`flow/recover.tcl`) stay in the tree and run at that commit.

Releases 1.0 (commit a3ebdbf), 1.1 (commit 1773c75), 1.2 (commit 8ccd6f5,
870 ps) and 1.3 (commit 4491db8, 833 ps) stay buildable from their own
commits. `doc/release.rst` gives the releases' figures side by side, with
every listed miss.

Closed: every target of the requirements that the sign-off command or the
own checks measure, at 833 ps, including hold at SS and FF in both modes,
the gating checks, the skew schedule at both corners, the reset
crossings, the logic's power target, the hand-off views (`make handoff`;
LEF, Liberty and both modes' SDC committed under `views/`) and the
two-engine rate, and the 1.0 GHz grade's timing.

Open, and listed with their causes in `doc/release.rst`:

- The margins at 833 ps are thin: setup +0.24 ps at SS on
  `mem_rsp_data[248]`, hold +1.25 ps at FF on `mem_req_ready`. In the
  recording run 9 endpoints keep under 2 ps of setup at SS and 8 under
  2 ps of hold at FF, all on the memory port's inputs, and a reroute
  beside them moves them by about 1 ps. The closure ECO's edits were timed
  on sign-off's parasitics before they were made and came out up to 3 ps
  away once their nets were routed again (`runs/release_1_4.rst`).
- The closure ECO names cells of this layout. A change anywhere upstream
  renames or moves them, and the stage then stops and must be redone from
  sign-off's timing of the new layout.
- Sign-off counts an output's budget from the reference register's late
  clock arrival in a setup check, the less strict of two readings; the
  integration notes give both (Port budgets).
- In a core reset a beat 0 can still be offered, and taken, up to the
  second `clk_cxl` edge after `rst_core_n` falls (the third with a
  metastable synchronizer stage). The host port's unit bench puts the
  reset at many phases but never models a metastable stage, and does not
  run the withdrawal in `scan_mode`.
- The engine's unit bench (`tests/unit/engine`) ends on BENCH FAIL: every
  line is right, but a round trip between raw and compressed segments
  costs three cycles and a padding beat one or two against the rate rule
  (design review E7, E8). The block-level rate is met (3.89 and 3.07
  cycles per line against 4.0).
- The rate of 4.0 cycles per line or better holds for memory latencies of
  40 to 80 `clk_core` cycles (each beat 0 to 15 cycles later, in any
  order), measured on the testbench (`runs/rate_latency.rst`). At 30
  cycles or less all raw settles at 4.0 (up to 4.02), and from 100 cycles
  the workload exceeds 4.0 on some seeds. The locked testbench uses 64 to
  79 cycles.
- 66,706 placed cells, against the 72,350 planned after trial synthesis
  (`runs/engine_count.rst`) and the first estimate of 50,000.
- Six mutants of the default draw survive the locked testbench (2 of 30
  over all modules, 4 of 20 in control logic), each with its reason in
  `doc/testbench.rst`. Unit runs catch four of them (15, 98, 103, 104);
  the documents give no behaviour that tells 17 and 107 apart. The unit
  benches do not count in sign-off's mutant check.
- The SRAM macros have a typical-only Liberty view and no layout, so every
  figure that depends on them (macro paths, the skew schedule, power, IR
  drop) is an estimate, and the chip must merge the real memories.
- A change of `scan_en` with the clocks running at speed is not timed
  against the gates' latches; the integration notes require the clocks
  stopped or on the tester clock (design review G4).
- The two synchronizers of `rst_core_n` (the core's and the memory
  port's) are put one edge apart only in the fetch unit's test
  (`reset_skew`), not at block level (design review S3).
- The power figure is for the workload with `clk_cxl` at 831 ps, so the
  host side's share is counted at a 20% faster clock than the link's.

## Targets and results

Sign-off figures come from the recording run `build/signoff/record` on
the release 1.4 layout (flow of cc9dd6a, views of 8289dd2), at 833 ps;
the 1.0 GHz column of the first row comes from `build/signoff/grade_1g0`
on the same layout. The own checks ran on the same layout.

| target | required | measured | source |
|---|---|---|---|
| clk_core | 1.2 GHz (833 ps), and 1.0 GHz; setup at SS with 5% OCV and 30 ps uncertainty | 833 ps: +0.24 ps at SS (func, `mem_rsp_data[248]`), +42.1 at TT, +62.4 at FF; 1000 ps: +15.8 ps at SS (a `clk_cxl` path at 831 ps, `host_rsp_ready`), +107.1 at TT, +155.2 at FF | sign-off slack (record, grade_1g0) |
| clk_cxl | 1.0 GHz from the link; signed off at 831 ps | included in the row above (+15.8 ps at SS) | sign-off slack |
| hold | SS and FF, 8 ps uncertainty, both modes | +9.1 ps at SS, +1.25 ps at FF (both modes) | sign-off slack |
| clock gating checks | both modes, SS and FF | met (part of setup and hold above) | sign-off slack |
| shift mode | 100 MHz, all clocks | setup +476.7 ps at SS, hold +1.25 ps at FF | sign-off slack |
| port registers | within 5% of the period of their clock's mean (41.65 ps at 833 ps) | 16.2 ps at most (sign-off); 16.2 ps in the own check, whose limit is 30 ps | sign-off clocks, `make check-clocks` |
| clk_core insertion delay | at most 350 ps | 251.9 ps (SS, latest flop, gated ones included) | `make check-clocks` |
| clk_core skew | at most 80 ps outside the schedule | 33.8 ps (SS), 18.0 ps (FF), over 13,841 flops, 11,266 behind 98 gates | `make check-clocks` |
| scheduled groups | within 15 ps of plan at both corners, at most 120 ps | all 12 pins within 4.2 ps of plan at SS and FF; plan spans 60 ps | `make check-clocks` |
| hold buffers | under 8% of cell area | 1.34% | `make cell-shares` |
| SLVT cells | at most 28% | 19.99% | `make cell-shares` |
| outline | 1.3:1 at 53%; die at most 38,950 um2 | 1.294:1 at 53.19%; core 215.244 x 166.320 um, die 219.564 x 170.640 um (37,466.4 um2) | `make cell-shares`, `make flowcheck`, sign-off goals |
| routing layers | signals M2 to M7, supply on M9 | met | sign-off routing |
| static IR drop | within 3% per rail | 2.65% VDD (18.5 mV), 2.67% VSS (18.7 mV) (estimate) | sign-off ir |
| throughput | 4.0 clk_core cycles per line or fewer | 3.89 (workload), 3.07 (all raw), at 64 to 79 cycles of memory latency; both at or below 4.0 from 40 to 80 cycles | sign-off bench, goals; `runs/rate_latency.rst` |
| hit latency | a metadata hit issues its first chunk read within 5 clk_core cycles of leaving the request FIFO | E1 to E3 held by assertions `a_issue_at_e1`, `a_hit_at_e2` (metadata cache) and `a_e3` (dispatch) in every bench run, E4 by the fetch unit test `latency`; the bench's idle hit reaches its first read 9 clk_core edges after the host handshake, which includes the request FIFO's crossing (bench bound 10) | sign-off bench (`bench_hit_first_read_edges`), unit benches |
| power | logic (power less macros) at most 28.2 mW on the workload at TT | 22.5 mW (89.5 mW in all, 67.0 mW of it macros) | sign-off power |
| DRC, LVS | clean | clean (kit DRC deck; the macros are black boxes) | sign-off drc, lvs |
| bench, coverage, mutants | all runs pass, 90%, 85% and 70% | every bench run on RTL and both netlists; 100% lines, 99.83% branches; 28 of 30 and 16 of 20 | sign-off |
| equivalence | layout equal to RTL | equivalent | sign-off equiv, rtl; `make equivalence` |
| hand-off views | rebuilt views equal the release's | LEF and three Liberty files equal | sign-off rebuilt |
| size | planned 72,350 placed cells after trial synthesis (Engine count); first estimate 50,000 | 66,706 placed, 57,755 synthesized | `make cell-shares`, sign-off size |

## Building and testing

The landing check is `make ci`, which `.ci/run` calls. It runs the
reference model's tests, the sign-off command on the RTL and testbench
with mutants and coverage, the four-state reset check, the flow through
placement with the floorplan and scan checks, the scan shift simulation,
the equivalence proof of the placed netlist, and the early sign-off on the
placed design.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout through placement, into `build/flow/` |
| `make schedule-derivation` | macro slacks with ideal clocks and the skew schedule they give |
| `make cts`, `route`, `eco`, `window`, `closure`, `final`, `gds` | clock trees with the skew schedule, routing, the ECO stage, the memory port's window judged one corner and one mode at a time, the closure ECO's named edits, the final database and the merged GDS |
| `make handoff`, `schedule-table` | the hand-off views into `build/handoff/` |
| `make record` | a sign-off run of its own that writes `runs/signoff.csv` |
| `make grade-1g0` | the sign-off timing group on the release layout with `clk_core` at 1000 ps, the 1.0 GHz grade |
| `make path-classes` | failing setup endpoints of a database grouped by start and end unit |
| `make area-breakdown` | count and area of a final database's cells by class, unit, drive and threshold voltage beside its synthesized netlist's, with the repair buffers by cause (`AREA_DB`, `AREA_DIR`) |
| `make port-reference` | the worst port path of each port group and check at one corner, in the layout tool's timer and in sign-off's timer, with the reference register's arrival that each counts the budget from |
| `make signoff` | the whole flow from RTL, the views, the sign-off command with the release bars, and the own checks |
| `make check-clocks`, `check-clocks-negative`, `cell-shares`, `scan-sim`, `xcheck` | the project's own checks of the targets that sign-off does not measure |
| `make rtl-equiv`, `rtl-equiv-negative`, `fetch-cosim`, `fetch-cosim-negative` | the restructured parser proved equal to release 1.1's, and the fetch unit compared with release 1.1's every cycle in simulation, each with a run that must fail |
| `make gate-duty`, `gating-table` | open cycles of every clock gate on the workload, and the specification's table of gates |
| `make unit`, `model-tests`, `model` | unit benches, the reference model's tests and the protocol models |
| `python3 scripts/rate_latency.py --build DIR` | the testbench's rate at memory latencies of 10 to 300 cycles, into `runs/rate_latency.rst` |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/dru-build build`. Every stage reruns when the content of
its inputs changes.

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
and four tools for synthesis, layout, simulation and equivalence, which
`tools/README.rst` names with their versions and the steps they run.

## Documents

- `doc/specification.rst` and the unit notes `doc/spec_*.rst`: the design.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`, `doc/testbench.rst`: the model, the cases and the bench.
- `doc/integration.rst`: hand-off notes for chip integration, with the skew schedule table.
- `doc/release.rst`: releases 1.0 to 1.4, their sign-off runs and listed misses.
- `runs/speed_grade.rst`: the speed grade's path classes, attempts, fallback periods and the 833 ps layout.
- `runs/area_recovery.rst`: the area breakdown of release 1.3, its causes, the four attempts at 8% less area and what limits it (deferred).
- `runs/release_1_4.rst`: the defects that release 1.4 mends, their tests, and the layout runs.
- `runs/rate_latency.rst`: the testbench's rate against memory latency.
- `runs/`: the run table and a record of each run that decided something.
