Integration notes
=================

The block ``dru`` is one flat hard macro of 224.208 x 172.800 um, with two
engines and eight SRAM macros. The controller places two copies, one for
each channel pair. These notes give what the chip level receives and what
it must provide.

The figures come from the final layout of a clean build of commit
3c5d298, the release's flow, and from the hand-off views that
``make gds handoff`` built from it. The views under ``views/`` were
committed from that build at 699f3e5. Sign-off figures are those of the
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
     - x 20.5 to 25.5
   * - north
     - M5
     - ``apb_penable``
     - input
     - 1
     - x 24.6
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
     - x 21.1 to 26.1
   * - north
     - M5
     - ``apb_pready``
     - output
     - 1
     - x 24.9
   * - north
     - M5
     - ``apb_psel``
     - input
     - 1
     - x 23.7
   * - north
     - M5
     - ``apb_pslverr``
     - output
     - 1
     - x 23.6
   * - north
     - M5
     - ``apb_pstrb[3:0]``
     - input
     - 4
     - x 20.9 to 23.4
   * - north
     - M5
     - ``apb_pwdata[31:0]``
     - input
     - 32
     - x 18.2 to 23.2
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
     - y 69.7 to 79.8
   * - east
     - M4
     - ``mem_req_ready``
     - input
     - 1
     - y 67.7
   * - east
     - M4
     - ``mem_req_tag[7:0]``
     - output
     - 8
     - y 67.9 to 70.5
   * - east
     - M4
     - ``mem_req_valid``
     - output
     - 1
     - y 65.7
   * - east
     - M4
     - ``mem_rsp_beat``
     - input
     - 1
     - y 73.5
   * - east
     - M4
     - ``mem_rsp_data[255:0]``
     - input
     - 256
     - y 63.5 to 119.7
   * - east
     - M4
     - ``mem_rsp_tag[7:0]``
     - input
     - 8
     - y 72.8 to 77.3
   * - east
     - M4
     - ``mem_rsp_valid``
     - input
     - 1
     - y 77.5
   * - south
     - M5
     - ``clk_core``
     - input
     - 1
     - x 112.1
   * - south
     - M5
     - ``rst_core_n``
     - input
     - 1
     - x 92.7
   * - south
     - M5
     - ``scan_en``
     - input
     - 1
     - x 92.1
   * - south
     - M5
     - ``scan_in[31:0]``
     - input
     - 32
     - x 4.0 to 220.1
   * - south
     - M5
     - ``scan_mode``
     - input
     - 1
     - x 56.6
   * - south
     - M5
     - ``scan_out[31:0]``
     - output
     - 32
     - x 111.5 to 114.4
   * - west
     - M4
     - ``clk_cxl``
     - input
     - 1
     - y 81.6
   * - west
     - M4
     - ``host_req_page[31:0]``
     - input
     - 32
     - y 84.3 to 125.5
   * - west
     - M4
     - ``host_req_ready``
     - output
     - 1
     - y 73.9
   * - west
     - M4
     - ``host_req_seg[1:0]``
     - input
     - 2
     - y 81.8 to 83.1
   * - west
     - M4
     - ``host_req_tag[7:0]``
     - input
     - 8
     - y 76.2 to 82.2
   * - west
     - M4
     - ``host_req_valid``
     - input
     - 1
     - y 74.0
   * - west
     - M4
     - ``host_rsp_beat``
     - output
     - 1
     - y 55.8
   * - west
     - M4
     - ``host_rsp_data[255:0]``
     - output
     - 256
     - y 29.4 to 98.0
   * - west
     - M4
     - ``host_rsp_last``
     - output
     - 1
     - y 55.1
   * - west
     - M4
     - ``host_rsp_line[3:0]``
     - output
     - 4
     - y 53.7 to 54.2
   * - west
     - M4
     - ``host_rsp_poison``
     - output
     - 1
     - y 55.6
   * - west
     - M4
     - ``host_rsp_ready``
     - input
     - 1
     - y 56.5
   * - west
     - M4
     - ``host_rsp_tag[7:0]``
     - output
     - 8
     - y 48.5 to 57.4
   * - west
     - M4
     - ``host_rsp_valid``
     - output
     - 1
     - y 56.2
   * - west
     - M4
     - ``rst_cxl_n``
     - input
     - 1
     - y 54.4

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
     - south, M5, x 112.1
     - 1.0 GHz, the DDR5 controller's clock
     - 13,712
     - 249.1 / 158.5
     - 238.0 to 256.0 / 151.9 to 162.4
   * - ``clk_cxl``
     - west, M4, y 81.6
     - 1.0 GHz from the link PLL, asynchronous
     - 941
     - 189.8 / 123.5
     - 184.6 to 194.3 / 118.2 to 127.0
   * - ``pclk``
     - north, M5, x 18.0
     - 100 MHz, asynchronous
     - 143
     - 60.8 / 38.7
     - 59.2 to 61.7 / 37.8 to 39.4

The port budgets count from the mean clock arrival at the block's flops,
so the chip must balance the flops that talk to the block against the
mean insertion of the block's clock, not against its clock pin. For
``clk_core`` that is the clock at the pin plus 249.1 ps at the slow corner
and 158.5 ps at the fast one, and for ``clk_cxl`` the pin plus 189.8 ps and
123.5 ps. The memory port is synchronous with the DDR5 controller, so this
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
     - 209.2 to 262.0
     - 163.1 to 200.7
     - 135.8 to 166.2
   * - ``clk_cxl``
     - 181.1 to 197.8
     - 139.8 to 153.8
     - 116.1 to 129.3
   * - ``pclk``
     - 58.1 to 63.3
     - 44.6 to 48.6
     - 37.0 to 40.3

With the sign-off stand-in driver on the clock pin, ``make check-clocks``
measures a mean ``clk_core`` insertion of 270.4 ps at the slow corner and
167.7 ps at the fast one. It passes on the final database with these
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - latest ``clk_core`` flop outside the schedule
     - 277.2 ps
     - 171.6 ps
     - 350 ps
   * - ``clk_core`` skew outside the schedule
     - 18.0 ps
     - 10.6 ps
     - 80 ps
   * - farthest port register from its clock's mean (``clk_core``,
       ``clk_cxl``, ``pclk``)
     - 6.0, 5.2, 1.6 ps
     - 5.3, 5.2, 1.0 ps
     - 30 ps
   * - scheduled pins off plan by more than 15 ps
     - 0
     - 0
     - 0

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
Every pin meets it at both corners, the farthest by 4.8 ps (the metadata
tag SRAM's clock, slow corner). The table was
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
     - 249.1
     - 0.0
     - 0
     - 158.5
     - 0.0
     -
   * - meta_sram
     - ``u_meta_cache.u_tag_ram.u_macro/clk``
     - 0
     - 244.3
     - -4.8
     - 0
     - 158.0
     - -0.4
     - met
   * - meta_sram
     - ``u_meta_cache.u_entry_ram.u_macro/clk``
     - 0
     - 247.3
     - -1.8
     - 0
     - 157.2
     - -1.3
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank0.u_macro/clk``
     - -35
     - 212.4
     - -36.7
     - -20
     - 139.0
     - -19.5
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank1.u_macro/clk``
     - -35
     - 215.8
     - -33.3
     - -20
     - 138.1
     - -20.3
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 231.3
     - -17.8
     - -10
     - 150.0
     - -8.5
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 233.5
     - -15.6
     - -10
     - 148.7
     - -9.8
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 235.2
     - -13.9
     - -10
     - 148.7
     - -9.8
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 233.3
     - -15.8
     - -10
     - 150.0
     - -8.5
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 187.9
     - -61.2
     - -35
     - 121.6
     - -36.9
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 186.5
     - -62.5
     - -35
     - 120.9
     - -37.6
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 191.4
     - -57.6
     - -35
     - 124.5
     - -33.9
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 189.5
     - -59.6
     - -35
     - 123.4
     - -35.1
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
     - south, M5, x 92.7
     - 16 ns
     - the core units, counters and both FIFOs
   * - ``rst_cxl_n``
     - west, M4, y 54.4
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
(``rst_cxl_n`` to ``clk_cxl``: -18.5 ps at the slow corner). Since the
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
(x 4.0 to 220.1), and the ``scan_out`` pins are grouped at x 111.5 to
114.4. In functional use the chip ties ``scan_en`` and ``scan_mode`` to 0.

In ``shift`` mode the tester drives ``scan_en`` and ``scan_mode`` to 1 and
clocks all three clocks at 10 ns. ``scan_en`` selects the chain input of
every flop, holds the SRAMs' enables off and opens every clock gate, so
each chain shifts through its gated flops. In capture ``scan_en`` is 0 and
the gates follow their functional enables. ``scan_en`` and ``scan_mode``
must change only while the clocks are stopped or run from the tester,
since their change is not timed against the gates' latches, and
functional use after test begins with all three resets. ``scan_mode`` bypasses every
reset synchronizer with its pin and takes the reset gates off the host
port, so the resets reach the flops directly and are timed like data.
Every scan port and reset is then budgeted 4 ns from its domain's clock.

Power
-----

The supplies are ``VDD`` and ``VSS``, both pins on the M9 straps of the
block's mesh. The straps are 1.6 um wide and run vertically from y 2.151
to y 170.649, each net's at a pitch of 10.8 um. Each net has 20 straps,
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
run on this layout) measured 2.29% (16.0 mV) on ``VDD`` and 2.32% (16.2 mV) on
``VSS``, at 95.8 mW of the sign-off workload and 3 mW for each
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
     - 403.8
     - 299.9
     - 240.9
   * - ``clk_core`` to ``mem_req_valid``, late
     - 469.2
     - 350.0
     - 282.6
   * - ``pclk`` to ``apb_pready``, late
     - 315.3
     - 225.2
     - 174.2
   * - ``mem_rsp_valid`` hold to ``clk_core``
     - 175.7
     - 135.1
     - 114.9
   * - ``host_req_valid`` setup to ``clk_cxl``
     - -29.3
     - -36.9
     - -36.8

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
     - 75,592 cells, 11,627.9 um2
     -
   * - SLVT cells
     - 1,829, 2.42% of cells
     - at most 28%
   * - hold buffers
     - 2,384, 199.8 um2, 1.72% of cell area
     - under 8%
   * - tap cells
     - 5,918 cells, 172.6 um2
     -
   * - macros
     - 8, 7,942.8 um2
     -
   * - core
     - 219.888 x 168.480 um (aspect 1.305)
     - 1.3:1
   * - die
     - 224.208 x 172.800 um
     -
   * - utilization
     - 53.29% (cells, taps and macros over the core)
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
  parasitics the worst setup slack reads 38.5, 136.4 and 176.6 ps at the
  slow, typical and fast corners, and the worst hold slack 24.8, 15.4 and
  9.3 ps. On its own extraction, sign-off measured a worst setup slack of
  +50.4 ps at the slow corner and a worst hold slack of
  +9.1 ps at the fast one.
