# Quenepa-DRU

Quenepa-DRU is the decompress and reorder unit of a CXL memory-expansion
controller. Cold pages sit compressed in DDR5 as four 1 KB segments each,
compressed alone in a byte-oriented LZ77 format with a 1 KB window or
stored raw. The unit takes a segment read from the link, looks the page up
in a 4-way metadata cache of 1,024 entries, reads the segment's 64-byte
chunks from DRAM, expands them in three engines through their history
windows and returns 16 in-order lines to the host. It is one flat block,
`dru`, built in ASAP7 at 1.0 GHz with ten SRAM macros, three clocks
(`clk_core`, `clk_cxl`, `pclk`) and two modes (`func`, `shift`).

![Routed layout](doc/images/dru_routed.png)

## Status

The block has gone through its first full pass, from RTL to GDS, at full
size with three engines, and the RTL is frozen. The figures below come
from the sign-off run `build/signoff/dru` (excerpt in `runs/signoff.rst`) on the layout of commit 02d27c1
(RTL of commit 42fc4e0). It is **not signed off**:

- Open: at the fast corner four history-macro clock pins arrive 15 to 25 ps
  earlier than the skew schedule plans (`make check-clocks`, listed in
  `signoff/pending`). Sign-off hold and clock checks pass with them.
- The sign-off command gives SIGNOFF PASS on this layout (28 checks passed, the rest not applicable), but `make signoff` also runs the project's own checks, and the clock-schedule check above fails, so the block is not signed off.
- The SRAM macros have a typical-only Liberty view, so every figure that
  depends on them (macro paths, the skew schedule, power) is an estimate.
- The placed cell count, 77,527, is well above the planned 50,000. Only
  three engines meet the rate (see `runs/engine_count.rst`), and the fetch
  staging buffers that hold the rate add 8,400 cells
  (`runs/throughput.rst`).
- Abstract views (LEF, Liberty) for chip integration are not written yet
  (`doc/integration.rst`).

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| clk_core, clk_cxl | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV | +48.1 ps at SS (func), +133.9 at TT, +170.7 at FF | sign-off slack |
| hold | SS and FF 0.77 V 0 C, 8 ps uncertainty | +21.4 ps at SS, +7.7 ps at FF | sign-off slack |
| shift mode | 100 MHz, all clocks | setup +711.5 ps at SS, hold +7.7 ps at FF | sign-off slack |
| host, memory, APB port budgets | 450, 650, 4,000 ps from the mean arrival | constraints pass, port registers within 14.4 ps of the mean | sign-off sdc, clocks; `make check-clocks` |
| clk_core insertion delay | at most 350 ps | 296.1 ps (SS) | `make check-clocks` |
| clk_core skew | at most 80 ps | 24.9 ps (SS), 20.3 ps (FF) | `make check-clocks` |
| scheduled groups | within 15 ps of plan, at most 120 ps | slow: all within plan; fast: 4 of 16 pins miss by up to 24.9 ps | `make check-clocks` |
| hold buffers | under 8% of cell area | 1.62% | `make cell-shares` |
| SLVT cells | at most 28% | 2.57% | `make cell-shares` |
| outline | 1.3:1 at 53% | 1.308:1 at 53.06% | `make cell-shares`, sign-off placement |
| routing layers | signals M2 to M7, M8 and M9 for power | M2 to M7 signals, M9 supply pins | sign-off routing |
| static IR drop | within 3% per rail | 2.50% (17.5 mV) | sign-off ir |
| throughput | one line per 4 clk_core cycles or fewer | 3.31 (workload), 3.08 (all raw) | sign-off bench, goals |
| DRC, LVS | clean | clean (kit DRC deck, LVS by metal trace; the macros are black boxes) | sign-off drc, lvs |
| bench, coverage, mutants | all runs pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs pass on RTL and both netlists; coverage 100% lines, 99.6% branches; mutants 26 of 30 and 17 of 20 | sign-off |
| equivalence | layout equal to RTL | equivalent | sign-off equiv, rtl; `make equivalence` |
| size | about 50,000 placed cells | 77,527 placed, 68,565 synthesized | sign-off size, placement |


## Building and testing

The landing check is `make ci`, which `.ci/run` calls. It runs the
reference model's tests, the sign-off command on the RTL and testbench,
the four-state reset check, the flow through placement with the floorplan
and scan checks, the scan shift simulation, the equivalence proof of the
placed netlist, and the early sign-off on the placed design.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis and the layout through placement, into `build/flow/` |
| `make cts`, `route`, `eco`, `final` | clock trees with the skew schedule, routing, the ECO stage, the final database and GDS |
| `make signoff` | the whole sign-off on the final layout |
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
- `doc/integration.rst`: hand-off notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
