Whole sign-off of the first full pass
=====================================

The sign-off command ran every check on layout B of commit 02d27c1 (RTL
of commit 42fc4e0, the denser M8 and M9 mesh of ``runs/flow_fixes.rst``),
with ``-j 10 --record``. It took 34 minutes. Its figures are in
``runs/signoff.csv``. The last lines of the report::

    PASS  slack        36 of 36 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +48.1 / +133.9 / +170.7 ps
   * - hold slack, func and shift, SS / FF
     - +21.4 / +7.7 ps
   * - setup slack, shift, SS
     - +711.5 ps
   * - clk_core latency, skew, port skew
     - 286.6, 22.8, 12.9 ps
   * - clock-pin slew at TT
     - 41.8 ps (limit 60)
   * - IR drop
     - 2.50% (17.5 mV)
   * - power on the workload
     - 117.6 mW, of which 77.6 mW is the macros' fixed share
   * - placed cells, cell area
     - 77,527, 12,635 um2

The project's own checks ran on the same layout. ``make cell-shares``
passed (SLVT 2.57%, hold buffers 1.62%, utilization 53.06%, aspect
1.308), and ``make scan-sim`` passed on all 32 chains of the final
netlist. ``make check-clocks`` failed: at the fast corner four
history-macro clock pins arrive 63.2 to 72.9 ps early against a plan of
-48 ps, beyond the 15 ps tolerance, while the slow corner holds its plan
and insertion (296.1 ps) and skew (24.9 ps) pass. The repeater chains were
tuned on the first pass's smaller core. This stays open in
``signoff/pending``, so the block is not signed off. Next step: retune the
chains in the ECO stage against both corners at once, since a chain of
buffers and one of wire scale differently between them.

The crossing entry for the reset pins rested on its reason in this run.
Synthesis had built each reset synchronizer's test bypass as one gate
with a consensus term, through which the crossing search saw the pins
reach every flop. The bypass is now two gates kept apart by synthesis,
and the search verifies the reset scheme on the next layouts (run
record of the second pass).
