Clock tree and skew schedule, first pass to GDS
===============================================

This run took the placed database (three engines, 16,187 ``clk_core``
flops, 16 macro clock pins) through the clock tree, routing, the ECO stage
and the GDS. Figures that rest on the macros' typical-only Liberty are
estimates.

Macro clocks hung on tree points
--------------------------------

The first tree hung each macro clock pin on the tree point whose arrival
came nearest its planned offset, through one buffer. The tree has only five
or six levels of about 45 ps each at the slow corner, and the north macros
sit 150 um from the root, so the offsets came out far from the plan::

    hist_read  g_engine[0].u_engine.u_hist_odd.u_macro/rclk    -168.9  -110.1
    hist_read  g_engine[1].u_engine.u_hist_odd.u_macro/rclk      -4.7     0.5
    meta_sram  u_meta_cache.u_entry_ram.u_macro/clk              26.1    26.9

A single buffer driving 120 um of wire also broke the ratio between the
corners, because wire delay does not shrink at the fast corner as cell delay
does. Each macro clock pin now gets a chain of repeaters, one each 60 um,
from a tree point or from the root, ending beside the macro. Four taps are
tried for each pin, the chain grows until it lands near the plan, and the
first and last buffers are sized for the smaller miss at either corner.

Estimate against extraction
---------------------------

The tree is built on estimated wires. After routing and extraction the flop
tree and the chains, which are mostly cell delay, moved by different
amounts, and three ``hist`` pins landed 16 to 19 ps late at the slow corner
(``g_engine[2].u_engine.u_hist_odd.u_macro/wclk`` at -60.8 ps). The ECO
stage now measures every offset on extracted wires, and tunes each chain
that is more than 5 ps off its plan on estimates, to a target moved by the
gap between estimate and extraction. It then routes the touched nets again.

.. list-table::
   :header-rows: 1

   * - stage
     - worst offset miss, slow
     - worst offset miss, fast
     - check
   * - tree, estimated
     - 6.9 ps
     - 15.2 ps
     - one miss
   * - routed, before tuning
     - 19.2 ps
     - 6.3 ps
     - three misses
   * - final, extracted
     - 7.2 ps
     - 9.2 ps
     - pass

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow
     - +42.9 ps
   * - hold WNS, slow / fast
     - +24.4 / +9.1 ps
   * - ``clk_core`` insertion delay, slow
     - 289.7 ps
   * - skew among unscheduled flops, slow / fast
     - 18.9 / 16.3 ps
   * - port registers from their clock's mean
     - 9.7 ps at most
   * - global route
     - no edge over its capacity (10 edges over the 25% derated capacity)
   * - router violations
     - 0
   * - cells, area
     - 76,876, 12,631 um2
   * - hold buffers
     - 2,275, 1.52% of cell area

Sign-off on this layout passed timing in the functional mode at every
corner, and failed two items that lie outside these stages. In shift mode
the reset ports keep the functional bound of one ``clk_core`` period while
their input delay is 4 ns, so 5,227 endpoints miss setup by up to 3.9 ns.
The power grid's via stacks from M6 to M9 break ``M7.W.2`` (94 markers) and
``V6.S.1-2-3`` (1,056 markers). Two shift-mode hold misses on ``presetn``
(10 ps) were repaired in the ECO stage, and that repair is not yet confirmed
by a whole sign-off run.
