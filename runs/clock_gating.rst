Clock gating
============

Release 1.0 clocked each of its 14,796 flops on every edge of its clock.
On the workload at TT its logic (power less macros) took 35.2 mW, three
quarters of it in registers and their clock. Release 1.1 gates the wide
banks that hold their value in most cycles (Specification, Clock gating):
109 gates hold 11,922 flops, and their enables are open in 0.0 to 26% of
the workload's cycles.

Runs
----

Tree stage, chains in curve order (RTL of commit f237aea: gates in the
metadata cache, fetch, response mux and response FIFO). Hold repair after
the tree added 7,311 buffers (5.23% of cell area), against 1,451 on the
release 1.0 layout at the same stage. About 3,800 of them sat on scan
inputs (1,751 in the response FIFO words alone). The chains followed the
Hilbert curve, so neighbours in a chain often hung on different gates,
and a shift path of no logic met the skew between two gated branches. The
stitch now takes the flops of one clock branch as one run (commit
f5468c8).

First layout with all gates (flow of commit f5468c8, RTL of a7ee6e8). The
hold buffers at the tree stage fell to 1,798 (1.31%). The layout reached
GDS with setup +26.2 ps and hold +9.7 ps in the flow's report. The
sign-off command (``--only power,slack,clocks,electrical``, out folder
``build/so-pwr``) gave:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       22 of 22 items passed
   figures: power_mw=78.348 period_ns=1 setup_slack_ns=0.03736 hold_slack_ns=0.009608

Its utilization came out at 53.63%, above the 53% target, because the
growth from synthesis (1.207, from release 1.0) no longer held. The next
run took the measured growth (1.231) but still reached 53.75%: the tap
cells were not in the planned area, hold repair added 800 more buffers,
and with the aspect held within 0.005 of 1.3 no height step of 2.16 um
gave 53%. The growth now counts the taps (1.262), and the aspect may move
by the floorplan check's 0.01.

Release layout (flow of commit 76c1f33, RTL of a7ee6e8). The outline
came out at 215.028 x 164.160 um (1.310:1) and 53.02%. The recording run
of the sign-off command gave SIGNOFF PASS (``runs/signoff.rst``).

Before and after
----------------

Release 1.0 is the layout of commit 3c5d298, release 1.1 that of commit
76c1f33. Power is the sign-off figure on the workload at TT; the macros'
share (60.5 mW both times) rests on typical-only models and is left out
of the logic's figure.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power, total / macros
     - 95.76 / 60.52 mW
     - 78.51 / 60.53 mW
   * - logic (total less macros)
     - 35.24 mW
     - 17.99 mW (-49%, target at most 28.2)
   * - sequential
     - 19.66 mW
     - 6.86 mW
   * - clock network
     - 7.23 mW
     - 3.36 mW
   * - combinational
     - 8.35 mW
     - 7.77 mW
   * - leakage
     - 1.14 mW
     - 1.16 mW
   * - clock gates, flops behind them
     - none
     - 109 gates, 11,922 of 14,796 flops
   * - clock-tree buffers (the tree builder's count)
     - 380
     - 1,122
   * - cells, cell area (placed)
     - 75,592, 11,627.9 um2
     - 64,072, 10,604.3 um2
   * - cells at synthesis
     - 67,356
     - 54,488
   * - setup slack SS, hold slack FF (sign-off)
     - +50.4, +9.1 ps
     - +41.8, +9.5 ps
   * - clk_core insertion (latest flop, SS), skew SS / FF
     - 277.2 ps, 18.0 / 10.6 ps
     - 289.9 ps, 28.7 / 19.1 ps
   * - hold buffers
     - 1.72% of cell area
     - 2.58%
   * - core, die
     - 219.888 x 168.480 um, 224.208 x 172.800 um
     - 215.028 x 164.160 um, 219.348 x 168.480 um

The gated flops no longer toggle their clock pins in idle cycles, and the
enable multiplexers of the gated banks are gone, which took 12,900 cells
out of synthesis. The tree has three times the buffers, because each gate
drives a subtree of its own and the free branches are balanced against
the gate's delay, but most of them sit below a gate and switch only when
it opens. Insertion rose by 13 ps and skew by 11 ps, within their limits.

The first attempt met the power target, so no second one was needed.

Not checked
-----------

- The activity comes from a zero-delay run of the final netlist, so
  glitch power is left out, as in release 1.0.
- The power of the macros and their clocks rests on typical-only models.
- A change of ``scan_en`` with the clocks running is not timed (design
  review G4).
