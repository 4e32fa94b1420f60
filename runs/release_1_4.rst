Release 1.4: core reset, counter snapshot and hand-off parasitics
=================================================================

Release 1.4 mends two faults of the release 1.3 RTL under resets and one
of its hand-off flow, and lays the design out again. The area recovery
stays deferred.

Defects and tests
-----------------

- A line of a request lost to ``rst_core_n`` reached the host after the
  reset. The host port's output registers were reset by ``cxl_reset``
  alone, so a line popped before a core reset stayed offered through it
  and after it, whether or not its beat 0 had been taken. A host that held
  ``host_rsp_ready`` low through the reset and then reused the tag took the
  lost request's line 0 as the new request's. The port now withdraws a
  beat 0 that the host has not taken while the core reset is seen on the
  ``clk_cxl`` side, and finishes a line whose beat 0 was taken.
- A counter read that met a core reset could load ``count_data`` while the
  core cleared ``snapshot``, since the APB side acts on an acknowledge up
  to two ``pclk`` cycles old. The snapshot and its handshake now keep their
  state through a core reset. Clearing only the snapshot's reset would have
  left a window: after a 16 to 19 ns reset the core takes a fresh snapshot
  while the APB side may still act on the acknowledge from before it. The
  new sweep caught that on a scratch variant of the RTL (36 hits at
  833 ps). The same cause sat on the invalidation command, whose mode and
  page ``presetn`` cleared while the core could still take them on its
  synchronized request; they now change only with a new command.
  ``table_base`` keeps its reset, because a base taken in that window is
  never used.
- The hand-off parasitics came from the router's extraction, which writes
  no via resistance. They are now extracted with the open extractor and
  the kit's via resistances, as the window stage does.

The unit benches' new runs fail on the release 1.3 RTL and pass on the new
one (``make unit-infra`` with the new benches on a checkout whose RTL is
release 1.3's):

.. code-block:: text

   FAIL host:test=core_reset_line,seed=1,cxl_ps=998
   FAIL host:test=core_reset_line,seed=2,core_ps=833
   FAIL host:test=core_reset_line,seed=3,core_ps=1370
   FAIL apb:test=snapshot_sweep,core_ps=833
   FAIL apb:test=inval_sweep
   BENCH FAIL: line 1 of lost request 1286 taken under tag 92 on edge 3 after rst_core_n fell
   BENCH FAIL: inval command changed at 145.000 ns to all 0, page 0x00000000 with the core's inval_req high

The host bench's synchronizers never go metastable, so the third
``clk_cxl`` edge that the interface allows is not exercised, and the
withdrawal is not simulated in ``scan_mode``. The APB sweeps do not apply
``presetn`` and ``rst_core_n`` together.

A base written while ``enable`` is 1 is taken by the core on its first
edge after the core reset synchronizer releases (the third ``clk_core``
edge after ``rst_core_n`` rises, the fourth with a metastable stage),
since the core's ``enable`` has just been cleared while the synchronized
``enable`` is still 1. An APB write completing inside that edge's setup
and hold window changes the 34 base bits while they are taken, and the
core could keep a base that is neither the old nor the new one until
``enable`` rises again. Nothing in the RTL qualifies that capture against
a write; this was found by reasoning and not simulated. The interface
note (Enable and configuration) now forbids such a write in the first four
``clk_core`` cycles after ``rst_core_n`` rises, so the case is outside the
interface; RTL and layout are unchanged.

Layout
------

The layout was run again from synthesis on the new RTL, with release
1.3's cells and its rule for the outline (growth 1.230 at 53% and 1.3:1,
which gives a core of 215.244 x 166.320 um on the new netlist); the area
recovery's flow stays at commit 6fc5cbe. Each run below is a build of the flow named, on the RTL of
4c902c6. Setup and hold are in ps, from sign-off's timing group
(``signoff run --only slack``) where it was run, else from the flow's
own timer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - L1
     - release 1.3's flow with its window stage timed as sign-off does
     - global route -43.7 setup, past the 30 ps at which detailed routing
       starts. Run on with the limit raised on the command line to read
       the rest: after the ECO, ``mem_req_ready`` to the head select copies
       -26.2 and the copies to ``mem_req_addr`` -9.7 (the flow's timer on
       the open extractor's wires). The copies sat at y 117 um, the request
       pins at y 75 to 83 um. Three threshold twins of the window stage came
       out open at both ends of their nets.
   * - L2
     - L1 with the memory port's request registers held in a band beside
       the request pins, and every swapped cell's nets routed again
     - tree stage -6.7 (L1 -38.0), global route -12.2, ECO -13.0 on the same
       paths. Sign-off timing: 29 of 36, setup -5.3 at SS on
       ``head_select_copy[5]`` (3 endpoints), hold -18.1 on
       ``mem_rsp_data[70]``, where the window stage had both taken out and
       swapped one buffer.
   * - L3
     - L2 with a swapped buffer never taken out, and a closure ECO on
       ``head_select_copy[5]``
     - sign-off timing: 29 of 36, setup -1.05 at SS
       (``mem_rsp_data[185]``, 2 endpoints), hold -22.7 on
       ``mem_rsp_data[70]``: the window stage took out all three hold
       buffers on that path, each judged with the others in place.
   * - L4
     - L3 with at most one buffer taken out per endpoint
     - sign-off timing: 35 of 36, setup -1.05 at SS on
       ``mem_rsp_data[185]`` and -0.70 on ``[252]``, hold +1.34.
   * - L5
     - L4 with three more closure edits (flow of cc9dd6a)
     - sign-off timing: 36 of 36, setup +0.24 at SS
       (``mem_rsp_data[248]``), hold +1.25. The release layout.

The closure edits were timed on sign-off's parasitics of the layout
before it in the open timer, one corner a session. The head select copy's
edits were read at +3.8 ps of setup and +1.1 ps of hold and came out at
+0.8 and +1.3 ps once their nets were routed again. The edits on
``mem_rsp_data[185]``, ``[252]`` and ``[26]`` were read at +4.9, +5.4 and
+2.1 ps of setup with 5.4, 5.2 and 2.4 ps of hold, and came out at +4.3,
+3.2 and +2.1 ps with 5.6, 6.7 and 2.3 ps. The memory port's inputs sit within a few ps of setup at SS and of hold
at FF, and a reroute beside them moves them by about 1 ps, so the window
at 833 ps is as thin as in release 1.3: in L5's sign-off timing 9
endpoints keep under 2 ps of setup at SS in func, and 8 under 2 ps of hold
at FF in each mode.

Sign-off
--------

The recording run on L5's build (``make record``) gave ``SIGNOFF PASS dru:
29 passed`` (``runs/signoff.rst``). ``make grade-1g0`` on the same layout
passed its timing group at 1000 ps, with +15.8 ps of setup at SS on a
``clk_cxl`` path. ``make signoff`` on a clean checkout of bee83e8 with an
empty build rebuilt the layout from RTL with its final DEF equal byte for
byte to L5's, and gave ``SIGNOFF PASS dru: 30 passed`` with the record
compared and every own check passing (release notes, Release 1.4).
