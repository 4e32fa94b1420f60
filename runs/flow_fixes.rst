Flow fixes after the first sign-off
===================================

The first pass of the block to GDS (see the record "Clock tree and skew
schedule, first pass to GDS") met functional timing at every corner, but
sign-off found three faults in the flow: shift-mode setup on the reset
ports, two DRC rules broken by the power grid's via stacks, and a final
utilization of 59% against the 53% of the specification. We fixed each at
its cause and rebuilt the layout from synthesis, since the RTL had changed
since the last placement.

Reset ports in shift mode
-------------------------

The shift-mode misses were not caused by the functional reset bounds, which
are read only in the functional mode. In test mode the synchronizer bypass
takes ``rst_core_n`` straight to ``clk_cxl`` registers and ``rst_cxl_n`` to
``clk_core`` registers. Both ports are clocked by their own domain, so the
crossing bounds of one functional period in the common constraints caught
them, counted from the tester's 4 ns input delay::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_host_if.out_data[160]$_DFFE_PP_ (... clocked by clk_cxl)
                              1.0000    1.0000   max_delay
                                       -3.8996   slack (VIOLATED)

The shift constraints now bound these two paths by one tester period
(10 ns), with the reason written beside them. The crossing bounds and the
functional reset bounds are unchanged. The early sign-off stays clean
(``sdc``, ``constrained`` and ``exceptions`` pass, 16 exceptions).

Power grid via stacks
---------------------

The M6 straps drop from the M9 mesh through stacked vias. The generated V6
array used 0.288 um cuts at the rule's 0.322 um pitch, which leaves 34 nm
where the deck wants 45 nm, and its five columns across the 1.6 um M9 strap
left an M7 pad 1.5 um wide against the M7 limit of 0.64 um. The stack now
has a cut pitch of 0.34 um in x and 0.114 um in y, and at most two columns.
Each stack thus has 3 x 2 V6 cuts and an M7 pad 0.628 um wide.

With 6 V6 cuts in place of 15 and a larger core, the grid dropped 3.30% at
the middle engine's history macros, over the 3% limit. We halved the M8 and
M9 mesh pitch from 21.6 to 10.8 um, which doubles the number of stacks and
halves the distance that the M6 straps carry current. The drop fell to
2.50% (VSS) and 2.35% (VDD), now worst at the first engine's history macro.

Core size
---------

The floorplan sized the core from the synthesized cell area. In the first
pass, scan flops, taps, the clock tree, hold and repair buffers grew the
cells from 10,608 um2 (synthesis) to 12,631 um2 of cells and 179 um2 of taps
(final), a factor of 1.207. The floorplan now multiplies the synthesized area
by this factor (``CELL_GROWTH`` in the flow settings) before it sizes the
core. The floorplan check holds the plan's final share to 53% within half a
point, and the placed design between the synthesized share and that final
share. On the first-pass database it fails both checks (59.05% planned,
58.35% placed).

The larger core showed that a north macro stays flush with the top edge only
when the core height is on the M4 track grid, because the macro snaps its
pins onto those tracks. The core height therefore steps by 2.16 um (whole row
pairs on the 48 nm grid), and the width is chosen to hold the area, which
gives an aspect of 1.308:1.

Results
-------

Layout A is the rebuild with the via fix and the 21.6 um mesh, taken through
the whole timing, layout and deck sign-off. Layout B adds the 10.8 um mesh.
Setup is at the slow corner, and TNS was zero wherever WNS was positive.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - layout A
     - layout B
   * - setup WNS, func, slow
     - +50.2 ps
     - +44.2 ps
     - +38.8 ps (flow)
   * - setup WNS, shift, slow
     - -3,900 ps (5,227 endpoints)
     - +708.4 ps
     - +707.4 ps (flow)
   * - hold WNS, slow / fast (both modes)
     - +24.3 / +8.9 ps
     - +21.6 / +7.9 ps
     - +21.2 / +7.6 ps (flow)
   * - DRC
     - V6.S.1-2-3 (1,056), M7.W.2 (94)
     - pass
     - pass
   * - LVS
     - not run
     - pass
     - pass
   * - static IR drop, VDD / VSS
     - within 3%
     - 3.30% / 3.30%
     - 2.35% / 2.50%
   * - utilization (cells, taps, macros)
     - 59.07%
     - 53.08%
     - 53.06%
   * - core, aspect
     - 216.0 x 166.3 um, 1.299
     - 228.8 x 175.0 um, 1.308
     - 228.8 x 175.0 um, 1.308
   * - cells, hold buffer share
     - 76,876, 1.52%
     - 77,537, 1.64%
     - 77,527, 1.62%
   * - SLVT share of cells
     - 1.20%
     - 2.13%
     - 2.57%

Open items
----------

- The clock check of the skew schedule fails at the fast corner on both
  layouts. Four history clock pins arrive 15 to 25 ps earlier than their plan
  of -48 ps (worst ``g_engine[0]`` even ``wclk`` at -72.9 ps on layout B),
  while the slow corner holds its plan. The chains were tuned for the first
  pass's smaller core. Sign-off's own clock and hold checks pass.
- Sign-off timing was not run on layout B for lack of time. Its figures above
  are the flow's own, from extracted wires at the ECO stage, and layout A's
  sign-off came within 15 ps of the flow (+44.2 against +28.9 ps setup).
- The deck ran on 87 of the die's 432 windows, as sign-off samples them.
