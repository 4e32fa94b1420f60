Throughput against memory latency
=================================

This file is written by ``scripts/rate_latency.py`` and is not edited by hand.

We ran the top-level testbench's throughput tests (``+test=workload`` and ``+test=raw``) with the
memory latency set by ``+rate_latency=L``. Each beat of a read returns after L plus 0 to 15
``clk_core`` cycles, drawn for every beat, so the two beats of a read and the reads themselves come
back in random order. The host is always ready and the memory takes a request in every cycle.
``clk_cxl`` runs at 0.998 of ``clk_core``, as the testbench ties them.

Every point was run with seeds 1, 2, 3 (``+seed=N +verilator+seed+N``) at each ``clk_core`` period.
The table gives the lowest and highest figure over the seeds, in ``clk_core`` cycles per line. The
testbench counts from the first request taken to the last beat, so each figure also holds the
latency of the first reads, which nothing overlaps. At L = 300 that alone is about 0.20 cycles per
line for workload (1,536 lines) and 0.29 cycles per line for raw (1,024 lines).

Without ``+rate_latency`` the testbench keeps its own latency of 64 plus 0 to 15 cycles. Those runs
were made too, and their cycle counts equal the runs at L = 64.

.. code-block:: text

   python3 scripts/rate_latency.py --build BUILD

The 192 runs ran at most 4 at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - L (cycles)
     - workload, 1.0 ns
     - raw, 1.0 ns
     - workload, 0.833 ns
     - raw, 0.833 ns
   * - 10
     - 3.74 to 3.77
     - 3.99 to 4.02
     - 3.70 to 3.78
     - 3.98 to 4.01
   * - 20
     - 3.78 to 3.80
     - 4.00 to 4.02
     - 3.79 to 3.82
     - 3.98 to 4.00
   * - 30
     - 3.83 to 3.86
     - 3.73 to 4.01
     - 3.83 to 3.90
     - 3.51 to 4.01
   * - 40
     - 3.88 to 3.91
     - 3.08 to 3.11
     - 3.82 to 3.89
     - 2.93 to 3.11
   * - 50
     - 3.89 to 3.94
     - 3.00 to 3.04
     - 3.87 to 3.92
     - 2.89 to 3.08
   * - 64
     - 3.88 to 3.95
     - 3.07 to 3.14
     - 3.91 to 3.94
     - 2.99 to 3.10
   * - 80
     - 3.91 to 3.95
     - 3.17 to 3.19
     - 3.95 to 3.98
     - 3.07 to 3.18
   * - 100
     - 4.00 to 4.01
     - 3.13 to 3.24
     - 3.97 to 4.04
     - 3.13 to 3.23
   * - 120
     - 4.00 to 4.05
     - 3.26 to 3.46
     - 4.01 to 4.04
     - 3.36 to 3.44
   * - 150
     - 4.00 to 4.09
     - 3.83 to 4.09
     - 4.06 to 4.12
     - 3.73 to 4.15
   * - 180
     - 4.15 to 4.23
     - 4.31 to 4.44
     - 4.16 to 4.17
     - 3.91 to 4.47
   * - 210
     - 4.17 to 4.26
     - 4.54 to 4.74
     - 4.21 to 4.26
     - 4.54 to 4.82
   * - 240
     - 4.39 to 4.42
     - 5.11 to 5.15
     - 4.39 to 4.42
     - 4.97 to 5.12
   * - 270
     - 4.75 to 4.78
     - 4.61 to 5.29
     - 4.73 to 4.77
     - 4.76 to 5.50
   * - 300
     - 5.12 to 5.14
     - 5.31 to 5.71
     - 5.09 to 5.12
     - 4.94 to 5.73

Every case and seed stays at or below 4.0 cycles per line for the latencies below. This is judged on
the cycle counts, so a figure printed as 4.00 can still be a miss.

- 1.0 ns: 40 to 80 cycles
- 0.833 ns: 40 to 80 cycles
