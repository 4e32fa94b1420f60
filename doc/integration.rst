Integration notes
=================

The block ``dru`` is one flat hard macro. The controller places two copies,
one for each channel pair. These notes give what the chip level must
provide and what it receives.

Views
-----

``make final`` builds the layout, and the views come from the final
database in ``build/flow/final/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS
     - ``dru.gds``
   * - DEF and database
     - ``dru.def``, ``dru.odb``
   * - netlist
     - ``dru.v`` (scan stitched, clock trees and repair buffers in)
   * - parasitics
     - ``build/signoff/dru/parasitics/CORNER.spef`` from the sign-off run
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with ``constraints/common.sdc``
   * - skew schedule
     - ``flow/clocks.tcl`` (plan), ``build/flow-cts/schedule.txt`` (achieved)

The abstract views (LEF and Liberty) are not written yet. They will be
written one corner per session, from constraints without the
``set_driving_cell`` lines, as the sign-off notes require.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - use
   * - ``clk_core``
     - south, middle
     - 1.0 GHz, the DDR5 controller's clock, also the memory port's
   * - ``clk_cxl``
     - west
     - 1.0 GHz from the link PLL, asynchronous
   * - ``pclk``
     - north
     - 100 MHz, asynchronous
   * - ``rst_core_n``, ``rst_cxl_n``, ``presetn``
     - south, west, north
     - asynchronous, active low, synchronized inside. Minimum low times are 16, 16 and 40 ns.

The DDR5 controller must share ``rst_core_n``, so that no read returns
after a core reset for a request issued before it. In ``shift`` mode all
three clocks come from the tester at 10 ns, with ``scan_en`` and
``scan_mode`` high.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers.
The host port (west, ``clk_cxl``) gives the outside 450 ps in each
direction, the memory port (east, ``clk_core``) 650 ps, and APB (north,
``pclk``) 4 ns. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs
see 4 fF. The memory port's 650 ps covers the wire across the die to the
DDR5 controller's PHY, so the two must be floorplanned with that in mind.

Power
-----

The supplies are ``VDD`` and ``VSS``, with pins on the M9 straps of the
block's mesh. Signals use M2 to M7 only, so the chip grid can cross the
block on M8 and M9. The static drop was judged with 3 mW for each
256x128 macro and each history macro and 6 mW for the 256x256.

Scan
----

Thirty-two chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
28 on ``clk_core``, 29 and 30 on ``clk_cxl`` and 31 on ``pclk``. Every
ASAP7 scan flop has only an inverted output, so a chain inverts the data
once per flop. The chain lengths are printed by the placement stage.
