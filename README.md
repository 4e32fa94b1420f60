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

The picture above shows the release 1.3 layout without its wires: the eight
SRAM macros, the standard cells coloured by unit, and the pins on each
edge (`make final` draws it from the final DEF with
`flow/floorplan_image.py`). `doc/images/dru_routed.png` shows the routed
layout.

## Status

**Release 1.4, the area recovery, is not released.** Its target is at
least 8% less placed standard-cell area than release 1.3 with every other
target held (Specification, Area; `runs/area_recovery.rst`). The flow of
commit 159b1bc reaches the area: 9,970.0 um2 of standard cells, 8.22%
under release 1.3's 10,862.7 um2 and 20 um2 under the target, at 52.78%
in a core of 211.464 x 162.000 um (die 215.784 x 166.320 um, 35,889.2 um2
against 37,595.4). It frees the kit's smallest cell sizes, which the
synthesis script and the layout had taken over barred from the kit's flow
defaults (10.4% less area at synthesis), gives cells with ample slack a
smaller drive after routing (49.0 um2), and times the memory port's
window on the parasitics that sign-off reads. Its full sign-off run
(`build/signoff/w6`, run W6) gave SIGNOFF FAIL with 27 groups passed:
the slack group fails on hold at FF by 0.4 ps (`mem_rsp_data[152]`) and
0.3 ps (`mem_req_ready`), two endpoints in each mode, which no choice of
the window stage closes; the record group compares with release 1.3's
record, and the rebuilt group could not run, since no hand-off views were
built from this layout.
`make check-clocks` and `make cell-shares` passed on it. `make final gds`
on a clean clone of commit 5f0cdf1 with an empty build rebuilt that
layout from RTL in 20 minutes, its final DEF equal byte for byte to run
W6's. So `make signoff` on main fails today; release 1.3 below stays the signed-off
release and builds from its commit 4491db8.

<img src="doc/images/dru_floorplan_area_w6.png" alt="Floorplan of the area recovery layout (flow of 159b1bc)" width="560">

The picture shows the layout of the flow of commit 159b1bc (run W6 of the
area recovery), drawn by `make final`.

Release 1.3 is the 1.2 GHz grade of `clk_core` (833 ps), the target of
the speed grade (Specification, Speed grade; `runs/speed_grade.rst`).
Release 1.2 (commit 8ccd6f5) had missed 833 ps in four attempts at the
memory port's input window, whose 650 ps outside budget leaves 183 ps
inside the block, and was released at 870 ps (1.15 GHz). Release 1.3
keeps release 1.2's RTL (frozen at commit ce6ec9b) and changes the flow:
an SLVT clock tree, SLVT flops in the memory port's register column, an
ECO step that trims hold padding on the memory port's paths, the outline
derived again from that layout's growth, and a window stage that times
the memory port's paths one corner and one mode at a time, as sign-off
does, and takes out the hold buffers that every corner and mode can spare
on paths that miss setup (`make window`). Every rate counted in
`clk_core` cycles is held (3.89 and 3.07 cycles per line, a hit's first
chunk read within five cycles). The same layout meets the 1.0 GHz grade.

The figures below are from the release 1.3 layout, the flow of commit
9c8f360 with its hand-off views committed at a2c52f8. The sign-off
command gave **SIGNOFF PASS** on it in the recording run
`build/signoff/record` (29 checks passed, excerpt in `runs/signoff.rst`,
record committed at 4491db8).
The release run of `make signoff` on a clean checkout of commit 4491db8,
with an empty build and the release bars, also gave SIGNOFF PASS (30
checks, the record and the rebuilt views compared, the final DEF equal
byte for byte to the record's) with every own check passing, so release
1.3 is **signed off** at 833 ps (`doc/release.rst`). The landing check
passed 8 of 8 on a clean clone of a2c52f8, whose flow, constraints and
views are those of the release. After the release the flow's one-corner
timing session was shared with a new report (`make port-reference`);
`make signoff` on a clean checkout of bb5fade with an empty build gave
SIGNOFF PASS again, every own check passed, and the final DEF was equal
byte for byte to the release's.
The 1.0 GHz grade's figures come from one timing run of the same layout
with `clk_core` at 1000 ps (`make grade-1g0`, output in
`build/signoff/grade_1g0`): its timing group passed. Sign-off times
`clk_cxl` at 831 ps, stricter than the link's 1000 ps, because the locked
bench runs it at 0.998 of the `clk_core` period in the power workload
(Specification, Clocks and resets).

Releases 1.0 (commit a3ebdbf), 1.1 (commit 1773c75) and 1.2 (commit
8ccd6f5, 870 ps) stay buildable from their own commits. `doc/release.rst`
gives the releases' figures side by side, with every listed miss.

Closed: every target of the requirements that the sign-off command or the
own checks measure, at 833 ps, including hold at SS and FF in both modes,
the gating checks, the skew schedule at both corners, the reset
crossings, the logic's power target, the hand-off views (`make handoff`;
LEF, Liberty and both modes' SDC committed under `views/`) and the
two-engine rate, and the 1.0 GHz grade's timing.

Open, and listed with their causes in `doc/release.rst`:

- Release 1.4 is not made: the flow of 159b1bc places 9,970.0 um2 (the
  area target is met), but its layout misses sign-off's hold at FF by 0.4
  ps on `mem_rsp_data[152]` and 0.3 ps on `mem_req_ready`, so main's flow
  does not sign off; release 1.3 builds from 4491db8
  (`runs/area_recovery.rst`, Where the area stands). The window stage's
  choices are threshold twins and smaller drives; a flop's twin crashed
  the open timer, so flops are left out of them. Whether the layout
  tool's own shift-mode scenes in the ECO read the kit's clock gates
  with their ENA/SE condition, as the open timer did, was not checked.
- The margins at 833 ps are thin: hold +0.6 ps at FF on `mem_rsp_data`,
  setup +1.1 ps at SS on the `clk_cxl` input `host_rsp_ready` (timed at
  831 ps), and +12.6 ps of hold at SS on `mem_req_ready`, whose six hold
  buffers the window stage took out. The window stage judges hold by an
  estimate (the slack through a buffer less its delay), and the flow's
  own timer reads the memory port several ps away from sign-off's, so a
  change upstream can move these paths by as much as their margin
  (`runs/speed_grade.rst`, Attempt 6).
- Sign-off counts an output's budget from the reference register's late
  clock arrival in a setup check (and its early one in a hold check),
  the less strict of two readings. The layout tool's timer takes the
  early arrival for setup, less the reconvergence credit, and reads the
  memory port's outputs 24.7 ps worse: -2.9 ps at SS, which is why
  `make path-classes` lists them. Read that way they meet an outside
  budget of 647.1 ps rather than 650 ps; the integration notes say so
  (`make port-reference`, `runs/speed_grade.rst`, Port budgets in two
  timers). The same run finds the layout tool's timer reading one cell
  arc on the `host_rsp_ready` path 15.8 ps slower than sign-off and than
  the cell's Liberty table (-9.6 ps against +1.1 ps at SS).
- The engine's unit bench (`tests/unit/engine`) ends on BENCH FAIL: every
  line is right, but a round trip between raw and compressed segments
  costs three cycles and a padding beat one or two against the rate rule
  (design review E7, E8). The block-level rate is met (3.89 and 3.07
  cycles per line against 4.0), with less margin on the workload than the
  3.4 to 3.8 that the queue model expected.
- 66,483 placed cells, against the 72,350 planned after trial synthesis
  (`runs/engine_count.rst`) and the first estimate of 50,000.
- Five mutants of the default draw survive the locked testbench (2 of 30
  over all modules, 3 of 20 in control logic), each with its reason in
  `doc/testbench.rst`. Unit runs catch three of them (15, 98, 103) and the
  two that release 1.1 drew (108, 109); the documents give no behaviour
  that tells 18 and 106 apart. The unit benches do not count in
  sign-off's mutant check.
- The SRAM macros have a typical-only Liberty view and no layout, so every
  figure that depends on them (macro paths, the skew schedule, power, IR
  drop) is an estimate, and the chip must merge the real memories.
- A change of `scan_en` with the clocks running at speed is not timed
  against the gates' latches; the integration notes require the clocks
  stopped or on the tester clock (design review G4).
- The two synchronizers of `rst_core_n` (the core's and the memory
  port's) are put one edge apart only in the fetch unit's test
  (`reset_skew`, all four orders with reads in flight), not at block
  level (design review S3).
- At a memory latency of 30 cycles or less with returns out of order, the
  fetch unit's all-raw rate settles at exactly 4.0 cycles per line: every
  return goes through the chunk buffer and the lead target sits at its
  floor. Its `rate_near` run (latency 20) exceeds 4.0 on 3 of seeds 1 to
  100 (at most 4.026). The top-level testbench uses 64 to 79 cycles of
  latency, where the rate is met (Fetch unit notes, Open points).
- The power figure is for the workload with `clk_cxl` at 831 ps, so the
  host side's share is counted at a 20% faster clock than the link's.

## Targets and results

Sign-off figures come from the recording run `build/signoff/record` on
the release 1.3 layout (flow of 9c8f360, views of a2c52f8), at 833 ps;
the 1.0 GHz column of the first row comes from `build/signoff/grade_1g0`
on the same layout. The own checks ran on the same layout.

| target | required | measured | source |
|---|---|---|---|
| clk_core | 1.2 GHz (833 ps), and 1.0 GHz; setup at SS with 5% OCV and 30 ps uncertainty | 833 ps: +1.1 ps at SS (func; a `clk_cxl` path at 831 ps, `clk_core`'s worst +21.8 ps at the memory port's outputs), +40.7 at TT, +61.8 at FF; 1000 ps: +1.1 ps at SS (the same `clk_cxl` path), +98.0 at TT, +149.2 at FF | sign-off slack (record, grade_1g0) |
| clk_cxl | 1.0 GHz from the link; signed off at 831 ps | included in the row above | sign-off slack |
| hold | SS and FF, 8 ps uncertainty, both modes | +12.6 ps at SS, +0.6 ps at FF (both modes) | sign-off slack |
| clock gating checks | both modes, SS and FF | met (part of setup and hold above) | sign-off slack |
| shift mode | 100 MHz, all clocks | setup +538.5 ps at SS, hold +0.6 ps at FF | sign-off slack |
| port registers | within 5% of the period of their clock's mean (41.65 ps at 833 ps) | 12.6 ps at most (sign-off); 9.8 ps in the own check, whose limit is 30 ps | sign-off clocks, `make check-clocks` |
| clk_core insertion delay | at most 350 ps | 234.2 ps (SS, latest flop, gated ones included) | `make check-clocks` |
| clk_core skew | at most 80 ps outside the schedule | 26.0 ps (SS), 16.5 ps (FF), over 13,841 flops, 11,266 behind 98 gates | `make check-clocks` |
| scheduled groups | within 15 ps of plan at both corners, at most 120 ps | all 12 pins within 10.6 ps of plan at SS and FF; plan spans 60 ps | `make check-clocks` |
| hold buffers | under 8% of cell area | 1.30% | `make cell-shares` |
| SLVT cells | at most 28% | 17.92% | `make cell-shares` |
| outline | 1.3:1 at 53%; die at most 38,950 um2 | 1.299:1 at 52.82%; core 216.000 x 166.320 um, die 220.320 x 170.640 um (37,595.4 um2) | `make cell-shares`, `make flowcheck`, sign-off goals |
| routing layers | signals M2 to M7, supply on M9 | met | sign-off routing |
| static IR drop | within 3% per rail | 2.65% VDD (18.5 mV), 2.63% VSS (estimate) | sign-off ir |
| throughput | 4.0 clk_core cycles per line or fewer | 3.89 (workload), 3.07 (all raw) | sign-off bench, goals |
| hit latency | a metadata hit issues its first chunk read within 5 clk_core cycles of leaving the request FIFO | E1 to E3 held by assertions `a_issue_at_e1`, `a_hit_at_e2` (metadata cache) and `a_e3` (dispatch) in every bench run, E4 by the fetch unit test `latency`; the bench's idle hit reaches its first read 9 clk_core edges after the host handshake, which includes the request FIFO's crossing (bench bound 10) | sign-off bench (`bench_hit_first_read_edges`), unit benches |
| power | logic (power less macros) at most 28.2 mW on the workload at TT | 22.0 mW (89.0 mW in all, 67.0 mW of it macros); release 1.1: 18.0 of 78.5 mW at 1.0 ns | sign-off power |
| DRC, LVS | clean | clean (kit DRC deck; the macros are black boxes) | sign-off drc, lvs |
| bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs on RTL and both netlists; 100% lines, 99.83% branches; 28 of 30 and 17 of 20 | sign-off |
| equivalence | layout equal to RTL | equivalent | sign-off equiv, rtl; `make equivalence` |
| hand-off views | rebuilt views equal the release's | LEF and three Liberty files equal | sign-off rebuilt |
| size | planned 72,350 placed cells after trial synthesis (Engine count); first estimate 50,000 | 66,483 placed, 58,296 synthesized | `make cell-shares`, sign-off size |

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
| `make cts`, `route`, `eco`, `window`, `final`, `gds` | clock trees with the skew schedule, routing, the ECO stage, the memory port's window judged one corner and one mode at a time, the final database and the merged GDS |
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
- `doc/release.rst`: releases 1.0 to 1.3, their sign-off runs and listed misses, and why release 1.4 was not made.
- `runs/speed_grade.rst`: the speed grade's path classes, attempts, fallback periods and the 833 ps layout.
- `runs/area_recovery.rst`: the area breakdown of release 1.3, its causes, the three attempts at 8% less area and what limits it.
- `runs/`: the run table and a record of each run that decided something.
