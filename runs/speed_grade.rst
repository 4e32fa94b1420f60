Speed grade of releases 1.2 and 1.3
===================================

Release 1.2 raised ``clk_core`` from 1.0 ns. The target was 833 ps (the
1.2 GHz grade). Four attempts at 833 ps missed, the last two at the
memory port alone, and the layouts of 850 and 860 ps missed too, so
release 1.2 was released at 870 ps (1.15 GHz). A fifth attempt, with the
RTL unchanged, worked on the clock side of the memory port's window and
on the hold padding in it; its first layout passed the sign-off command's
timing group at 833 ps but missed the outline's utilization, and the
outlines derived again missed by a few ps. The sixth attempt kept the
fifth's flow and best outline and judged the last edits on the memory
port one corner and one mode at a time, as sign-off times them
(Attempt 6, below). Its layout gave SIGNOFF PASS at 833 ps and is
release 1.3, the 1.2 GHz grade. The plan and the budgets are in the
specification (Speed grade). This record holds the path classes that set
the plan, each attempt with its figure and cause, the fallback periods,
and the release figures against release 1.1.

Release 1.1 at 833 ps
---------------------

We timed the release 1.1 layout (release commit 1773c75) with the
constraints at 833 ps, with the scan ports in ``func`` at half the period
and everything else as in release 1.1. The sign-off command's timing
group (``signoff run ... --only timing``, extracted afresh) reads:

.. code-block:: text

   FAIL  slack        31 of 36 items passed
     fail setup/func/SS: -0.12518 ns, g_engine[1].u_engine.u_parser.read_pointer[4]$_DFFE_PP_/QN to
          g_engine[1].u_engine.u_parser.lower_select$_DFFE_PP_/D; 1012 of 30943 endpoints miss, by 53.87 ns in all
     fail output_setup/func/SS: -0.089318 ns, u_fetch.request_valid$_DFFE_PP_/QN to mem_req_valid;
          43 of 382 endpoints miss, by 2.947 ns in all
     fail setup/func/TT: -0.046093 ns, mem_req_ready to u_fetch.mem_req_addr[19]$_DFFE_PP_/D
     fail setup/func/FF: -0.009372 ns, mem_req_ready to u_fetch.mem_req_addr[19]$_DFFE_PP_/D

``make path-classes`` on the same layout and the sign-off run's SS
parasitics groups the failing endpoints by start and end unit. Its
timing of the memory port output reads 35 ps worse than the sign-off
command's (-124.3 against -89.3 ps). We did not trace the difference,
and the table is used only to rank the classes. The worst path of each
class, data path and slack, is in ``speed_grade/worst_release11.txt``.

.. include:: speed_grade/classes_release11.rst

The cause of each class:

- Logic depth. The parser's token loop (29 stages, 807 ps of cells and
  22 ps of wire on 20 um) and the parser's piece registers into the copy
  unit, the fetch lane's pointers, the metadata cache's parked and miss
  registers, and the event counters are all over 700 ps of cells. The
  select lines of the parser's head-window shifter and lower bank fan out
  to hundreds of mux bits and spend about 100 ps in buffer trees.
- Port register placement. The memory port registers sit 160 to 175 um
  from the east-edge pins, so the 183 ps inside the block go to wire and
  repeaters. ``mem_req_ready`` loads the hold mux of about 45 flops, and
  ``mem_req_valid`` passes the reset bypass's gates before its output.
- Skew. The macro classes lose the schedule's early macro clocks (15 ps
  into the history write ports, 33 to 42 ps into the chunk banks) on top
  of logic depth.
- Wire. The classes between the parser, the fetch lanes and the line
  stage span 90 to 135 um.

No class is caused by clock skew between flops, which stays within a few
ps on every worst path.

Attempts at 833 ps
------------------

Each attempt kept the changes of the one before. The tree-stage figures
are the flow's own timer on ``build/flow-cts/cts.odb`` (``make
path-classes PATHS_TREE=1``, placement parasitics), which ranks classes
but reads worse than sign-off; the sign-off figures are the sign-off
command's timing group (``signoff run signoff/dru.toml --only timing``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 20 30

   * - attempt
     - change
     - commit
     - figure at 833 ps
     - what was left, and its cause
   * - 1
     - Synthesis for 833 ps; memory-port registers in an east column and
       host-port registers in a west column beside their pins
     - d0b36ee
     - tree stage: setup -150 ps at SS
     - Synthesis relaxed its clock (FLOW-042) because the path from the
       core reset through the test bypass to ``mem_req_valid`` could not
       meet 833 ps, so every class was mapped slow; the parser's token
       loop (logic depth) was the deepest.
   * - 2
     - Parser loop restructured: second token decoded at every candidate
       start in parallel, picked late; register copies of the selects
     - 714ae7c
     - tree stage: setup -67.5 ps
     - Memory port inputs -61 ps, parser -46 ps, memory port outputs
       -30 ps. Changes to the copy, line and engine paths (+3,000 cells,
       -73.9 ps) and to the metadata cache and counters (-50.9 ps) were
       tried and not taken: those classes passed without them. A second
       parser round gained nothing.
   * - 3
     - Memory port: two request entries behind a head select, so
       ``mem_req_ready`` loads 16 flops; ``mem_req_valid`` gated by its
       own synchronizer of ``rst_core_n`` beside the port; port columns
       reach 10 um past the pins
     - 28381c9, 41f9fd7
     - sign-off: setup -17.5 ps at SS (242 endpoints), hold -0.9 ps at FF
       (2 endpoints)
     - Memory port alone: ``mem_req_ready`` to the head select -17.8 ps,
       ``mem_rsp_data`` to the return registers -15.0 ps (212 endpoints),
       the head select to ``mem_req_addr`` -8 ps, and hold on
       ``mem_rsp_data`` at FF. Synthesis had moved ``mem_req_ready`` three
       gates deep. An ECO variant (a second setup pass, hold repair only
       on missed ends) and a 40 ps clock slew limit gave no gain. This is
       the best 833 ps figure.
   * - 4
     - ``mem_req_ready``'s 16 last gates kept as 2:1 selects; the port
       synchronizer's first stage held in the column
     - 73d57b1
     - tree stage: setup -16.4 ps; after repair on global routes setup
       -27.0 ps, hold -11.3 ps at SS and -8.5 ps at FF
     - The one-gate ready path is now too short for hold and too long for
       setup at once: its short arc misses hold by 11.0 ps at SS while the
       arc through the select's inverter and a hold buffer misses setup by
       23.8 ps (``speed_grade/attempt4_groute.txt``). The flow does not
       start detailed routing past 10 ps of hold, and stopped.
   * - 5
     - SLVT clock tree; SLVT flops in the memory port's column; an ECO step
       that trims hold padding and picks cell flavours on the memory
       port's paths by slack; constraints read again after extraction;
       outline from this layout's growth (below)
     - 6aa52a9, 0758e86, 0d7b908 (undone at 34c008d)
     - sign-off timing group passed at 833 ps (setup +2.6 ps at SS, hold
       +0.5 ps at FF), utilization 51.78% against 53% within 0.5; with the
       outline derived again, at best setup -2.3 ps at SS (6 endpoints)
       with hold met
     - The window is a few ps wide either way, and the ECO step steers by
       the flow's timer, which reads the memory port's hold up to 2 ps
       better (``mem_rsp_data``) or about 10 ps worse (``mem_req_ready``)
       than sign-off; each outline moved the port's paths by up to 10 ps.
   * - 6
     - The fifth attempt's flow with the outline of growth 1.230; a window
       stage after the ECO that times the memory port's paths one corner
       and one mode a session in OpenROAD and takes out hold buffers on
       paths that miss setup where every corner and mode keeps 0.5 ps of
       hold
     - 9c8f360
     - sign-off: SIGNOFF PASS in the recording run; setup +1.1 ps at SS (a
       ``clk_cxl`` path), +21.8 ps on ``clk_core``'s memory port outputs,
       hold +0.6 ps at FF
     - Nothing failed. The margins are thin: hold at FF on ``mem_rsp_data``
       (+0.6 ps) and setup at SS on the ``clk_cxl`` host input (+1.1 ps,
       timed at 831 ps).

Attempts 3 and 4 failed at the memory port only. Its input window
is the cause (Specification, Speed grade): inputs are budgeted from the
mean clock arrival, and 5% derates on both clock paths with no credit
for shared buffers cost about 29 ps of setup at SS and 18 ps of hold at
FF. Setup at SS then leaves about 100 ps from the pin to the capturing
flop's D, while hold at FF asks for about 46 ps of data path, and hold
padding costs about twice its FF delay at SS. With the flow of attempts 3
and 4 the two did not meet on every memory port input at 833 ps.

Fallback periods
----------------

These runs came before the fifth attempt.

The layout was then built with the commit 73d57b1 flow at longer
periods (only the period in ``constraints/grade.sdc`` changed), and timed
by the sign-off command at the same period.

.. list-table::
   :header-rows: 1

   * - period
     - stage reached
     - setup at SS
     - hold at FF
     - notes
   * - 850 ps
     - sign-off timing
     - -10.7 ps (81 endpoints, ``mem_rsp_data`` to return data)
     - -2.6 ps (18 endpoints, ``mem_rsp_data``)
     - every other path passed; hold buffers 2,220
   * - 860 ps
     - global route
     - -37.3 ps after repair on global routes
     - +0.5 ps (flow)
     - detailed routing not started (the flow's limit is 30 ps of setup)
   * - 870 ps
     - sign-off timing
     - +2.1 ps (``mem_rsp_data[233]`` to return data)
     - +6.7 ps (``mem_req_ready`` to ``request_full``)
     - 36 of 36 timing items passed; the release layout differs by its
       floorplan (below)

The worst memory-port paths of 850 and 870 ps are in
``speed_grade/worst_fallback.txt``. The 860 ps run was not traced further:
its global-route figure is worse than 850 ps's, which shows how little
of the window is left either way.

The 870 ps release
------------------

Three more runs at 870 ps settled the first release 1.2 layout (commit
8ccd6f5), which the 833 ps layout replaces:

- The layout of commit 7e5fc4b passed the sign-off timing group, but the
  landing check's floorplan check failed: the core width had been rounded
  up to the site grid, to 217.890 um (1.3101:1 against 1.3 within 0.01).
  The floorplan now rounds back inside the slack (commit 0096cd4, core
  217.836 x 166.320 um). That layout passed the timing group too (+0.7
  ps at SS on ``mem_req_ready`` to ``request_valid``, hold +6.2 ps at FF).
- The power check runs the workload at the signed-off periods and allows
  no clock faster than the constraints. The locked bench runs ``clk_cxl``
  at 0.998 of the ``clk_core`` period, so with ``+period_ns=0.87`` it ran
  ``clk_cxl`` at 868 ps against the constraints' 1000 ps, and the check
  failed (``fail period/clk_cxl``). Sign-off therefore times ``clk_cxl``
  at 868 ps (``cxl_period`` in the sign-off configuration), which is
  stricter than the link's 1000 ps, while the flow and the hand-off
  constraints keep 1000 ps. A trial that also built the layout with
  ``clk_cxl`` at 868 ps passed power and IR drop, but missed setup by 3.7
  ps on three ``mem_rsp_data`` inputs; its ``clk_cxl`` paths were not the
  cause. A trial at 880 ps read -8.8 ps on the same inputs at the flow's
  final stage and was stopped there, so the release stays at 870 ps.

Attempt 5 at 833 ps
-------------------

This attempt came after the 870 ps release. Attempts 1 to 4 worked on the
logic and the port registers. The fifth
worked on the clock side of the memory port's window and on the hold
padding that sat in it, with the RTL of the release 1.2 freeze (ce6ec9b)
unchanged. It started from the release 1.2 layout at 870 ps, timed at
833 ps with one corner loaded as sign-off does (``mem_*`` paths only, in
a session of our own with the recording run's parasitics):

- Setup at SS missed by up to 36.3 ps on 282 memory-port inputs
  (``mem_req_ready`` to ``request_valid``, ``mem_rsp_data`` to the return
  registers), while those same endpoints kept 12 to 19 ps of hold slack at
  FF: 207 of the 282 could have met both if that spare hold had been
  spent on setup at the usual exchange of about 1.8 ps at SS for each ps
  at FF. The hold padding had been put in on estimated wires, with its
  5 ps margin and in whole buffers, before the last changes of the tree.
- On the worst input the capturing register's clock arrived 45 ps before
  the reference register's at SS: 28 ps of it the 5% derates on about
  290 ps of insertion on both paths, 17 ps the register's branch. At FF
  the two were 19.7 ps apart, 17.3 ps of it derates. Every ps of
  insertion therefore costs the window about 0.1 ps at each corner.
- The output paths (the head select to ``mem_req_addr``) missed by 2.6 ps
  only; the memory port's inputs were the whole miss.

The changes, each for one of those causes:

- The clock tree is built of SLVT buffers, about 15% faster than LVT
  ones. The tree stage's mean flop arrival fell from 306.6 to 240.4 ps at
  SS and from 194.8 to 158.0 ps at FF (the tree stage's log of the 870 ps
  release and of the first 833 ps layout). By the Liberty's leakage of
  BUFx12f (82 nW at TT in SLVT), 800 tree buffers come to about 0.07 mW.
- The memory port's column registers take SLVT scan flops, whose setup
  time at SS is about 4.5 ps shorter and whose hold time for a falling
  input at FF is 2.5 ps shorter (SDFHx1), first at
  placement and again in the ECO stage, where each swap must leave the
  hold paths that the flop launches their margin.
- A new step at the end of the ECO stage (``flow/hold_trim.tcl`` of
  commit 6aa52a9) takes
  out or shrinks the hold buffers on paths that miss setup, as far as
  every path through them keeps its hold margin in all four hold scenes
  (``func`` and ``shift``, slow and fast), then gives SLVT twins to the
  cells of paths within 8 ps of failing, and last gives slower twins
  (RVT for LVT, LVT for SLVT) to cells on ``mem_*`` input paths whose hold
  is under 4 ps in the flow's timer, where setup allows. The changed nets
  are routed again.
- The ECO and final stages read the constraints again once the wires are
  extracted. Before, the port budgets of the ECO's first repair counted
  from the mean clock arrival of the unloaded netlist.

Each change was judged on the routed layout by the sign-off command's
timing group (``signoff run signoff/dru.toml --only timing``), with the
tree stage and the routing kept and only the ECO stage run again between
rows:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ECO stage
     - setup at SS
     - hold at FF
     - what the next row changed
   * - trim of hold padding (margin 3 ps) only
     - -3.5 ps (9 endpoints, ``mem_rsp_data`` to return data)
     - +0.7 ps
     - SLVT twins within 8 ps of failing; constraints read again after
       extraction; trim margin 4 ps, and 6 ps more for a removed buffer
   * - with SLVT twins
     - +5.3 ps
     - -1.5 ps (9 endpoints, ``mem_rsp_data``; one hold buffer taken out)
     - the removal rule above
   * - with the removal rule
     - +3.7 ps
     - -1.1 ps (7 endpoints; no buffer taken out, the flow's timer reads
       these 2 ps better than sign-off)
     - SLVT flops for the whole memory-port column in the ECO stage
   * - with the column's SLVT flops (351 of 437, the rest kept for the
       hold of the paths they launch, margin 5 ps)
     - +3.8 ps
     - -1.5 ps (8 endpoints, 17 to 22 ps of setup to spare)
     - slower twins on ``mem_*`` input paths under 4 ps of hold
   * - with slower twins, setup floor 0 ps
     - -7.8 ps (one endpoint, whose hold buffer had become RVT and was
       routed again)
     - +0.0 ps
     - setup floor 3 ps; flop swap margin 2 ps on the launched paths
   * - with floor 3 ps and 417 of 437 column flops SLVT
     - +2.6 ps
     - +0.5 ps
     - 36 of 36 timing items passed

The outline. The first 833 ps layout (the flow of commit 0d7b908) kept
the floorplan's growth factor of 1.262 from the synthesized cells to the
placed cells and taps, measured on the 870 ps layouts. Its cells and taps
grew by only 1.221 (1,622 hold buffers against 2,884, and 8,448
clock-tree and repair buffers against 9,867), so ``make cell-shares``
read 51.78% utilization against 53% within 0.5 and failed (SLVT 16.44%,
hold buffers 1.20%, aspect 1.290:1). ``make check-clocks`` passed on it
(CLOCKS PASS; skew 18.6 ps at FF, port registers within 9.4 ps of their
mean at FF in the own check). The other groups
of the sign-off command (clocks, power, IR drop, layout, the benches on
the netlist) were not run on it. The outline was then derived again from
this layout's growth, each a new layout from the floorplan on:

.. list-table::
   :header-rows: 1

   * - growth
     - core (um), utilization
     - stage reached
     - sign-off slack group
   * - 1.221
     - 215.082 x 166.320
     - global route: setup -33.3 ps in the flow, detailed routing not
       started
     - not run
   * - 1.230
     - 216.000 x 166.320, 52.82%
     - final
     - setup -3.4 ps (6 endpoints, ``mem_req_ready`` to the head select),
       hold -0.9 ps (1, ``mem_rsp_data``); with trim margins of 3 ps
       (hold padding) and 5 ps (port hold): setup -2.3 ps (6), hold met
   * - 1.235
     - 216.540 x 166.320
     - final: setup -12.5 ps in the flow on ``mem_req_ready``
     - not run
   * - 1.240
     - 217.026 x 166.320, 52.56%
     - final
     - setup met, hold -2.8 ps (20, ``mem_rsp_data``); with the 3 and 5 ps
       margins: setup -8.8 ps (12), hold -1.5 ps (12)

The excerpts of every sign-off run of the attempt are in
``speed_grade/attempt5_signoff.txt`` and the worst paths in
``speed_grade/attempt5_worst.txt``.

What is left, and its cause. On the first layout the memory port's window
was closed to 2.6 ps of setup and 0.5 ps of hold. The ECO step decides by
the flow's timer, and on these paths the two timers differ by as much as
the window: the flow's read hold on ``mem_rsp_data`` paths up to 2 ps
better than sign-off's, and on the ``mem_req_ready`` paths of the 1.230
layout it kept the hold buffers of the six ready endpoints that missed
setup, which sign-off gave 10 to 14 ps of hold at FF (in a one-corner
session of our own on that run's parasitics, changing those six
BUFx3 hold buffers to BUFx2 cost 1 ps of setup, so only taking them out
would gain). The flow's timer
loads both corners at once, so the port budgets take one reference
register for both, where sign-off takes one for each corner; it also
reads the memory port's outputs about 22 ps worse than sign-off. We did
not separate these causes. Each outline also moved the port's paths by up
to 10 ps. The next
step is to judge the ECO's swaps in one-corner sessions, as sign-off
does. ``make schedule-derivation`` on the first 833 ps placed database
derived -40/-25 ps for the metadata SRAMs, -25/-15 for the chunk banks,
-25/-15 for the history read clocks and -65/-40 for the history write
clocks; the schedule kept was within 15 ps of that in every group but the
metadata SRAMs (40 ps off, where the derivation flags setup into the
group with ideal clocks), and the routed layout met setup into every
macro at sign-off.

The attempt's flow stays in the history (commits 6aa52a9 to 0d7b908).
Since no layout of it met every target, commit 34c008d restored the flow,
constraints, views and pictures of the release. The sixth attempt took
it up again.

Attempt 6 at 833 ps
-------------------

The sixth attempt took the flow of the fifth (commits 6aa52a9 to 0d7b908)
with the outline of growth 1.230 (core 216.000 x 166.320 um) and the trim
margins of 3 ps (hold padding) and 5 ps (port hold), the best layout of
Attempt 5, and changed only how the last edits on the memory port are
judged. The RTL is that of the release 1.2 freeze (ce6ec9b).

The cause. On that layout sign-off missed setup at SS by 2.3 ps on six
``mem_req_ready`` endpoints (the head select's copies), each with a
``BUFx3`` hold buffer before its register and 10 to 14 ps of hold at FF.
The ECO stage kept those buffers because the flow's timer read too little
hold to spare. Two differences were traced:

- The flow's timer loads both corners at once, where sign-off times one
  corner and one mode a run.
- With one corner loaded and the same wires (the layout tool's own SPEF
  read by both), the layout tool's timer read the ready path's
  ``AO22x2_ASAP7_75t_SL`` at FF in 10.09 ps and OpenROAD's in 12.64 ps,
  with the same load and input slew, so the hold slack of that path was
  11.49 against 13.74 ps. OpenROAD with the sign-off run's own
  parasitics read 12.49 and 13.69 ps. The wires were not the cause: the
  layout tool's extraction, written as SPEF, gave OpenROAD the same figure
  as sign-off's within 0.1 ps.

The change (commit 9c8f360). A new stage, ``make window``, follows the ECO
stage (``flow/window_spef.tcl``, ``flow/window_judge.tcl``,
``flow/window_apply.tcl``):

1. the layout tool extracts the routed layout's wires once and writes them
   as SPEF;
2. OpenROAD, with the slow corner's libraries and the ``func``
   constraints, reading the stage's DEF and that SPEF, lists the hold
   buffers on the worst path of each endpoint under 1 ps of setup;
3. six OpenROAD sessions side by side, one for each corner (SS, TT, FF) and
   mode, give each listed buffer the hold slack through it less its delay;
4. the layout tool takes out each buffer for which all six leave 0.5 ps or
   more, and routes its nets again.

On the layout of growth 1.230 the stage listed the six ``mem_req_ready``
hold buffers (setup -0.1 to -1.7 ps in its timing, -0.8 to -2.3 ps in
sign-off's) and took out all six; the lowest estimate was 1.0 ps of hold
at FF in ``shift`` (``build/flow-window/window.txt``). Timed afterwards
in a session of our own with the parasitics of the sign-off timing run
``build/signoff/w1``, those six endpoints keep 2.9 to 5.9 ps of hold at
FF and 14.1 to 15.3 ps of setup at SS.

The sign-off command's timing group then passed 36 of 36 items at 833 ps
(``build/signoff/w1``), and the recording run on the same layout
(``build/signoff/record``, views of a2c52f8, record committed at 4491db8)
gave ``SIGNOFF PASS dru: 29 passed``, with ``make check-clocks`` and
``make cell-shares`` passing on it (``runs/signoff.rst``). With
``clk_core`` at 1000 ps (``make grade-1g0``, ``build/signoff/grade_1g0``)
the timing group passed too: setup +1.1 ps at SS on the same ``clk_cxl``
path, which does not depend on ``clk_core``, and hold +0.6 ps at FF, as
at 833 ps. The figures are under Release figures, below.

``make schedule-derivation`` on the placed database of this layout
(``speed_grade/schedule_833_release.txt``) gives -10/-5 ps for the
metadata SRAMs, -25/-15 for the chunk banks, -25/-15 for the history read
clocks and -60/-35 for the history write clocks. The kept schedule (0/0,
-35/-20, -15/-10, -60/-35) is within 10 ps of it in every group. The
derivation flags setup into the history read clocks (44.4 ps into engine
1's even macro with ideal clocks, against its 30 ps check); the routed
layout meets setup there.

``make path-classes`` on this layout with the recording run's SS
parasitics, in the layout tool's timer, lists 4 endpoints in one class
(the head select to ``mem_req_addr``, -2.9 ps;
``speed_grade/classes_833.rst``, ``speed_grade/worst_833.txt``), which
the sign-off command passes at +21.8 ps. That timer reads the memory
port's outputs worse than sign-off, as it did for release 1.1 (35 ps).

Port budgets in two timers
--------------------------

``make port-reference`` (``scripts/port_reference.tcl``, commit 58e2b76)
timed the worst port path of each port group and check on the release
1.3 layout at SS and FF, in the layout tool's timer and in the open timer
that sign-off runs, on the same DEF, the recording run's extracted wires
and sign-off's periods (833 and 831 ps). Its tables and the excerpt below
them are in ``speed_grade/port_reference_833.txt``. The open timer's
figures equal the recording run's (memory outputs +21.8 ps at SS, memory
inputs +1.3 ps setup and +12.6 ps hold at SS, +0.6 ps hold at FF, host
input +1.1 ps at SS).

Both timers give every register the same clock arrivals (the memory
port's reference register at 202.8 ps early and 238.2 ps late at SS, and
the layout tool's choice, another register at the mean, 202.1 and
238.8 ps). They differ in which arrival a port budget counts from:

- The open timer, and so sign-off, counts every budget from the reference
  register's late arrival in a setup check and its early arrival in a
  hold check, inputs and outputs alike, with no reconvergence credit.
- The layout tool's timer does the same on inputs, but treats the
  reference register of an output as a capture clock: its early arrival
  for setup and its late one for hold, less the reconvergence credit on
  the part of the tree that it shares with the launching register (11.4 ps
  at SS and 6.5 ps at FF on the memory port).

On the memory port's outputs at SS that makes 238.2 - 202.1 - 11.4 =
24.7 ps, the whole of the difference between -2.9 ps in
``make path-classes`` and +21.8 ps at sign-off. Hold on the same outputs
reads +41.5 against +66.2 ps at SS and +20.6 against +36.3 ps at FF, and
the host port's outputs +71.8 against +78.6 ps of setup at SS. On inputs
the two agree within 1 ps on the memory port (setup +0.5 against +1.3 ps
at SS, hold +0.3 against +0.6 ps at FF, on neighbouring pins). Release
1.1's layout was not timed again: the 35 ps by which that timer read its
memory outputs worse than sign-off has the same sign and size as this
convention gives, so release 1.1's output classes at 833 ps
(``speed_grade/classes_release11.rst``) are most likely counted more
strictly than sign-off would have counted them.

The host input ``host_rsp_ready`` is the exception on inputs: -9.6 ps in
the layout tool's timer at SS against +1.1 ps at sign-off. The reference
arrival is the same in both (160.4 ps). The worst path in the layout
tool's timer falls at ``u_host_if.out_line[1]``, which the open timer
reads at +6.4 ps; on it one arc differs, ``OA332x1_ASAP7_75t_L`` from
C1 to Y rising with 107.7 ps at its input and 1.2 fF of load: 73.8 ps in
the layout tool's timer, 58.0 ps in the open timer. ``scripts/liberty_arc.py``
reads the cell's SS table at that slew and load by bilinear interpolation:
54.98 ps for its default arc, which is also the slowest of its 30 states,
and 57.7 ps with the late derate of 1.05, the open timer's figure. The
rest of the path agrees within 2.5 ps.

What this leaves open: sign-off's reading of the output budgets is the
less strict of the two. Read as the layout tool reads them, the memory
port's outputs at 833 ps meet an outside budget of 647.1 ps, not 650 ps;
the integration notes say so (Port budgets). Nothing was changed in the
layout for it, since sign-off is the measure of the release and it
passes.

Skew schedule at 870 ps
-----------------------

``make schedule-derivation`` on the placed database of commit 7e5fc4b
(870 ps) gives the plan in ``speed_grade/schedule_870.txt``: slow and fast
offsets of -10/-5 ps for the metadata SRAMs, -25/-15 for the chunk banks,
-15/-10 for the history read clocks and -65/-40 for the history write
clocks. The schedule in ``flow/clocks.tcl`` (0/0, -35/-20, -15/-10,
-60/-35) is within 10 ps of it in every group, inside the 15 ps
tolerance, and spans 60 ps of the 120 allowed, so it was kept: changing it
would have needed a new layout for no gain in the classes that bind. The
derivation flags setup into the chunk banks (-43.6 ps) and the history
read clocks (+8.4 ps) with ideal clocks and placement parasitics; the
routed layout meets setup into both at sign-off.

Repeated afterwards on the placed database of the release flow (the same
placement as the recording and release runs), the derivation gives
-50/-30 ps for the metadata SRAMs, -25/-15 for the chunk banks, -25/-15
for the history read clocks and -60/-35 for the history write clocks
(``speed_grade/schedule_870_release.txt``). The kept schedule is within
10 ps of it for the chunk banks and history clocks, but 50 ps (slow) and
30 ps (fast) later for the metadata SRAMs. With ideal clocks, hold into
the metadata entry RAM is -3.1 ps at offset 0 there, and the derivation
keeps 8 ps of hold into every group by clocking it earlier. The routed
release layout meets hold into the metadata SRAMs after hold repair (hold
+6.2 ps at FF over all endpoints at sign-off), and the schedule was not
changed, since that needs a new layout. It stays a listed difference.

Release figures against release 1.1
------------------------------------

The path classes after: ``make path-classes`` on the release 1.2 layout
at 870 ps, with the recording run's SS parasitics, finds no failing
endpoint (``0 failing endpoints in 0 classes``), and on the release 1.3
layout at 833 ps 4 endpoints in one class at -2.9 ps (memory port
outputs, which sign-off passes at +21.8 ps; Attempt 6), against 1,012
endpoints in 21 classes for release 1.1 at 833 ps. Release 1.1's column
below is its recording run at 1.0 ns; release 1.2's is the recording run
of the flow of a5bbbfb at 870 ps (``build/signoff/record``, committed at
c9b3379); release 1.3's is the recording run of the flow of 9c8f360 at
833 ps (committed at 4491db8). Each has ``make check-clocks`` and ``make
cell-shares`` on the same layout. The clock-tree and repair buffers are
the placed cells less the synthesized logic cells; the tree builder's
count is from the tree stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``clk_core`` period (``clk_cxl`` in sign-off)
     - 1000 ps (1000 ps)
     - 870 ps (868 ps)
     - 833 ps (831 ps)
   * - setup slack, func, SS / TT / FF
     - +41.8 / +120.9 / +157.6 ps
     - +0.7 / +52.6 / +81.7 ps
     - +1.1 / +40.7 / +61.8 ps
   * - setup slack, shift, SS
     - +723.8 ps
     - +599.9 ps
     - +538.5 ps
   * - hold slack, SS / FF (both modes)
     - +27.0 / +9.5 ps
     - +17.4 / +6.2 ps
     - +12.6 / +0.6 ps
   * - LVT / SLVT share of cells
     - 94.44% / 5.56%
     - 84.59% / 15.41%
     - 82.00% / 17.92%
   * - cells, cell area (placed); at synthesis
     - 64,072, 10,604.3 um2; 54,488
     - 66,700, 10,933.7 um2; 57,711
     - 66,483, 10,862.7 um2; 58,296
   * - clock-tree buffers (the tree builder's count); clock-tree and repair buffers
     - 1,122; 10,337
     - 800; 9,867
     - 823; 8,486
   * - hold buffers
     - 2.58% of cell area
     - 2.18% (2,884 cells)
     - 1.30% (1,782 cells)
   * - power on the workload at TT: total, macros, logic
     - 78.5, 60.5, 18.0 mW
     - 86.9, 65.4, 21.5 mW (target at most 28.2)
     - 89.0, 67.0, 22.0 mW (target at most 28.2)
   * - logic by component: sequential, clock network, combinational, leakage
     - 6.86, 3.36, 7.77, 1.16 mW
     - 8.34, 3.87, 9.30, 1.23 mW
     - 8.79, 3.92, 9.33, 1.27 mW
   * - ``clk_core`` insertion (latest flop, SS), skew SS / FF
     - 289.9 ps, 28.7 / 19.1 ps
     - 295.3 ps, 39.7 / 19.2 ps
     - 234.2 ps, 26.0 / 16.5 ps
   * - schedule offsets, slow/fast plan (ps)
     - 0/0, -35/-20, -15/-10, -60/-35; farthest pin 14.2 ps off
     - same plan; farthest pin 4.4 ps off
     - same plan; farthest pin 10.6 ps off
   * - port registers from their clock's mean (sign-off)
     - 10.3 ps
     - 25.2 ps (limit 43.5)
     - 12.6 ps (limit 41.65)
   * - IR drop, VDD / VSS
     - 2.33% / 2.36%
     - 2.56% / 2.41%
     - 2.65% / 2.63%
   * - outline
     - core 215.028 x 164.160 um (1.310:1, 53.02%), die 36,956 um2
     - core 217.836 x 166.320 um (1.310:1, 52.57%), die 37,909 um2
     - core 216.000 x 166.320 um (1.299:1, 52.82%), die 37,595 um2

Synthesis at 870 ps, with the new parser and memory port, gave 3,223
more cells than release 1.1. SLVT cells rose to 15.41% (about one in
seven), and with the faster clock the logic's power rose by 3.5 mW, inside its target. The clock-tree and repair
buffers fell from 10,337 to 9,867, and the tree builder's count from 1,122
to 800; we did not trace which change caused each. The SLVT cells' leakage
is 0.12 mW of the 1.23 mW (summed from the power run's instance table).

Release 1.3 keeps release 1.2's RTL and synthesis at 833 ps, 585 cells
more than at 870 ps. Its SLVT clock tree and SLVT port column raised the
SLVT share to 17.92%, and the faster clock raised the logic's power by
0.5 mW to 22.0 mW, inside its target. Insertion fell by 61 ps with the
SLVT tree, and the hold buffers fell from 2,884 to 1,782. We did not
split the leakage by threshold voltage on this layout.
