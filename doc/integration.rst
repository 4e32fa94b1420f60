Integration notes
=================

The block ``dru`` is one flat hard macro of 219.348 x 168.480 um, with two
engines and eight SRAM macros. The controller places two copies, one for
each channel pair. These notes give what the chip level receives and what
it must provide.

The figures come from the release 1.1 layout, the final layout that the
flow of commit 76c1f33 built, and from the hand-off views that
``make gds handoff`` built from it. The views under ``views/`` were
committed from that build at b3de9db. Sign-off figures are those of the
sign-off run of this layout.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the final
database, checks them against each other and writes the result to
``views.txt``. A view that is missing, empty or disagrees with the others
fails the target.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``dru.gds``
     - the flow's stream of the routed DEF with the kit's cell layouts
       (``make gds``), copied
   * - netlist for simulation
     - ``dru.v``
     - written from the final database without physical-only cells (taps,
       fillers, decaps), with scan stitched and the clock trees, schedule
       chains, hold and repair buffers in
   * - netlist for LVS
     - ``dru_lvs.v``
     - the same, with every physical-only cell and the ``VDD`` and ``VSS``
       connections
   * - constraints
     - ``dru_func.sdc``, ``dru_shift.sdc``
     - the block's constraints of each mode in one file, without the
       stand-in driver and load
   * - parasitics
     - ``dru_slow.spef``, ``dru_typical.spef``, ``dru_fast.spef``
     - extraction of the final layout by the layout tool with the
       platform's rules (``rcx_patterns.rules``)
   * - abstract
     - ``dru.lef``
     - outline, pins and blockages of the final layout
   * - timing models
     - ``dru_slow.lib``, ``dru_typical.lib``, ``dru_fast.lib``
     - one Liberty cell per corner, extracted in ``func`` mode from the
       final layout and that corner's parasitics, each in a session with
       only that corner loaded
   * - skew schedule
     - ``schedule.rst``
     - clock insertion and the achieved offsets of the scheduled macro
       clock pins (``make schedule-table``)

The constraints are the block's own, for timing it in its own context
(its netlist and parasitics, with the chip's drivers and loads set at its
pins). They source the sign-off procedures that find the mean clock arrival
at the block's flops. At the chip level the block is timed by its Liberty
views. The timing models are written from ``dru_func.sdc``, so no arc
counts a driving cell at the clock or data pins. The chip's own drivers
and loads take the place of the stand-ins (``BUFx2_ASAP7_75t_R`` on every
input, 4 fF on every output) that the block was closed with.

The LEF and the three Liberty files are committed under ``views/``. The
sign-off configuration lists each of them as a ``[[rebuilt]]`` view, so
sign-off compares the committed copy with the one that ``make handoff``
has just built and fails on any difference.

ASAP7 ships one set of extraction rules, so the three SPEF files hold the
same extraction. The corner is carried by the cell libraries alone.

Pins
----

Signal pins sit on the edges, on M4 on the east and west edges and on M5
on the north and south edges. There are 787 signal pins: 90 north, 310
east, 68 south and 319 west (629 on M4, 158 on M5). Places count from the
block's lower left corner.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
     - direction
     - count
     - place (um)
   * - north
     - M5
     - ``apb_paddr[11:0]``
     - input
     - 12
     - x 20.9 to 26.1
   * - north
     - M5
     - ``apb_penable``
     - input
     - 1
     - x 19.7
   * - north
     - M5
     - ``apb_pprot[2:0]``
     - input
     - 3
     - x 4.0 to 4.2
   * - north
     - M5
     - ``apb_prdata[31:0]``
     - output
     - 32
     - x 20.2 to 25.9
   * - north
     - M5
     - ``apb_pready``
     - output
     - 1
     - x 19.4
   * - north
     - M5
     - ``apb_psel``
     - input
     - 1
     - x 19.6
   * - north
     - M5
     - ``apb_pslverr``
     - output
     - 1
     - x 25.5
   * - north
     - M5
     - ``apb_pstrb[3:0]``
     - input
     - 4
     - x 20.7 to 24.1
   * - north
     - M5
     - ``apb_pwdata[31:0]``
     - input
     - 32
     - x 18.2 to 24.0
   * - north
     - M5
     - ``apb_pwrite``
     - input
     - 1
     - x 18.1
   * - north
     - M5
     - ``pclk``
     - input
     - 1
     - x 18.0
   * - north
     - M5
     - ``presetn``
     - input
     - 1
     - x 17.9
   * - east
     - M4
     - ``mem_req_addr[33:0]``
     - output
     - 34
     - y 67.5 to 77.5
   * - east
     - M4
     - ``mem_req_ready``
     - input
     - 1
     - y 70.3
   * - east
     - M4
     - ``mem_req_tag[7:0]``
     - output
     - 8
     - y 66.0 to 69.5
   * - east
     - M4
     - ``mem_req_valid``
     - output
     - 1
     - y 70.7
   * - east
     - M4
     - ``mem_rsp_beat``
     - input
     - 1
     - y 81.4
   * - east
     - M4
     - ``mem_rsp_data[255:0]``
     - input
     - 256
     - y 53.9 to 111.1
   * - east
     - M4
     - ``mem_rsp_tag[7:0]``
     - input
     - 8
     - y 59.4 to 90.6
   * - east
     - M4
     - ``mem_rsp_valid``
     - input
     - 1
     - y 61.5
   * - south
     - M5
     - ``clk_core``
     - input
     - 1
     - x 109.7
   * - south
     - M5
     - ``rst_core_n``
     - input
     - 1
     - x 84.2
   * - south
     - M5
     - ``scan_en``
     - input
     - 1
     - x 76.0
   * - south
     - M5
     - ``scan_in[31:0]``
     - input
     - 32
     - x 4.0 to 215.2
   * - south
     - M5
     - ``scan_mode``
     - input
     - 1
     - x 56.0
   * - south
     - M5
     - ``scan_out[31:0]``
     - output
     - 32
     - x 56.2 to 59.3
   * - west
     - M4
     - ``clk_cxl``
     - input
     - 1
     - y 91.6
   * - west
     - M4
     - ``host_req_page[31:0]``
     - input
     - 32
     - y 79.0 to 96.7
   * - west
     - M4
     - ``host_req_ready``
     - output
     - 1
     - y 64.1
   * - west
     - M4
     - ``host_req_seg[1:0]``
     - input
     - 2
     - y 72.0 to 76.8
   * - west
     - M4
     - ``host_req_tag[7:0]``
     - input
     - 8
     - y 70.2 to 77.6
   * - west
     - M4
     - ``host_req_valid``
     - input
     - 1
     - y 66.3
   * - west
     - M4
     - ``host_rsp_beat``
     - output
     - 1
     - y 61.7
   * - west
     - M4
     - ``host_rsp_data[255:0]``
     - output
     - 256
     - y 27.7 to 91.7
   * - west
     - M4
     - ``host_rsp_last``
     - output
     - 1
     - y 61.1
   * - west
     - M4
     - ``host_rsp_line[3:0]``
     - output
     - 4
     - y 59.8 to 60.5
   * - west
     - M4
     - ``host_rsp_poison``
     - output
     - 1
     - y 61.5
   * - west
     - M4
     - ``host_rsp_ready``
     - input
     - 1
     - y 61.6
   * - west
     - M4
     - ``host_rsp_tag[7:0]``
     - output
     - 8
     - y 53.0 to 57.3
   * - west
     - M4
     - ``host_rsp_valid``
     - output
     - 1
     - y 62.4
   * - west
     - M4
     - ``rst_cxl_n``
     - input
     - 1
     - y 56.1

Clocks
------

Each clock enters at one pin and drives its own tree. The insertion
delays below count from the clock pin, with an ideal edge at the pin and
no driver, on extracted wires. The chip's clock slew adds to them as the
timing models' ``clock_tree_path`` tables give (about 6 ps for a 20 ps
slew at the slow corner).

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - flops
     - mean insertion, slow / fast (ps)
     - spread, slow / fast (ps)
   * - ``clk_core``
     - south, M5, x 109.7
     - 1.0 GHz, the DDR5 controller's clock
     - 13,712
     - 255.8 / 155.8
     - 246.8 to 275.4 / 148.3 to 167.4
   * - ``clk_cxl``
     - west, M4, y 91.6
     - 1.0 GHz from the link PLL, asynchronous
     - 941
     - 233.3 / 145.6
     - 223.6 to 238.2 / 140.7 to 149.6
   * - ``pclk``
     - north, M5, x 18.0
     - 100 MHz, asynchronous
     - 143
     - 130.7 / 79.3
     - 128.9 to 131.6 / 78.7 to 80.3

The port budgets count from the mean clock arrival at the block's flops,
so the chip must balance the flops that talk to the block against the
mean insertion of the block's clock, not against its clock pin. For
``clk_core`` that is the clock at the pin plus 255.8 ps at the slow corner
and 155.8 ps at the fast one, and for ``clk_cxl`` the pin plus 233.3 ps and
145.6 ps. The memory port is synchronous with the DDR5 controller, so this
balance sets the controller's margin on that port. The timing models give
the range of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path``, at a clock slew of 0:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``clk_core``
     - 209.7 to 284.3
     - 159.6 to 211.6
     - 132.1 to 172.1
   * - ``clk_cxl``
     - 219.8 to 242.4
     - 167.9 to 184.8
     - 138.4 to 152.3
   * - ``pclk``
     - 125.6 to 134.6
     - 94.8 to 100.4
     - 77.2 to 82.0

With the sign-off stand-in driver on the clock pin, ``make check-clocks``
measures a mean ``clk_core`` insertion of 270.2 ps at the slow corner and
162.5 ps at the fast one. It passes on the final database with these
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - latest ``clk_core`` flop outside the schedule
     - 289.9 ps
     - 174.1 ps
     - 350 ps
   * - ``clk_core`` skew outside the schedule
     - 28.7 ps
     - 19.1 ps
     - 80 ps
   * - farthest port register from its clock's mean (``clk_core``,
       ``clk_cxl``, ``pclk``)
     - 6.9, 9.7, 1.9 ps
     - 5.8, 4.9, 1.1 ps
     - 30 ps
   * - scheduled pins off plan by more than 15 ps
     - 0
     - 0
     - 0

Clock gates
~~~~~~~~~~~

The trees hold 109 integrated clock gates, each the kit's
``ICGx2_ASAP7_75t_L`` inside the wrapper ``dru_clock_gate``, which clock
the register banks that the specification (Clock gating) lists.
``make check-clocks`` traces every flop through the gates to its clock
pin and counts them:

.. list-table::
   :header-rows: 1

   * - clock
     - gates
     - flops behind the gates
     - flops in all
   * - ``clk_core``
     - 98
     - 11,266
     - 13,712
   * - ``clk_cxl``
     - 9
     - 592
     - 941
   * - ``pclk``
     - 2
     - 64
     - 143

The gates are part of the block's trees. The insertion delays and
spreads above and the timing models' ``clock_tree_path`` tables count
through them, so the chip's clock tree must treat each clock pin as one
sink with those figures and must not treat the block's gates specially.
The gates' enable checks are inside the block and were met when the
block was closed. The port registers of ``clk_core`` and ``clk_cxl`` are
on the free clock. On ``pclk`` the count read data and the invalidation
page are gated, and the port register figures above include them.

The test enable of every gate is ``scan_en``, so every gate is open in
``shift`` (Scan).

Skew schedule
~~~~~~~~~~~~~

The chunk banks and the engines' history macros are clocked early, and
the metadata SRAMs with the flops. The plan (``flow/clocks.tcl``) is 0 ps
at both corners for the metadata SRAMs, -35 ps at the slow corner and
-20 ps at the fast one for the chunk banks, -15 and -10 ps for the history
read clocks and -60 and -35 ps for the history write clocks. It was
derived from the setup and hold slacks of the placed design, as the run
record Skew schedule of the two-engine design gives. Hold into the chunk
banks and the history write ports sets the offsets. Every group has setup
to spare both ways.

Offsets count from the mean ``clk_core`` insertion of the flops, in ps,
from the clock pin without a driver. A pin meets its plan within 15 ps.
Every pin meets it at both corners, the farthest by 14.2 ps (the write
clock of engine 1's odd history macro, slow corner). The table was
generated by ``make schedule-table`` from the final database of the
release build. ``make check-clocks`` on the same database, with the
stand-in driver, gives the same offsets to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - group
     - clock pin
     - plan, slow
     - latency, slow
     - offset, slow
     - plan, fast
     - latency, fast
     - offset, fast
     - result
   * - flops
     - mean of 13712 clk_core flops
     - 0
     - 255.8
     - 0.0
     - 0
     - 155.8
     - 0.0
     -
   * - meta_sram
     - ``u_meta_cache.u_tag_ram.u_macro/clk``
     - 0
     - 259.8
     - 4.1
     - 0
     - 160.4
     - 4.6
     - met
   * - meta_sram
     - ``u_meta_cache.u_entry_ram.u_macro/clk``
     - 0
     - 256.9
     - 1.1
     - 0
     - 157.1
     - 1.4
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank0.u_macro/clk``
     - -35
     - 223.2
     - -32.5
     - -20
     - 142.6
     - -13.2
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank1.u_macro/clk``
     - -35
     - 216.1
     - -39.7
     - -20
     - 135.6
     - -20.2
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 242.7
     - -13.1
     - -10
     - 149.6
     - -6.2
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 238.8
     - -17.0
     - -10
     - 146.5
     - -9.3
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 244.9
     - -10.9
     - -10
     - 150.6
     - -5.2
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 243.7
     - -12.1
     - -10
     - 148.9
     - -6.8
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 197.4
     - -58.4
     - -35
     - 122.9
     - -32.8
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 196.6
     - -59.1
     - -35
     - 124.1
     - -31.7
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 204.9
     - -50.8
     - -35
     - 127.0
     - -28.8
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 209.9
     - -45.8
     - -35
     - 129.4
     - -26.4
     - met

Resets
------

The three resets are asynchronous and active low. Each is synchronized
inside the block by two flops in every domain that uses it, so the chip
needs no synchronizer of its own, but must hold each reset low for at
least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum low time
     - clears
   * - ``rst_core_n``
     - south, M5, x 84.2
     - 16 ns
     - the core units, counters and both FIFOs
   * - ``rst_cxl_n``
     - west, M4, y 56.1
     - 16 ns
     - the host port and both FIFOs
   * - ``presetn``
     - north, M5, x 17.9
     - 40 ns
     - the APB registers

``rst_core_n`` must be the DDR5 controller's own reset, so that no read
returns after a core reset for a request issued before it. The interface
note (Resets) gives what each reset does alone, and the specification of
the host port, FIFOs, resets and control (Minimum reset lengths) derives
the lengths.

The block bounds the wire from each reset pin to the first synchronizer
stage by one period of its clock (1 ns for ``rst_core_n`` and
``rst_cxl_n``, 10 ns for ``presetn``). The timing models carry each reset
pin as a setup arc to its own clock, as for a synchronous input
(``rst_cxl_n`` to ``clk_cxl``: -62.0 ps at the slow corner). Since the
pins are asynchronous, the chip may except these arcs once its reset tree
meets the minimum lengths above.

Scan
----

Thirty-two chains run from ``scan_in[i]`` to ``scan_out[i]``, each in one
clock domain and none ending on a synchronizer's first stage. The lengths
are those that the placement stage printed when it stitched the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 28
     - ``clk_core``
     - 473 (472 on chains 0, 3, 6, 9, 12, 16, 19, 22 and 25), 13,708 in all
   * - 29, 30
     - ``clk_cxl``
     - 468, 469
   * - 31
     - ``pclk``
     - 141

Every ASAP7 scan flop has only an inverted output, so a chain inverts the
data once per flop. The ``scan_in`` pins are spread along the south edge
(x 4.0 to 215.2), and the ``scan_out`` pins are grouped at x 56.2 to
59.3. In functional use the chip ties ``scan_en`` and ``scan_mode`` to 0.

In ``shift`` mode the tester drives ``scan_en`` and ``scan_mode`` to 1 and
clocks all three clocks at 10 ns. ``scan_en`` selects the chain input of
every flop, holds the SRAMs' enables off and opens every clock gate, so
each chain shifts through its gated flops. In capture ``scan_en`` is 0 and
the gates follow their functional enables. ``scan_en`` and ``scan_mode``
must change only while the clocks are stopped or run from the tester,
since their change is not timed against the gates' latches, and
functional use after test begins with all three resets. ``scan_mode`` bypasses every
reset synchronizer with its pin, except the memory port's own synchronizer
of ``rst_core_n``, and takes the reset gates off the host port, so the
resets reach the flops directly and are timed like data. The memory port's
synchronizer has no bypass: in test mode ``mem_req_valid`` is gated by its
two flops, which are clocked and on the scan chains like any other.
Every scan port and reset is then budgeted 4 ns from its domain's clock.

Power
-----

The supplies are ``VDD`` and ``VSS``, both pins on the M9 straps of the
block's mesh. The straps are 1.6 um wide and run vertically from y 2.151
to y 166.329, each net's at a pitch of 10.8 um. Each net has 20 straps,
the first of ``VSS`` at x 6.76 and the first of ``VDD`` at x 9.36. The
grid below them:

- M1 and M2 rails along the rows,
- M5 and M6 straps at a pitch of 5.4 um, and M5 straps at 2.16 um over each
  macro, which reach the macros' M4 supply pins,
- an M8 and M9 mesh of 1.6 um straps at 10.8 um, which carries only
  power. M7 is left to signals, and the M6 straps drop from the M9 straps
  through stacked vias.

The block takes 3% of the supply per rail for its own static drop. With
both rails fed ideally at every M9 strap, the sign-off run (the recording
run on this layout) measured 2.33% (16.3 mV) on ``VDD`` and 2.36% (16.5 mV) on
``VSS``, at 78.5 mW of the sign-off workload and 3 mW for each
256x128 and history macro and 6 mW for the 256x256. The drops of the two
levels add, so the chip must keep its own drop to the M9 straps within
what is left of its limit after these 3%.

Routing blockages
-----------------

The abstract blocks M1 to M9 over the whole outline, and the threshold
implant layers too. The chip routes no signal over the block and reaches
it only at its pins. Signals inside use M2 to M7, and M8 holds the block's
own mesh. The chip joins ``VDD`` and ``VSS`` on the M9 straps, by straps
that land on them or by a grid of its own that connects to them.

Port budgets
------------

The block was closed with these budgets, which count from the mean clock
arrival at the block's flops. The chip gets the budget for its part of
each path. An input must reach the pin within the budget after the clock
edge, and an output is valid at the pin the budget before the next edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay, func
     - shift
   * - host (``host_*``)
     - west
     - ``clk_cxl``
     - 450 ps
     - 4 ns
   * - memory (``mem_*``)
     - east
     - ``clk_core``
     - 650 ps
     - 4 ns
   * - APB (``apb_*``)
     - north
     - ``pclk``
     - 4 ns
     - 4 ns
   * - scan chains 0 to 30
     - south
     - ``clk_core``, ``clk_cxl``
     - 500 ps, held static
     - 4 ns
   * - scan chain 31
     - south
     - ``pclk``
     - 4 ns, held static
     - 4 ns

Every minimum delay is 0. The memory port's 650 ps covers the wire across
the die to the DDR5 controller's PHY, so the two must be floorplanned
with that in mind. Crossings between the three clocks are bounded inside
the block by one period of the faster clock, with no hold check, and each
exception carries its reason in the constraints. The timing models leave
out exceptions with ``-to`` or ``-through``, which are the crossing bounds,
so a path from a pin to a flop of another clock would be timed there as a
synchronous one, tighter than in the block's own timing.

Some arcs of the timing models, at the smallest slew and load. A late
figure is the larger of the model's rising and falling delays, and a
check the larger of its two constraints.

.. list-table::
   :header-rows: 1

   * - arc
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``clk_cxl`` to ``host_rsp_valid``, late
     - 443.2
     - 323.9
     - 255.7
   * - ``clk_core`` to ``mem_req_valid``, late
     - 483.5
     - 351.5
     - 281.2
   * - ``pclk`` to ``apb_pready``, late
     - 388.6
     - 276.3
     - 215.4
   * - ``mem_rsp_valid`` hold to ``clk_core``
     - 151.4
     - 113.7
     - 98.8
   * - ``host_req_valid`` setup to ``clk_cxl``
     - -79.7
     - -71.0
     - -61.4

Cells and area
--------------

``make cell-shares`` on the final database gives the cell counts and the
two shares that the specification limits. Fillers and decaps are not
counted as cells.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - limit
   * - standard cells
     - 64,072 cells, 10,604.3 um2
     -
   * - SLVT cells
     - 3,562, 5.56% of cells
     - at most 28%
   * - hold buffers
     - 3,386, 273.8 um2, 2.58% of cell area
     - under 8%
   * - tap cells
     - 5,822 cells, 169.8 um2
     -
   * - macros
     - 8, 7,942.8 um2
     -
   * - core
     - 215.028 x 164.160 um (aspect 1.310)
     - 1.3:1
   * - die
     - 219.348 x 168.480 um
     -
   * - utilization
     - 53.02% (cells, taps and macros over the core)
     - 53%

Estimates and open points
-------------------------

- The SRAM macros have a typical view only, which stands in at every
  corner, with a wider derate (0.90 early, 1.10 late) than the cells.
  Every figure that rests on them is an estimate: arcs through a macro,
  the skew schedule's offsets, power and the IR drop. Each Liberty file
  says so in its ``comment``.
- The macros have no layout in the kit, so they are empty cells in the
  GDS. The chip must merge the real memories' layouts.
- The parasitics are the layout tool's extraction. The technology LEF
  gives no resistance for M8 and M9, so the extraction estimates it from
  the layers' sizes. Only the supply mesh uses those layers. On these
  parasitics the worst setup slack reads 31.3, 131.3 and 165.4 ps at the
  slow, typical and fast corners, and the worst hold slack 27.0, 15.7 and
  9.7 ps. On its own extraction, sign-off measured a worst setup slack of
  +41.8 ps at the slow corner and a worst hold slack of
  +9.5 ps at the fast one.
