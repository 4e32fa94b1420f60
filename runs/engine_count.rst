Engine count
============

``ENGINES`` is chosen by rate first and cell count second. Each value must
give 4.0 ``clk_core`` cycles per line or less on the stated workload, and
among those that do we take the one whose placed cell count comes nearest
50,000.

Two-token engine
----------------

The engine now fills each 8-byte piece from the tail of one token and the
head of the next, and moves raw segments at 32 bytes per cycle
(specification, Engine). We counted cells for two and three engines on the
RTL of commit 196a8c0, the three-engine figure from a copy with only
``ENGINES`` changed, with the project's synthesis and placement scripts
(``make place``).

.. list-table::
   :header-rows: 1

   * - ENGINES
     - workload cycles per line
     - raw cycles per line
     - synthesized cells
     - registers
     - cell area at synthesis (um2)
     - placed cells (taps apart)
     - placed slack, clk_core
   * - 2
     - 3.33 (model), 3.95 (bench, commit 196a8c0), 3.89 (bench, commit 65dde49)
     - 1.00 (model, engines alone), 3.33 and 3.07 (bench, same commits)
     - 66,620
     - 14,660
     - 9,666
     - 72,350 (5,918 taps)
     - +41.5 ps
   * - 3
     - 2.22 (model)
     - 0.67 (model, engines alone)
     - 84,875
     - 18,315
     - 12,365
     - 93,457 (6,817 taps)
     - +14.7 ps

Both values meet the rate, two engines on the bench and three by the
model, which for three engines has more margin than the bench needs. Two
engines come nearer 50,000 placed cells, so ``ENGINES`` is 2. The layout
of that design has eight SRAM macros, as planned.

The design is still about 45% above the planned 50,000 placed cells. The
two-token engine takes 13,900 cells against 9,600 for the one-token engine
(parser with two header decoders, per-byte source codes and the raw path),
and the fetch staging that holds the rate takes about 8,400 (see
``throughput.rst``). We leave it so, since these follow from the function
and the rate, and the cell ceiling of the specification is 100,000.

One-token engine
----------------

The first engine produced one piece of one token per cycle, so a
compressed segment of the workload took 152.6 cycles and a raw one 129.
Two engines then missed the rate even with perfect overlap (4.58 cycles
per line by the model), and ``ENGINES`` was 3. On the RTL of commit
8702989, two engines synthesized to 48,945 cells (11,814 registers,
14,990 um2 with macros) and three to 56,766 (14,025 registers, 16,962
um2). On the RTL of commit 42fc4e0, two engines gave 55,873 cells at
synthesis and 60,798 placed.
