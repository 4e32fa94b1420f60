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
ASAP7 at 1.0 GHz with eight SRAM macros, three clocks (`clk_core`,
`clk_cxl`, `pclk`) and two modes (`func`, `shift`), handed to chip
integration as a hard macro. Wide register banks are clocked through
integrated clock gates.

<img src="doc/images/dru_floorplan.png" alt="Floorplan of the release layout: SRAM macros, unit regions and pin edges" width="560">

The picture shows the release 1.1 layout without its wires: the eight
SRAM macros, the standard cells coloured by unit, and the pins on each
edge (`make final` draws it from the final DEF with
`flow/floorplan_image.py`). `doc/images/dru_routed.png` shows the routed
layout.

## Status

Release 1.1 adds clock gating of the register banks, for power: 109
integrated clock gates behind the wrapper `dru_clock_gate` hold 11,922
of the 14,796 flops (Specification, Clock gating). The RTL is frozen
again at commit a7ee6e8. The figures below are from the release 1.1
layout, a clean build of the flow at commit 76c1f33 with its hand-off
views committed at b3de9db. The sign-off command gave **SIGNOFF PASS**
on it in the recording run `build/signoff/record` (29 checks passed,
excerpt in `runs/signoff.rst`), and the project's own checks (`make
check-clocks`, `check-clocks-negative`, `cell-shares`, `xcheck`,
`scan-sim`) passed on the same layout. The release run of `make signoff` on a clean checkout of commit 1773c75,
with the release bars, also gave SIGNOFF PASS (30 checks, figures equal
to the record) with every own check passing, so release 1.1 is
**signed off** (`doc/release.rst`).

The logic's power on the workload at TT (total less macros) fell from
35.2 mW in release 1.0 to 18.0 mW, against the target of 28.2 mW or
less (`runs/clock_gating.rst`). Release 1.0 (commit a3ebdbf) stays
buildable from its own commit. `doc/release.rst` gives both releases'
figures side by side, with every listed miss.

Closed: every target of the requirements that the sign-off command or the
own checks measure, including the gating checks in both modes at both
corners, the skew schedule at both corners, the reset crossings, the
hand-off views (`make handoff`, LEF and Liberty committed under `views/`)
and the two-engine rate.

Open, and listed with their causes in `doc/release.rst`:

- The engine's unit bench (`tests/unit/engine`) ends on BENCH FAIL: every
  line is right, but a round trip between raw and compressed segments
  costs three cycles and a padding beat one or two against the rate rule
  (design review E7, E8). The block-level rate is met (3.89 and 3.07
  cycles per line against 4.0), with less margin on the workload than the
  3.4 to 3.8 that the queue model expected.
- 64,072 placed cells, against the 72,350 planned after trial synthesis
  (`runs/engine_count.rst`) and the first estimate of 50,000.
- Seven mutants of the default draw survive (2 of 30 over all modules, 5
  of 20 in control logic), each with its reason in `doc/testbench.rst`.
  New unit runs catch the two that the gated RTL's draw brought; the
  locked top-level bench does not reach them.
- The SRAM macros have a typical-only Liberty view and no layout, so every
  figure that depends on them (macro paths, the skew schedule, power, IR
  drop) is an estimate, and the chip must merge the real memories.
- A change of `scan_en` with the clocks running at speed is not timed
  against the gates' latches; the integration notes require the clocks
  stopped or on the tester clock (design review G4).

## Targets and results

Sign-off figures come from the recording run `build/signoff/record` on
the release 1.1 layout (flow of commit 76c1f33, views of b3de9db, record
committed at 921d65d); the own checks ran on the same layout.

| target | required | measured | source |
|---|---|---|---|
| clk_core, clk_cxl | 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | +41.8 ps at SS (func), +120.9 at TT, +157.6 at FF | sign-off slack |
| hold | SS and FF, 8 ps uncertainty, both modes | +27.0 ps at SS, +9.5 ps at FF | sign-off slack |
| clock gating checks | both modes, SS and FF | met (part of setup and hold above) | sign-off slack |
| shift mode | 100 MHz, all clocks | setup +723.8 ps at SS, hold +9.5 ps at FF | sign-off slack |
| port registers | within 50 ps of their clock's mean | 10.3 ps at most | sign-off clocks |
| clk_core insertion delay | at most 350 ps | 289.9 ps (SS, latest flop, gated ones included) | `make check-clocks` |
| clk_core skew | at most 80 ps outside the schedule | 28.7 ps (SS), 19.1 ps (FF), over 13,712 flops, 11,266 behind 98 gates | `make check-clocks` |
| scheduled groups | within 15 ps of plan at both corners, at most 120 ps | all 12 pins within plan at SS and FF | `make check-clocks` |
| hold buffers | under 8% of cell area | 2.58% | `make cell-shares` |
| SLVT cells | at most 28% | 5.56% | `make cell-shares` |
| outline | 1.3:1 at 53%; die at most 38,950 um2 | 1.310:1 at 53.02%; core 215.028 x 164.160 um, die 219.348 x 168.480 um (36,955.8 um2) | `make cell-shares`, `make flowcheck`, sign-off goals |
| routing layers | signals M2 to M7, supply on M9 | met | sign-off routing |
| static IR drop | within 3% per rail | 2.33% VDD, 2.36% VSS (estimate) | sign-off ir |
| throughput | 4.0 clk_core cycles per line or fewer | 3.89 (workload), 3.07 (all raw) | sign-off bench, goals |
| hit latency | a metadata hit issues its first chunk read within 5 clk_core cycles of leaving the request FIFO | E1 to E3 held by assertions `a_issue_at_e1`, `a_hit_at_e2` (metadata cache) and `a_e3` (dispatch) in every bench run, E4 by the fetch unit test `latency`; the bench's idle hit reaches its first read 9 clk_core edges after the host handshake, which includes the request FIFO's crossing (bench bound 10) | sign-off bench (`bench_hit_first_read_edges`), unit benches |
| power | logic (power less macros) at most 28.2 mW on the workload at TT | 18.0 mW (78.5 mW in all, 60.5 mW of it macros); release 1.0: 35.2 of 95.8 mW | sign-off power |
| DRC, LVS | clean | clean (kit DRC deck; the macros are black boxes) | sign-off drc, lvs |
| bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs on RTL and both netlists; 100% lines, 99.83% branches; 28 of 30 and 15 of 20 | sign-off |
| equivalence | layout equal to RTL | equivalent | sign-off equiv, rtl; `make equivalence` |
| hand-off views | rebuilt views equal the release's | LEF and three Liberty files equal | sign-off rebuilt |
| size | planned 72,350 placed cells after trial synthesis (Engine count); first estimate 50,000 | 64,072 placed, 54,496 synthesized | `make cell-shares`, sign-off size |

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
| `make cts`, `route`, `eco`, `final`, `gds` | clock trees with the skew schedule, routing, the ECO stage, the final database and the merged GDS |
| `make handoff`, `schedule-table` | the hand-off views into `build/handoff/` |
| `make record` | a sign-off run of its own that writes `runs/signoff.csv` |
| `make signoff` | the whole flow from RTL, the views, the sign-off command with the release bars, and the own checks |
| `make check-clocks`, `check-clocks-negative`, `cell-shares`, `scan-sim`, `xcheck` | the project's own checks of the targets that sign-off does not measure |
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
- `doc/release.rst`: releases 1.0 and 1.1, their sign-off runs and listed misses.
- `runs/`: the run table and a record of each run that decided something.
