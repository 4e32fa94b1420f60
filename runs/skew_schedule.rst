Skew schedule of the two-engine design
======================================

The first schedule clocked every macro 80 to 100 ps early at the slow
corner, from estimates made before any placement. We derived it again from
the placed two-engine design (commit 070a83e, placement of ``make place``)
with ``make schedule-derivation``, which times the placed database with
ideal clocks and reads, for each scheduled macro clock pin, the worst
setup slack into and out of the macro at the slow corner and the worst
hold slack at the fast corner.

Slacks with ideal clocks
------------------------

Figures in ps, the worst pin of each group. A write clock launches
nothing, so its paths out are not bounded.

.. list-table::
   :header-rows: 1

   * - group
     - setup in, slow
     - setup out, slow
     - hold in, fast
     - hold out, fast
   * - ``meta_sram``
     - 116.9
     - 152.6
     - 28.9
     - 161.4
   * - ``chunk_sram``
     - 151.5
     - 618.9
     - 5.2
     - 198.7
   * - ``hist_read``
     - 192.5
     - 340.9
     - 15.3
     - 236.6
   * - ``hist_write``
     - 248.5
     - none
     - -7.8
     - none

Every group has setup to spare both ways, and more out of the macro than
into it, so no group needs an early clock for setup. Hold into the chunk
banks and into the history write ports sets the offset: with ideal clocks
they have 5.2 and -7.8 ps at the fast corner, against a margin of 8 ps.

Derivation
----------

The fast offset is the latest that keeps 8 ps of hold into the group when
the tree lands a whole tolerance (15 ps) late, rounded down to 5 ps, and
never later than the flops. The slow offset follows from it by the ratio
of a chain's delay at the two corners (0.6), and setup must keep 30 ps
both ways at that offset within the tolerance. Every group passes that
check.

.. list-table::
   :header-rows: 1

   * - group
     - fast window (hold, ps)
     - plan, fast
     - plan, slow
     - first plan, slow / fast
   * - ``meta_sram``
     - -153.4 to 20.9
     - 0
     - 0
     - -100 / -60
   * - ``chunk_sram``
     - -190.7 to -2.8
     - -20
     - -35
     - -100 / -60
   * - ``hist_read``
     - -228.6 to 7.3
     - -10
     - -15
     - -80 / -48
   * - ``hist_write``
     - -992.0 to -15.8
     - -35
     - -60
     - -80 / -48

The smaller offsets shorten the chains and leave the setup slack of the
macro inputs to the macros' own paths. The plan is in ``flow/clocks.tcl``.

Result on the first two-engine layout
-------------------------------------

The layout of commit 070a83e (``make gds``, chains of strong buffers from
the previous record) met the new plan at both corners. ``make
check-clocks`` passed with every pin within 3.6 ps of its plan at the slow
corner and 1.5 ps at the fast one (ECO stage, extracted wires):

.. list-table::
   :header-rows: 1

   * - group
     - plan, slow / fast
     - achieved, slow
     - achieved, fast
   * - ``meta_sram``
     - 0 / 0
     - -1.4 to -3.1
     - -1.8 to -2.5
   * - ``chunk_sram``
     - -35 / -20
     - -37.3, -36.7
     - -19.9, -20.9
   * - ``hist_read``
     - -15 / -10
     - -14.7 to -18.5
     - -9.6 to -10.6
   * - ``hist_write``
     - -60 / -35
     - -57.8 to -59.5
     - -33.7 to -35.5

The same layout reached setup +34.1 ps at the slow corner and hold +9.5 ps
at the fast one in the flow's final report, with 74,359 cells and hold
buffers at 1.66% of cell area.
