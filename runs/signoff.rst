Sign-off of the two-engine block
================================

Three whole sign-off runs judged the two-engine design of release 1.0,
and the last section records the gated design of release 1.1. Each ran in a
clean checkout with an empty build folder, on 8 threads, and took 30 to
35 minutes after a flow of about 15 minutes. The release run is recorded
in ``doc/release.rst``.

First layout of the release flow
--------------------------------

The first clean build (commit a03ebe0, core 221.616 x 168.480 um) went
through a recording run (``make record``). Every check passed::

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  slack        36 of 36 items passed, 878 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 1522 s
    PASS  mutants      2 of 2 items passed, 1646 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The landing check then failed on that commit, in the project's own
floorplan check::

    FAIL aspect: core 221.62 x 168.48 um, 1.315:1 against 1.3:1
    FAIL macro_count: 8 of 8 macros have a planned role

The core height steps by 2.16 um so that the north macros sit on the M4
tracks, and at this area the width that held the area gave 1.315:1. The
macro count still expected the ten macros of three engines. The floorplan
now lets the width hold the area only while the aspect stays within 0.005
of 1.3, and the check counts the planned eight macros (commit 3c5d298).
The layout was built again from that commit.

Release layout
--------------

The clean build of commit 3c5d298 (core 219.888 x 168.480 um, 1.305:1)
gave the views committed at 699f3e5, and its recording run wrote
``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  slack        36 of 36 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1581 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (a03ebe0)
     - release layout (3c5d298)
   * - setup slack, func, SS / TT / FF
     - +30.0 / +122.7 / +158.2 ps
     - +50.4 / +135.3 / +170.0 ps
   * - hold slack, func and shift, SS / FF
     - +25.0 / +6.9 ps
     - +24.1 / +9.1 ps
   * - setup slack, shift, SS
     - +657.6 ps
     - +664.1 ps
   * - clock-pin slew at TT
     - 43.6 ps (limit 60)
     - 43.1 ps (limit 60)
   * - port registers from their clock's mean
     - 10.1 ps
     - 4.8 ps
   * - IR drop, VDD / VSS
     - 2.19% / 2.34%
     - 2.29% / 2.32%
   * - power on the workload (TT)
     - 95.8 mW
     - 95.8 mW
   * - coverage, lines / branches
     - 99.84% / 99.66%
     - 100% / 99.83%
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - die area
     - 39,042 um2
     - 38,743 um2

The bench in the first run was that of commit a03ebe0. The release
layout's runs include the checks of engine choice and read-issue order
added to ``collide`` (commit f04e0b2).

The project's own checks passed on both layouts: ``make check-clocks``
(every scheduled pin within 5 ps of its plan at both corners),
``make cell-shares``, ``make xcheck`` and ``make scan-sim`` (32 chains).

Release 1.1 layout, with clock gates
------------------------------------

The build of the flow at commit 76c1f33 (core 215.028 x 164.160 um,
1.310:1, 109 clock gates) gave the views committed at b3de9db, and its
recording run (``make record``, out folder ``build/signoff/record``)
wrote ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  crossings    9 of 9 items passed, 120 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  power        5 of 5 items passed, 1266 s
    PASS  ir           2 of 2 items passed, 1446 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  clocks       22 of 22 items passed, 1662 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 layout (3c5d298)
     - release 1.1 layout (76c1f33)
   * - setup slack, func, SS / TT / FF
     - +50.4 / +135.3 / +170.0 ps
     - +41.8 / +120.9 / +157.6 ps
   * - hold slack, func and shift, SS / FF
     - +24.1 / +9.1 ps
     - +27.0 / +9.5 ps
   * - setup slack, shift, SS
     - +664.1 ps
     - +723.8 ps
   * - clock-pin slew at TT
     - 43.1 ps (limit 60)
     - 38.3 ps (limit 60)
   * - port registers from their clock's mean
     - 4.8 ps
     - 10.3 ps
   * - IR drop, VDD / VSS
     - 2.29% / 2.32%
     - 2.33% / 2.36%
   * - power on the workload (TT), logic alone
     - 95.8 mW, 35.2 mW
     - 78.5 mW, 18.0 mW
   * - coverage, lines / branches
     - 100% / 99.83%
     - 100% / 99.83%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 15 of 20
   * - die area
     - 38,743 um2
     - 36,956 um2 (goal at most 38,950)

The crossing check found the gated FIFO words under their new names
(``u_req_fifo.g_entry*.word``, ``u_rsp_fifo.g_entry*.word``) and the
gated destinations qualified through their gates. The project's own
checks passed on the same layout: ``make check-clocks`` (every flop
traced through the gates, every scheduled pin within plan),
``make check-clocks-negative``, ``make cell-shares``, ``make xcheck``,
``make scan-sim`` (32 chains) and ``make flowcheck``.

Release 1.2 layout
------------------

The layout of the 1.15 GHz grade (flow of a5bbbfb, ``clk_core`` at 870 ps,
views committed at 4a38072) went through a recording run (``make
record``, 8 threads, 45 minutes after the flow and the views). Sign-off
timed ``clk_cxl`` at 868 ps, as its configuration sets for the power
workload. Every check passed:

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 8 s
    PASS  size         2 of 2 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  crossings    9 of 9 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  placement    4 of 4 items passed, 376 s
    PASS  grid         7 of 7 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 621 s
    PASS  rtl          6 of 6 items passed, 1186 s
    PASS  bench        17 of 17 items passed, 1237 s
    PASS  coverage     3 of 3 items passed, 1328 s
    PASS  macros       15 of 15 items passed, 1727 s
    PASS  gatesim      24 of 24 items passed, 1979 s
    PASS  parasitics   3 of 3 items passed, 2048 s
    PASS  electrical   13 of 13 items passed, 2049 s
    PASS  slack        36 of 36 items passed, 2055 s
    PASS  corners      11 of 11 items passed, 2055 s
    PASS  routing      6 of 6 items passed, 2064 s
    PASS  power        5 of 5 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 2624 s
    PASS  ir           2 of 2 items passed, 2715 s
    PASS  mutants      2 of 2 items passed, 2747 s
    PASS  exceptions   3 of 3 items passed, 3748 s
    PASS  constrained  19 of 19 items passed, 3749 s
    PASS  clocks       22 of 22 items passed, 3749 s
    PASS  sdc          22 of 22 items passed, 3750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The slack of every corner, from ``build/signoff/record/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (1.0 ns)
     - release 1.2 (870 ps)
   * - setup, func, SS / TT / FF
     - +41.8 / +120.9 / +157.6 ps
     - +0.7 / +52.6 / +81.7 ps
   * - hold, SS / FF
     - +27.0 / +9.5 ps
     - +17.4 / +6.2 ps
   * - setup, shift, SS
     - +723.8 ps
     - +599.9 ps
   * - clock-pin slew at TT
     - 38.3 ps (limit 60)
     - 44.2 ps (limit 60)
   * - port registers from their clock's mean
     - 10.3 ps
     - 25.2 ps
   * - IR drop, VDD / VSS
     - 2.33% / 2.36%
     - 2.56% / 2.41%
   * - power on the workload (TT), logic alone
     - 78.5 mW, 18.0 mW
     - 86.9 mW, 21.5 mW
   * - coverage, lines / branches
     - 100% / 99.83%
     - 100% / 99.83%
   * - mutants, all / control
     - 28 of 30 / 15 of 20
     - 28 of 30 / 17 of 20
   * - die area
     - 36,956 um2
     - 37,909 um2 (goal at most 38,950)

The worst setup path at SS runs from ``mem_req_ready`` to
``u_fetch.request_valid`` through its kept select, and the worst hold path
at FF from ``mem_rsp_data[163]`` to its return register: the memory port
binds both, as the speed grade's record explains. The own checks on the
same layout passed: ``make check-clocks`` (insertion 295.3 ps, skew 39.7
and 19.2 ps, every scheduled pin within 4.4 ps of plan), ``make
cell-shares`` (SLVT 15.41%, hold buffers 2.18%, 52.57%, 1.310:1), and
the landing check's ``make flowcheck``, ``scan-sim`` and ``equivalence``.

Release 1.3 layout
------------------

The layout of the 1.2 GHz grade (flow of 9c8f360, ``clk_core`` at 833 ps,
views committed at a2c52f8) went through a recording run (``make
record``, 8 threads, 55 minutes after the flow and the views). Sign-off
timed ``clk_cxl`` at 831 ps, as its configuration sets for the power
workload. Every check passed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 98 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  placement    4 of 4 items passed, 566 s
    PASS  bench        17 of 17 items passed, 624 s
    PASS  lvs          7 of 7 items passed, 745 s
    PASS  grid         7 of 7 items passed, 941 s
    PASS  crossings    9 of 9 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 956 s
    PASS  rtl          6 of 6 items passed, 1010 s
    PASS  parasitics   3 of 3 items passed, 1228 s
    PASS  electrical   13 of 13 items passed, 1228 s
    PASS  slack        36 of 36 items passed, 1232 s
    PASS  corners      11 of 11 items passed, 1232 s
    PASS  power        5 of 5 items passed, 1679 s
    PASS  gatesim      24 of 24 items passed, 1935 s
    PASS  macros       15 of 15 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2193 s
    PASS  routing      6 of 6 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  mutants      2 of 2 items passed, 2479 s
    PASS  exceptions   3 of 3 items passed, 3286 s
    PASS  clocks       22 of 22 items passed, 3286 s
    PASS  constrained  19 of 19 items passed, 3287 s
    PASS  sdc          22 of 22 items passed, 3288 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The slack of every corner, from ``build/signoff/record/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (870 ps)
     - release 1.3 (833 ps)
   * - setup, func, SS / TT / FF
     - +0.7 / +52.6 / +81.7 ps
     - +1.1 / +40.7 / +61.8 ps
   * - hold, SS / FF (both modes)
     - +17.4 / +6.2 ps
     - +12.6 / +0.6 ps (TT: +7.1 ps)
   * - setup, shift, SS
     - +599.9 ps
     - +538.5 ps
   * - clock-pin slew at TT
     - 44.2 ps (limit 60)
     - 45.4 ps (limit 60)
   * - port registers from their clock's mean (both modes)
     - 25.2 ps
     - 12.6 ps (limit 41.65 in ``func``)
   * - IR drop, VDD / VSS
     - 2.56% / 2.41%
     - 2.65% / 2.63%
   * - power on the workload (TT), logic alone
     - 86.9 mW, 21.5 mW
     - 89.0 mW, 22.0 mW
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - die area
     - 37,909 um2
     - 37,595 um2 (goal at most 38,950)

The worst setup path at SS is a ``clk_cxl`` path, from ``host_rsp_ready``
to ``u_host_if.out_line[0]``, timed at 831 ps where the link runs at
1000 ps; the worst ``clk_core`` setup at SS is at the memory port's
outputs (``head_select_copy[9]`` to ``mem_req_addr[28]``, +21.8 ps). Hold
binds at FF on ``mem_rsp_data[34]`` into its return register (+0.6 ps),
and at SS on ``mem_req_ready`` into ``head_select_copy[4]`` (+12.6 ps),
one of the six endpoints whose hold buffers the window stage took out. The
own checks on the same layout passed: ``make check-clocks`` (insertion
234.2 ps at SS, skew 26.0 and 16.5 ps, every scheduled pin within 10.6 ps
of plan) and ``make cell-shares`` (SLVT 17.92%, hold buffers 1.30%,
52.82%, 1.299:1).

Release 1.4 layout
------------------

The recording run of the release 1.4 layout (flow of cc9dd6a, RTL of
4c902c6, views of 8289dd2) was made with ``make record`` on the build
that the flow's runs had left (run L5 of the release 1.4 record), after
the hand-off views were committed. Every check passed::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  slack        36 of 36 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 1450 s
    PASS  clocks       22 of 22 items passed, 1900 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func, SS / TT / FF
     - +1.1 / +40.7 / +61.8 ps
     - +0.24 / +42.1 / +62.4 ps
   * - hold, SS / FF (both modes)
     - +12.6 / +0.6 ps
     - +9.1 / +1.25 ps (TT: +5.3 ps)
   * - setup, shift, SS
     - +538.5 ps
     - +476.7 ps
   * - clock-pin slew
     - 45.4 ps (limit 60)
     - 47.1 ps (limit 60)
   * - port registers from their clock's mean
     - 12.6 ps
     - 16.2 ps (limit 41.65 in ``func``)
   * - IR drop, VDD / VSS
     - 2.65% / 2.63%
     - 2.65% / 2.67% (18.5 and 18.7 mV)
   * - power on the workload (TT), logic alone
     - 89.0 mW, 22.0 mW
     - 89.5 mW, 22.5 mW
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 16 of 20
   * - die area
     - 37,595 um2
     - 37,466 um2 (goal at most 38,950)

The worst setup path at SS is the memory port's input ``mem_rsp_data[248]``
into its return register (+0.24 ps); the worst ``clk_cxl`` path,
``host_rsp_ready`` into the upper beat register, keeps +15.8 ps at 831 ps,
and the memory port's outputs +27.8 ps. Hold binds at FF on
``mem_req_ready`` into ``head_select_copy[11]`` (+1.25 ps) and at SS into
``head_select_copy[3]`` (+9.1 ps). The own checks on the same layout
passed: ``make check-clocks`` (latest flop 251.9 ps at SS, skew 33.8 and
18.0 ps, port registers within 16.2 ps of their clock's mean) and ``make
cell-shares`` (SLVT 19.99%, hold buffers 1.34%, 53.19%, 1.294:1). The
mutant check's draw holds two mutants in the new host port logic: 17, which
loads ``out_line`` also in a cycle without a line and so changes it only
while ``host_rsp_valid`` is low, and 104, which keeps a waiting beat 0
offered for one ``clk_cxl`` cycle into a core reset and which the host
port's unit bench catches (Testbench, Mutants).
