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
integration as a hard macro.

<img src="doc/images/dru_routed.png" alt="Routed layout" width="420">

## Status

Release 1.0 is commit a3ebdbf, described in `doc/release.rst` with its
sign-off run and every listed miss. The figures below are from the
release layout, a clean build of the flow at commit 3c5d298 (RTL frozen
at 65dde49), which every later commit rebuilds unchanged. The sign-off
command gave **SIGNOFF PASS** on it in the recording run
`build/signoff/record` (29 checks passed, excerpt in `runs/signoff.rst`),
and the project's own checks (`make check-clocks`, `cell-shares`,
`xcheck`, `scan-sim`) passed on the same layout. The release run of `make
signoff` on commit a3ebdbf, with the release bars, also gave SIGNOFF PASS
(30 checks, figures equal to the record), so the block is **signed off**.

Closed: every target of the requirements that the sign-off command or the
own checks measure, including the skew schedule at both corners, the reset
crossings, the hand-off views (`make handoff`, LEF and Liberty committed
under `views/`) and the two-engine rate.

Open, and listed with their causes in `doc/release.rst`:

- The engine's unit bench (`tests/unit/engine`) ends on BENCH FAIL: every
  line is right, but a round trip between raw and compressed segments
  costs three cycles and a padding beat one or two against the rate rule
  (design review E7, E8). The block-level rate is met (3.89 and 3.07
  cycles per line against 4.0), with less margin on the workload than the
  3.4 to 3.8 that the queue model expected.
- 75,592 placed cells against the planned 50,000. Two engines are the
  fewest that meet the rate (`runs/engine_count.rst`).
- Six mutants of the default draw survive (3 of 30 over all modules, 3 of
  20 in control logic), each with its reason in `doc/testbench.rst`.
- The SRAM macros have a typical-only Liberty view and no layout, so every
  figure that depends on them (macro paths, the skew schedule, power, IR
  drop) is an estimate, and the chip must merge the real memories.

## Targets and results

Sign-off figures come from the recording run `build/signoff/record` on
the release layout (commit 3c5d298, views of 699f3e5, record committed at
a3ebdbf); the own checks ran on the same layout.

| target | required | measured | source |
|---|---|---|---|
| clk_core, clk_cxl | 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | +50.4 ps at SS (func), +135.3 at TT, +170.0 at FF | sign-off slack |
| hold | SS and FF, 8 ps uncertainty, both modes | +24.1 ps at SS, +9.1 ps at FF | sign-off slack |
| shift mode | 100 MHz, all clocks | setup +664.1 ps at SS, hold +9.1 ps at FF | sign-off slack |
| port registers | within 50 ps of their clock's mean | 4.8 ps at most | sign-off clocks |
| clk_core insertion delay | at most 350 ps | 277.2 ps (SS, latest flop) | `make check-clocks` |
| clk_core skew | at most 80 ps outside the schedule | 18.0 ps (SS), 10.6 ps (FF) | `make check-clocks` |
| scheduled groups | within 15 ps of plan at both corners, at most 120 ps | all 12 pins within 4.8 ps at SS and FF | `make check-clocks` |
| hold buffers | under 8% of cell area | 1.72% | `make cell-shares` |
| SLVT cells | at most 28% | 2.42% | `make cell-shares` |
| outline | 1.3:1 at 53% | 1.305:1 at 53.29%; core 219.888 x 168.480 um, die 224.208 x 172.800 um | `make cell-shares`, `make flowcheck` |
| routing layers | signals M2 to M7, supply on M9 | met | sign-off routing |
| static IR drop | within 3% per rail | 2.29% VDD, 2.32% VSS (estimate) | sign-off ir |
| throughput | 4.0 clk_core cycles per line or fewer | 3.89 (workload), 3.07 (all raw) | sign-off bench, goals |
| DRC, LVS | clean | clean (kit DRC deck; the macros are black boxes) | sign-off drc, lvs |
| bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12 runs on RTL and both netlists; 100% lines, 99.83% branches; 27 of 30 and 17 of 20 | sign-off |
| equivalence | layout equal to RTL | equivalent | sign-off equiv, rtl; `make equivalence` |
| hand-off views | rebuilt views equal the release's | LEF and three Liberty files equal | sign-off rebuilt |
| size | about 50,000 placed cells | 75,592 placed, 67,356 synthesized | `make cell-shares`, sign-off size |
| power | reported | 95.8 mW on the workload at TT (estimate) | sign-off power |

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
| `make check-clocks`, `cell-shares`, `scan-sim`, `xcheck` | the project's own checks of the targets that sign-off does not measure |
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
- `doc/release.rst`: release 1.0, its sign-off run and its listed misses.
- `runs/`: the run table and a record of each run that decided something.
