Engine count
============

``ENGINES`` is chosen by rate first and cell count second. Each value must
give 4.0 ``clk_core`` cycles per line or less on the stated workload, and
among those that do we take the one whose placed cell count comes nearest
50,000.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - workload cycles per line
     - raw cycles per line
     - synthesized cells
     - registers
     - cell area (um2)
   * - 2
     - 4.58 (model estimate, perfect overlap)
     - 4.00 (model estimate, no margin)
     - 48,945
     - 11,814
     - 14,990
   * - 3
     - 3.05 (model estimate), see the run table for the bench
     - 2.67 (model estimate)
     - 56,766
     - 14,025
     - 16,962

The rate estimates come from the reference model (``model/dru_model.py``)
with the engine rule of the specification: one token piece of up to 8
bytes per cycle, so a compressed segment of the workload takes 152.6
cycles on average and a raw one 128. Two engines therefore cannot reach
one line every four cycles on compressed traffic, whatever the memory
does. Only ``ENGINES = 3`` qualifies, and we set it.

The cell counts are from synthesis at 1000 ps with the project's script
(``make synth``) on the RTL of commit 8702989, the two-engine figure from a
copy with only ``ENGINES`` changed. With three engines the design is about
15% above the planned 50,000 cells before placement adds taps and repair
buffers. We leave it so, since the count follows from the function and the
rate, and the cell ceiling of the specification is 100,000.
