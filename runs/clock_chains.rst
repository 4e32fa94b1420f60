Skew schedule at the fast corner
================================

The skew schedule clocks the SRAM and history-macro clock pins early against the mean clk_core arrival
of the flops. Each pin is fed from a tree point through a chain of buffers named ``sched_*``, built in
the clock tree stage and tuned again on extracted wires in the ECO stage. Every pin must land within
15 ps of its plan at the slow (SS) and at the fast (FF) corner.

Report
------

On the three-engine layout the slow corner met the plan, but ``make check-clocks`` failed on the final
database at FF::

   FAIL fast hist_read  g_engine\[0\].u_engine.u_hist_even.u_macro/rclk    offset   -68.4 ps, plan  -48
   FAIL fast hist_read  g_engine\[2\].u_engine.u_hist_odd.u_macro/rclk     offset   -63.2 ps, plan  -48
   FAIL fast hist_write g_engine\[0\].u_engine.u_hist_even.u_macro/wclk    offset   -72.9 ps, plan  -48
   FAIL fast hist_write g_engine\[2\].u_engine.u_hist_odd.u_macro/wclk     offset   -66.3 ps, plan  -48
   CLOCKS FAIL 4 misses

The other eight history pins passed, but were 8.9 to 13.6 ps early at FF.

Cause
-----

An offset holds at both corners only if the pin's latency shrinks from SS to FF as the flop latency
does. On the extracted final database the flop mean was 285.7 ps at SS and 174.2 ps at FF (0.61). The
plan of -80 ps and -48 ps needs a pin latency of 205.7 ps and 126.2 ps (0.614). The history pins had
0.51 to 0.54. We traced each chain stage by stage at both corners:

========================================  =============  ========  ========  =====
Stage of g_engine[0] hist_even rclk        Wire           SS (ps)   FF (ps)   FF/SS
========================================  =============  ========  ========  =====
BUFx2 at the clock port                    84 um          90.8      42.7      0.47
BUFx12f beside the macro                   2 um           35.4      22.1      0.62
BUFx12f stacked                            2 um           15.9      9.4       0.59
BUFx4 into the macro pin                   4 um           56.1      28.0      0.50
========================================  =============  ========  ========  =====

Nearly three quarters of the SS delay came from BUFx2 and BUFx4. On a long wire or a macro pin they
spend most of their delay charging the load through a narrow output stage, and that part shrinks most
at FF. Every picosecond built at 0.47 instead of 0.61 leaves the pin 0.14 ps early at FF, and the
147 ps of such delay account for the 20 ps miss. Strong
buffers keep more. From the libraries, BUFx12f (LVT) keeps 0.63 on a light load, BUFx24 (SLVT) 0.67, and
a repeater driving 60 um of M5 0.64 to 0.66, since wire RC is the same at both corners.

The method produced these small cells for three reasons:

- The clock tree stage grew a chain while SS was more than 21 ps early, and then sized only its first
  and last buffers over BUFx2 to BUFx16f. The fine SS steps that remained were the small cells.
- The ECO retune added or removed a buffer by the SS offset alone. After three rounds
  g_engine[0] hist_even wclk was a lone BUFx2 driving 82 um (88.0 ps at SS, 31.2 ps at FF).
- Taps were chosen to need the fewest buffers. Points such as clkbuf_1_0_0 arrive at 117.0 ps and
  65.5 ps (0.56), because they carry the delay of the port's small driver, so a chain from there needs
  0.685.

The SRAM chains (four or five strong repeaters over 175 um) had 0.57 to 0.61 and passed.

Fix
---

Chains are now built from strong cells only, and every decision is judged at both corners.

- ``flow/clocks.tcl``: the chain cells are BUFx8, BUFx12f, BUFx16f and BUFx24 in LVT, and BUFx12f,
  BUFx16f and BUFx24 in SLVT. ``retune_chain`` adds buffers beside the macro while both corners are
  early. It measures one BUFx12f (LVT, 0.61 stacked) and one BUFx24 (SLVT, 0.67) in place and adds the
  counts of each that come nearest both plans, so the mix sets the chain's ratio. A chain that is late
  at both corners loses its last buffer. ``trim_chain`` then sizes the first and last buffers and swaps
  middle buffers between the two growth cells.
- ``flow/cts.tcl``: taps are ranked by how near a chain that scales as the tree lands to the FF plan,
  once it is on the SS plan. Chains from the root share one BUFx24 (``clkbuf_schedule``) beside the
  port. With seven chains starting on the port's net, the flop insertion delay rose from 296.1 to
  334.1 ps, and the shared buffer brought it back to 312.9 ps. The port's net is taken only where no other point is early enough. Where no
  point is early enough, the earliest are taken and the log says so, so that the check reports the
  miss.
- ``flow/eco.tcl`` is unchanged. Its retune rounds call the new ``retune_chain``.

No plan value was changed.

Results
-------

We reran the clock tree stage from the placed database, then route, ECO, final and
``make check-clocks`` (8 threads, extracted final database). The check passes, and the largest miss
is now 4.4 ps at SS and 4.3 ps at FF.

==========  =============================================  ==========  ======  ======  ======  ======
Group       Clock pin                                      Plan        Before  Before  After   After
                                                           SS / FF     SS      FF      SS      FF
==========  =============================================  ==========  ======  ======  ======  ======
meta_sram   u_meta_cache.u_tag_ram.u_macro/clk             -100 / -60  -98.0   -61.7   -97.4   -56.3
meta_sram   u_meta_cache.u_entry_ram.u_macro/clk           -100 / -60  -96.9   -58.9   -97.4   -59.0
chunk_sram  u_fetch.u_chunk_bank0.u_macro/clk              -100 / -60  -96.3   -66.2   -102.2  -58.5
chunk_sram  u_fetch.u_chunk_bank1.u_macro/clk              -100 / -60  -98.7   -63.5   -100.2  -60.7
hist_read   g_engine[0].u_engine.u_hist_even.u_macro/rclk  -80 / -48   -84.0   -68.4   -84.2   -52.3
hist_read   g_engine[0].u_engine.u_hist_odd.u_macro/rclk   -80 / -48   -71.4   -60.5   -79.6   -49.1
hist_read   g_engine[1].u_engine.u_hist_even.u_macro/rclk  -80 / -48   -73.6   -61.6   -79.8   -47.1
hist_read   g_engine[1].u_engine.u_hist_odd.u_macro/rclk   -80 / -48   -73.3   -61.1   -80.0   -47.1
hist_read   g_engine[2].u_engine.u_hist_even.u_macro/rclk  -80 / -48   -69.1   -56.9   -76.7   -44.3
hist_read   g_engine[2].u_engine.u_hist_odd.u_macro/rclk   -80 / -48   -78.9   -63.2   -78.0   -47.0
hist_write  g_engine[0].u_engine.u_hist_even.u_macro/wclk  -80 / -48   -89.9   -72.9   -81.3   -47.7
hist_write  g_engine[0].u_engine.u_hist_odd.u_macro/wclk   -80 / -48   -70.1   -59.7   -80.2   -48.1
hist_write  g_engine[1].u_engine.u_hist_even.u_macro/wclk  -80 / -48   -70.3   -57.9   -75.9   -45.4
hist_write  g_engine[1].u_engine.u_hist_odd.u_macro/wclk   -80 / -48   -70.0   -57.7   -81.4   -48.1
hist_write  g_engine[2].u_engine.u_hist_even.u_macro/wclk  -80 / -48   -69.4   -57.2   -75.6   -46.1
hist_write  g_engine[2].u_engine.u_hist_odd.u_macro/wclk   -80 / -48   -75.7   -66.3   -81.0   -49.4
==========  =============================================  ==========  ======  ======  ======  ======

Offsets are in ps. Before is ``build/flow/final/clocks.txt``, in which FF failed for
g_engine[0] hist_even rclk and wclk and g_engine[2] hist_odd rclk and wclk. After is the rerun.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Flop insertion at SS                   296.1 ps     314.0 ps
Flop skew at SS / FF                   24.9 / 20.3  26.0 / 20.2
Setup WNS at SS (final)                38.8 ps      45.5 ps
Hold WNS at FF (final)                 7.6 ps       8.4 ps
Hold buffers                           1.62 %       1.70 %
Cells                                  77,527       77,647
Chain buffers (SLVT)                   49 (0)       77 (42)
=====================================  ===========  ===========

=====================  ==============  =========
Stage (8 threads)      Before          After
=====================  ==============  =========
Clock tree             5 min 43 s      6 min 29 s
Route                  21 s            27 s
ECO                    2 min 12 s      67 s
Final                  8 s             13 s
check-clocks           not timed       11 s
=====================  ==============  =========

The clock tree time before is from a rerun of the old scripts on the same placed database, which gave
the same DEF as ``build/flow-cts``. The other times before are from the file times of the earlier run.
The ECO now needs two retune rounds instead of three.

Two-engine trial layout
-----------------------

We also ran the new scripts from the placed database of the two-engine trial with the current
constraints. ``make check-clocks`` passes. The largest miss is 4.5 ps at SS and 7.5 ps at FF
(u_meta_cache.u_entry_ram at -52.5 ps against -60). Insertion is 275.4 ps. Note that at the first build
no tree point could reach the -100 ps of the four north SRAMs (flop mean 229.9 ps, best chains at
-52 to -76 ps at SS). They reached the plan only in the retune after repair, when the flop mean had
grown. On this floorplan these offsets are close to what a chain from the port can give.

Not checked
-----------

- The sign-off command was not run on either layout, so clock slew at typical, electrical limits and
  sign-off timing of the new chains are unchecked. The flow's stage reports and the router's DRC report
  (empty) were read.
- The share of SLVT cells was not recounted. The chains add 42 SLVT cells to about 77,600.
- The insertion delay is 18 ps higher than before, with 36 ps left to the 350 ps limit.
