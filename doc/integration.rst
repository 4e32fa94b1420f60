Integration notes
=================

The block ``dru`` is one flat hard macro of 219.564 x 170.640 um, with two
engines and eight SRAM macros. The figures in these notes are those of
the release 1.4 layout, with ``clk_core`` at 833 ps: the final layout that
the flow of commit cc9dd6a built from the RTL of commit 4c902c6, and the
hand-off views that ``make gds handoff`` built from it, committed under
``views/`` at 8289dd2. Sign-off figures are those of the sign-off run of
this layout.

The controller places two copies, one for each channel pair. These notes
give what the chip level receives and what it must provide.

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
     - extraction of the final DEF by the open extractor (OpenROAD's
       ``extract_parasitics``) with the platform's rules
       (``rcx_patterns.rules``) and the kit's via resistances from its
       ``setRC.tcl``, as sign-off extracts (``flow/layout_spef.tcl``)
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

The LEF, the three Liberty files and the constraints of both modes are
committed under ``views/``. The sign-off configuration lists the LEF and
the Liberty files as ``[[rebuilt]]`` views, so sign-off compares the
committed copy with the one that ``make handoff`` has just built and fails
on any difference. The two SDC files are not compared.

Both SDC files take the ``clk_core`` period from ``CORE_PERIOD`` in the
environment, 833 ps when it is not set, so the chip can time the 1.0 GHz
grade with ``CORE_PERIOD=1000``. The ``clk_cxl`` period comes from
``CXL_PERIOD`` in the same way and is 1000 ps when it is not set (Clocks).

ASAP7 ships one set of extraction rules, so the three SPEF files hold the
same extraction. The corner is carried by the cell libraries alone. The
parasitics are extracted as sign-off extracts them, so the views and
sign-off read the same wires. ``dru_slow.spef`` was compared by ``diff``
with the SS parasitics that sign-off extracted from the same layout, with
the ``*DATE`` line dropped from both, and the two are equal (153,666,909
bytes each).

Pins
----

Signal pins sit on the edges, on M4 on the east and west edges and on M5
on the north and south edges. There are 787 signal pins: 90 north, 310
east, 68 south and 319 west (629 on M4, 158 on M5). Places count from the
block's lower left corner. The table is ``pins.rst``, which
``make handoff`` writes from the abstract.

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
     - x 19.9 to 25.8
   * - north
     - M5
     - ``apb_penable``
     - input
     - 1
     - x 21.9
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
     - x 20.5 to 26.1
   * - north
     - M5
     - ``apb_pready``
     - output
     - 1
     - x 24.4
   * - north
     - M5
     - ``apb_psel``
     - input
     - 1
     - x 21.7
   * - north
     - M5
     - ``apb_pslverr``
     - output
     - 1
     - x 24.1
   * - north
     - M5
     - ``apb_pstrb[3:0]``
     - input
     - 4
     - x 23.0 to 23.8
   * - north
     - M5
     - ``apb_pwdata[31:0]``
     - input
     - 32
     - x 18.1 to 24.0
   * - north
     - M5
     - ``apb_pwrite``
     - input
     - 1
     - x 18.0
   * - north
     - M5
     - ``pclk``
     - input
     - 1
     - x 17.9
   * - north
     - M5
     - ``presetn``
     - input
     - 1
     - x 26.0
   * - east
     - M4
     - ``mem_req_addr[33:0]``
     - output
     - 34
     - y 76.9 to 83.0
   * - east
     - M4
     - ``mem_req_ready``
     - input
     - 1
     - y 76.8
   * - east
     - M4
     - ``mem_req_tag[7:0]``
     - output
     - 8
     - y 76.2 to 78.2
   * - east
     - M4
     - ``mem_req_valid``
     - output
     - 1
     - y 74.8
   * - east
     - M4
     - ``mem_rsp_beat``
     - input
     - 1
     - y 85.1
   * - east
     - M4
     - ``mem_rsp_data[255:0]``
     - input
     - 256
     - y 54.6 to 107.5
   * - east
     - M4
     - ``mem_rsp_tag[7:0]``
     - input
     - 8
     - y 73.7 to 92.3
   * - east
     - M4
     - ``mem_rsp_valid``
     - input
     - 1
     - y 73.6
   * - south
     - M5
     - ``clk_core``
     - input
     - 1
     - x 109.8
   * - south
     - M5
     - ``rst_core_n``
     - input
     - 1
     - x 58.4
   * - south
     - M5
     - ``scan_en``
     - input
     - 1
     - x 73.6
   * - south
     - M5
     - ``scan_in[31:0]``
     - input
     - 32
     - x 4.0 to 215.4
   * - south
     - M5
     - ``scan_mode``
     - input
     - 1
     - x 48.2
   * - south
     - M5
     - ``scan_out[31:0]``
     - output
     - 32
     - x 55.2 to 58.3
   * - west
     - M4
     - ``clk_cxl``
     - input
     - 1
     - y 100.8
   * - west
     - M4
     - ``host_req_page[31:0]``
     - input
     - 32
     - y 82.4 to 106.8
   * - west
     - M4
     - ``host_req_ready``
     - output
     - 1
     - y 60.6
   * - west
     - M4
     - ``host_req_seg[1:0]``
     - input
     - 2
     - y 76.7 to 77.5
   * - west
     - M4
     - ``host_req_tag[7:0]``
     - input
     - 8
     - y 74.3 to 81.2
   * - west
     - M4
     - ``host_req_valid``
     - input
     - 1
     - y 69.2
   * - west
     - M4
     - ``host_rsp_beat``
     - output
     - 1
     - y 55.6
   * - west
     - M4
     - ``host_rsp_data[255:0]``
     - output
     - 256
     - y 31.6 to 87.8
   * - west
     - M4
     - ``host_rsp_last``
     - output
     - 1
     - y 55.0
   * - west
     - M4
     - ``host_rsp_line[3:0]``
     - output
     - 4
     - y 53.6 to 54.5
   * - west
     - M4
     - ``host_rsp_poison``
     - output
     - 1
     - y 54.9
   * - west
     - M4
     - ``host_rsp_ready``
     - input
     - 1
     - y 55.7
   * - west
     - M4
     - ``host_rsp_tag[7:0]``
     - output
     - 8
     - y 49.8 to 53.4
   * - west
     - M4
     - ``host_rsp_valid``
     - output
     - 1
     - y 56.1
   * - west
     - M4
     - ``rst_cxl_n``
     - input
     - 1
     - y 53.8

Clocks
------

``clk_core`` is released at 833 ps, the 1.2 GHz grade (Specification,
Speed grade). The same layout meets the 1.0 GHz grade.

The link runs ``clk_cxl`` at 1000 ps, and the flow and the hand-off
constraints keep that period by default. Sign-off times the block with
``clk_cxl`` at 831 ps, 0.998 of the ``clk_core`` period, which the
sign-off configuration sets through ``CXL_PERIOD`` in the constraints.
The power workload of the locked testbench runs ``clk_cxl`` at that ratio
to ``clk_core``, and the power check allows no clock faster than the
constraints. This is stricter than the link needs, and the chip times the
block at 1000 ps.

Each clock enters at one pin and drives its own tree. The insertion
delays below count from the clock pin, with an ideal edge at the pin and
no driver, on extracted wires, as ``schedule.rst`` of ``make handoff``
gives them. The chip's clock slew adds to them as the timing models'
``clock_tree_path`` tables give (about 5 ps for a 20 ps slew at the slow
corner).

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - flops
     - mean insertion, slow / fast (ps)
     - spread, slow / fast (ps)
   * - ``clk_core``
     - south, M5, x 109.8
     - 1.2 GHz (833 ps), the DDR5 controller's clock
     - 13,841
     - 220.2 / 147.2
     - 203.5 to 237.3 / 137.7 to 155.7
   * - ``clk_cxl``
     - west, M4, y 100.8
     - 1.0 GHz from the link PLL, asynchronous
     - 941
     - 130.6 / 86.8
     - 119.3 to 134.7 / 76.6 to 91.6
   * - ``pclk``
     - north, M5, x 17.9
     - 100 MHz, asynchronous
     - 143
     - 94.7 / 62.0
     - 92.1 to 98.2 / 60.0 to 64.3

The port budgets count from the mean clock arrival at the block's flops,
so the chip must balance the flops that talk to the block against the
mean insertion of the block's clock, not against its clock pin. For
``clk_core`` that is the clock at the pin plus 220.2 ps at the slow corner
and 147.2 ps at the fast one, and for ``clk_cxl`` the pin plus 130.6 ps and
86.8 ps. The memory port is synchronous with the DDR5 controller, so this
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
     - 183.3 to 243.5
     - 145.7 to 189.1
     - 125.8 to 160.0
   * - ``clk_cxl``
     - 118.5 to 138.8
     - 91.2 to 109.7
     - 76.4 to 94.7
   * - ``pclk``
     - 90.2 to 100.3
     - 70.0 to 77.5
     - 59.1 to 65.5

With the sign-off stand-in driver on the clock pin, ``make check-clocks``
measures a mean ``clk_core`` insertion of 234.8 ps at the slow corner and
154.0 ps at the fast one. It passes on the final database with these
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - latest ``clk_core`` flop outside the schedule
     - 251.9 ps
     - 162.5 ps
     - 350 ps
   * - ``clk_core`` skew outside the schedule
     - 33.8 ps
     - 18.0 ps
     - 80 ps
   * - farthest port register from its clock's mean (``clk_core``,
       ``clk_cxl``, ``pclk``)
     - 16.2, 11.2, 3.4 ps
     - 9.5, 10.2, 2.3 ps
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
     - 13,841
   * - ``clk_cxl``
     - 9
     - 592
     - 941
   * - ``pclk``
     - 2
     - 65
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
to spare both ways. Derived again on a placed design at 870 ps, the plan
moved by at most 10 ps in any group, so it was kept. Derived on release
1.2's placement and on the first 833 ps placement, it asks for the
metadata SRAMs 50 and 40 ps (slow) and 30 and 25 ps (fast) earlier, to
keep 8 ps of hold into the entry RAM with ideal clocks; the release
layout meets that hold after repair, and the plan below is the one built
(run record of the speed grade). Derived on the release 1.3 placement, it
gives -10/-5 ps for the metadata SRAMs, -25/-15 for the chunk banks and
the history read clocks and -60/-35 for the history write clocks, within
10 ps of the plan in every group. It was not derived again on the release
1.4 placement.

Offsets count from the mean ``clk_core`` insertion of the flops, in ps,
from the clock pin without a driver. A pin meets its plan within 15 ps.
Every pin meets it at both corners, the farthest by 4.2 ps (the clock of
the metadata entry RAM, slow corner). The table was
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
     - mean of 13841 clk_core flops
     - 0
     - 220.2
     - 0.0
     - 0
     - 147.2
     - 0.0
     - 
   * - meta_sram
     - ``u_meta_cache.u_tag_ram.u_macro/clk``
     - 0
     - 223.1
     - 2.8
     - 0
     - 147.7
     - 0.5
     - met
   * - meta_sram
     - ``u_meta_cache.u_entry_ram.u_macro/clk``
     - 0
     - 216.1
     - -4.2
     - 0
     - 143.5
     - -3.8
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank0.u_macro/clk``
     - -35
     - 187.2
     - -33.1
     - -20
     - 127.7
     - -19.6
     - met
   * - chunk_sram
     - ``u_fetch.u_chunk_bank1.u_macro/clk``
     - -35
     - 183.3
     - -36.9
     - -20
     - 124.7
     - -22.5
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 204.6
     - -15.7
     - -10
     - 135.8
     - -11.4
     - met
   * - hist_read
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 204.3
     - -16.0
     - -10
     - 137.7
     - -9.6
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_even.u_macro/rclk``
     - -15
     - 205.4
     - -14.9
     - -10
     - 135.7
     - -11.6
     - met
   * - hist_read
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/rclk``
     - -15
     - 208.4
     - -11.8
     - -10
     - 138.8
     - -8.4
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 159.2
     - -61.0
     - -35
     - 111.0
     - -36.2
     - met
   * - hist_write
     - ``g_engine[0].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 158.8
     - -61.4
     - -35
     - 110.5
     - -36.7
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_even.u_macro/wclk``
     - -60
     - 162.7
     - -57.5
     - -35
     - 111.1
     - -36.2
     - met
   * - hist_write
     - ``g_engine[1].u_engine.u_hist_odd.u_macro/wclk``
     - -60
     - 158.8
     - -61.5
     - -35
     - 110.9
     - -36.3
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
     - south, M5, x 58.4
     - 16 ns
     - the core units, counters and both FIFOs
   * - ``rst_cxl_n``
     - west, M4, y 53.8
     - 16 ns
     - the host port and both FIFOs
   * - ``presetn``
     - north, M5, x 26.0
     - 40 ns
     - the APB registers

``rst_core_n`` must be the DDR5 controller's own reset, so that no read
returns after a core reset for a request issued before it. The interface
note (Resets) gives what each reset does alone, and the specification of
the host port, FIFOs, resets and control (Minimum reset lengths) derives
the lengths.

The block bounds the wire from ``rst_core_n`` and ``rst_cxl_n`` to their
first synchronizer stages by one ``clk_core`` period (833 ps), and from
``presetn`` by 10 ns. The timing models carry each reset pin as a setup
arc to its own clock, as for a synchronous input (``rst_cxl_n`` to
``clk_cxl``: 0.2 ps at the slow corner). Since the pins are
asynchronous, the chip may except these arcs once its reset tree meets
the minimum lengths above.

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
     - 477 (478 on chains 14 and 28), 13,835 in all
   * - 29, 30
     - ``clk_cxl``
     - 468, 469
   * - 31
     - ``pclk``
     - 141

Every ASAP7 scan flop has only an inverted output, so a chain inverts the
data once per flop. The ``scan_in`` pins are spread along the south edge
(x 4.0 to 215.4), and the ``scan_out`` pins are grouped at x 55.2 to
58.3. In functional use the chip ties ``scan_en`` and ``scan_mode`` to 0.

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
synchronizer has no bypass. Its two flops are off the scan chains like
those of the other reset synchronizers, since the scan swap leaves out
every flop whose data input comes from a reset pin through buffers or
inverters, and the flop after it. In test mode ``mem_req_valid``'s gate
therefore follows ``rst_core_n`` through two clocked flops and cannot be
set by a scan load.
Every scan port and reset is then budgeted 4 ns from its domain's clock.

Power
-----

The supplies are ``VDD`` and ``VSS``, both pins on the M9 straps of the
block's mesh. The straps are 1.6 um wide and run vertically from y 2.151
to y 168.489, each net's at a pitch of 10.8 um. Each net has 20 straps,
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
run on this layout) measured 2.65% (18.5 mV) on ``VDD`` and 2.67%
(18.7 mV) on ``VSS``, at 89.5 mW of the sign-off workload and
3 mW for each 256x128 and history macro and 6 mW for the 256x256. The
drops of the two levels add, so the chip must keep its own drop to the
M9 straps within what is left of its limit after these 3%.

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
     - 650 ps (183 ps inside at 833 ps)
     - 4 ns
   * - APB (``apb_*``)
     - north
     - ``pclk``
     - 4 ns
     - 4 ns
   * - scan chains 0 to 28
     - south
     - ``clk_core``
     - 416.5 ps (half of 833 ps), held static
     - 4 ns
   * - scan chains 29, 30
     - south
     - ``clk_cxl``
     - 500 ps, held static
     - 4 ns
   * - scan chain 31
     - south
     - ``pclk``
     - 4 ns, held static
     - 4 ns

Every minimum delay is 0. The memory port's 650 ps covers the wire across
the die to the DDR5 controller's PHY, so the two must be floorplanned
with that in mind. It leaves 183 ps inside the block at 833 ps (350 ps at
the 1.0 GHz grade). The host port keeps its 450 ps outside the block at
either ``clk_cxl`` period, which leaves 550 ps inside at the link's
1000 ps and 381 ps at the 831 ps that sign-off times (Clocks). Crossings
between the three clocks are bounded inside the block by one ``clk_core``
period (833 ps), with no hold check, and each exception carries its
reason in the constraints. The timing models leave
out exceptions with ``-to`` or ``-through``, which are the crossing bounds,
so a path from a pin to a flop of another clock would be timed there as a
synchronous one, tighter than in the block's own timing.

Sign-off counts each budget from the arrival at one reference register,
the one nearest the mean: its late arrival in a setup check and its early
arrival in a hold check, on inputs and outputs alike, with no
reconvergence credit. On an input that is the stricter reading. On an
output it is the less strict one: a timer that treats the reference
register as the capture clock takes its early arrival for setup and its
late one for hold, less the reconvergence credit on the tree that the
reference shares with the launching register. ``make port-reference``
times both readings on this layout with the recording run's parasitics
(the method is in the speed grade's run record, Port budgets in two
timers):

.. list-table::
   :header-rows: 1

   * - memory port outputs, 833 ps
     - sign-off's reading
     - capture-clock reading
   * - setup at SS
     - +27.8 ps
     - -1.9 ps
   * - hold at SS
     - +73.3 ps
     - +43.5 ps
   * - hold at FF
     - +39.5 ps
     - +21.3 ps

So a chip that reads the block's output budgets the second way should
count 648.1 ps, not 650 ps, as the outside budget of the memory port's
outputs at 833 ps (at the 1.0 GHz grade they have 167 ps more). The host
port's outputs keep +70.0 ps of setup at SS in that reading.

Hold inside the block is not a budget: the worst register-to-register
hold at FF is +5.8 ps (the scan input of ``u_fetch.return_data[201]``,
in both modes; recording run). Flat timing of a block inside a chip
commonly reads its internal hold a few ps worse than the block's own
timing, which that margin covers only if the loss stays under 5.8 ps.
The +1.25 ps on the memory port's inputs is against the 0 ps minimum
budget, which the chip replaces with its own arrival times.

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
     - 383.5
     - 282.4
     - 226.3
   * - ``clk_core`` to ``mem_req_valid``, late
     - 329.7
     - 252.3
     - 211.1
   * - ``pclk`` to ``apb_pready``, late
     - 345.6
     - 249.3
     - 196.0
   * - ``mem_rsp_valid`` hold to ``clk_core``
     - 175.2
     - 139.6
     - 122.5
   * - ``host_req_valid`` setup to ``clk_cxl``
     - -24.2
     - -26.2
     - -25.5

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
     - 66,706 cells, 10,928.1 um2
     -
   * - SLVT cells
     - 13,332, 19.99% of cells
     - at most 28%
   * - hold buffers
     - 1,869, 146.1 um2, 1.34% of cell area
     - under 8%
   * - tap cells
     - 5,870 cells, 171.2 um2
     -
   * - macros
     - 8, 7,942.8 um2
     -
   * - core
     - 215.244 x 166.320 um (aspect 1.294)
     - 1.3:1
   * - die
     - 219.564 x 170.640 um
     -
   * - utilization
     - 53.19% (cells, taps and macros over the core)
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
- The parasitics are sign-off's extraction (Views), so the views and
  sign-off read the same wires. On them, with the views' constraints and
  so without the stand-in driver and load, the worst setup slack reads
  2.6, 42.6 and 63.8 ps at the slow, typical and fast corners, and the
  worst hold slack -14.6, -10.8 and -10.6 ps (the model sessions of
  ``make handoff``). With the stand-in driver and load, sign-off measured
  a worst setup slack of +0.24 ps at the slow corner and a worst hold
  slack of +1.25 ps at the fast one (recording run). The remaining gap
  is the driver. Without it the inputs switch ideally at the pins, which
  shortens the hold paths from the memory port's inputs, so the chip must
  check hold at the block's inputs with its own drivers. The negative
  hold without a driver is no fault of the views.
