Area recovery (deferred)
========================

The area recovery was to be release 1.4, with one job: the same function
and grades as release 1.3 in a smaller block. The target is a placed
standard-cell area at least 8% below release 1.3's 10,862.7 um2, at most
9,990 um2, with the outline derived again from it at 53% and 1.3:1,
SIGNOFF PASS at 833 ps with the release bars, every own check passing,
and the 1.0 GHz grade's timing run passing on the same layout. This record
holds the breakdown of the release 1.3 layout, the causes traced on it,
the plan, each attempt with its figures, and the best layout's figures
against release 1.3. Attempt 4 reaches the area target (9,970.0 um2,
-8.22%), but its layout misses sign-off's hold at FF by 0.4 ps on two
memory port inputs, so it was not released (Where the area stands). The
work is deferred, and its flow builds from commit 6fc5cbe. Release 1.4
became the release of the core reset fixes (run record of release 1.4),
whose flow keeps the window stage's timing from attempt 4 but not the
small cells or the sizing recovery.

Breakdown of release 1.3
------------------------

``make area-breakdown`` reads the final database and the synthesized
netlist of a build (``scripts/area_dump.tcl`` writes every instance with its
master, size, place and nets; ``scripts/area_breakdown.py`` classes them)
and fails on a missing database, a cut or unparsed instance list, or an
instance whose name no known step gives. It was seen to fail on three bad
inputs: a database that does not exist (``AREA no database at ...``), an
instance list cut after 1,000 lines (``AREA FAIL ... has no end line, so it
was cut short``) and one instance renamed ``mystery7`` (``AREA FAIL
instance mystery7 (INVx1_ASAP7_75t_L) has a name that no known step
gives``). The table below is its output on the release 1.3 build (the
recording build of commit 4491db8, whose final DEF the release run rebuilt
byte for byte).

.. include:: area_recovery/breakdown_1.3.rst

Causes on the layout
--------------------

What the table and the layout give, class by class:

- Scan flops, 5,458.0 um2 (50.25%). Synthesis writes 14,925 plain flops
  (``DFFHQNx1``, 0.2916 um2); the scan swap after the floorplan makes each a
  ``SDFHx1`` (0.3645 um2), the smallest scan flop of the kit. The swap alone
  adds 1,088 um2. The count is set by the function's storage (response FIFO
  words 2,100, staging beats 2,048, the engines' banks, lines and fill words
  3,456, miss registers 1,440), and scan may not be dropped, so this class
  stays.
- Logic from synthesis, 4,555.7 um2 (41.94%). 39,104 of its 41,941 cells are
  at the smallest drive that synthesis and the layout may use; the larger
  drives add 110.4 um2 over synthesis. The smallest drive that they may use
  is not the kit's: both the synthesis script and the layout's settings bar
  every cell named ``*xp*`` and ``*x1p*``, a list taken over from the kit's
  flow defaults with no reason in the project. Those are the kit's smallest
  cells of most gates (``NAND2xp5`` 0.0583 against ``NAND2x1`` 0.0875 um2,
  ``AOI22xp5`` 0.0875 against ``AOI22x1`` 0.1458, ``OAI21xp5`` 0.0729 against
  ``OAI21x1`` 0.1166, ``XOR2xp5`` 0.1312 against ``XOR2x1`` 0.1750), and many
  complex gates exist only in these sizes (``AOI222xp33``, ``OAI31xp33``,
  ``AOI311xp33``). So the logic is not over-sized for the period; it is built
  from a library without its small cells.
- Repair buffers, 466.3 um2 (4.29%). Timing-driven placement put in 4,574
  of them (317.1 um2; its log gives +3.97% of area in the first placement
  and +0.55% in the second), setup repair after the tree 1,034 (81.4 um2), and port buffering
  774 (65.0 um2, one ``BUFx3`` on each port). By root net: 1,796 sit on nets
  of 64 loads or more (``scan_en`` alone has 303, the response register
  enable from ``host_rsp_ready`` 67, the core reset 57, select and enable
  nets of 500 to 770 loads 20 to 44 each); 80 on nets of fewer loads that
  span 150 um or more; and 3,732 on nets of few loads close together, where
  they take load off the late sink. The placement's design repair logs 14
  slew repairs; no step logs a capacitance repair.
- Clock-tree buffers, 157.9 um2 (1.45%): 842 SLVT buffers, 664 of them at
  the leaves, about 23 flops a leaf.
- Hold buffers, 141.6 um2 (1.30%): 1,782, of which 361 pad the memory port's
  input paths into ``u_fetch`` (0 ps of hold budget at FF outside the
  block), 295 the scan inputs, 867 register-to-register data paths and 219
  paths into logic.
- Logic rebuilt by repair, 49.3 um2, clock gates 30.2 um2, ties 0.

Observations from the layout that the plan was asked to answer:

1. The worst setup path at SS of release 1.3 is ``host_rsp_ready`` to
   ``u_host_if.out_line[0]``. On the layout the port drives an input buffer,
   a ``NOR2``, a placement buffer and an ``AND2x6``, whose net fans out through
   67 placement buffers to 1,017 loads: the enables of the host interface's
   output and high-beat registers (512 flops) and their select logic, over
   112 um of the west column. The ready is a load enable of a 512-bit
   register, and its tree is the cost of that fanout.
2. The north-east corner east of chunk bank 1 is nearly empty; the middle
   80% of the fetch unit's cells lie between x 134 and 208 um and y 65 and
   161 um, in the east column and below the chunk banks. Which nets split
   them was not traced.
3. 960 cells of ``g_engine[1]`` lie west of x = 70 um, between the response
   FIFO and ``g_engine[0]``: 203 of its output line flops and 164 of its fill
   words with their logic. Their nets reach ``u_rsp_mux`` (3,115 pins) and
   ``u_rsp_fifo`` (232): the response mux reads both engines' 512-bit lines,
   and it sits between the FIFO and engine 0, so engine 1's line registers
   are pulled west to it.
4. Hold binds at FF on ``mem_rsp_data[34]`` (+0.6 ps) and at SS on
   ``mem_req_ready`` (+12.6 ps); each layout below is judged on these.

Ideas tried at the tree stage on the release 1.3 netlist
--------------------------------------------------------

Two ideas for the repair buffers were judged at the clock-tree stage
(``make cts``, estimated wires) before the plan was written:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cell area after the tree
     - setup at SS (worst / total)
     - hold at FF
   * - release 1.3
     - none
     - 10,769.7 um2
     - -4.1 / -13.1 ps
     - +0.6 ps
   * - A
     - timing-driven placement keeps none of its buffers (``-keep_resize_below_overflow 0``)
     - 10,846.9 um2
     - -9.8 / -730.6 ps
     - -2.5 ps
   * - B
     - ``repair_timing -recover_power 100`` after the tree's repair
     - 10,777.9 um2
     - -4.0 / -39.5 ps
     - +0.6 ps

Without the placement's buffers the repair after the tree put in 3,254
buffers and sized 7,540 cells up, 77 um2 more than it saves: the buffers
that timing-driven placement puts in are the cheaper repair, and they stay.
Power recovery gives nothing while any end misses setup (it changed no cell
in a second trial on a later netlist), so sizing recovery is not a step of
its own.

Attempt 1: the kit's small cells
--------------------------------

The bar on ``*xp*`` and ``*x1p*`` cells was lifted in synthesis and in the
layout, with every other barred cell left barred. Synthesis then gives
8,081.7 um2 of cells against 9,023.0 (-10.4%), 59,770 cells against
58,304; 30,691 of them are ``xp33`` cells. Its estimate of the layout misses
833 ps by 260 ps against 111 ps before, and it aims at a relaxed clock
where the period is out of its reach, as before. Runs C to F and I were
judged at the tree stage on the release 1.3 outline (growth 1.230), the
others carried on as the table says. Runs A to S1 and N2 to N6 were made
on working copies of commit aa17840 with the changes that the tables give;
the flow of run N7 is committed as 48cb031, and the other runs' changes are
not kept but where that commit holds them. Cell area is the stage report's
standard-cell area; setup is the flow's timer at SS (worst / total), hold
its worst at FF.

.. list-table::
   :header-rows: 1

   * - run
     - change against release 1.3
     - after the tree: area, setup, hold FF
     - further
   * - C
     - small cells free in synthesis and layout
     - 9,995.3 um2; -16.3 / -1,450.9 ps; -2.3 ps
     - final 10,049.6 um2; sign-off timing: setup -25.5 ps at SS on
       ``host_rsp_ready`` (``clk_cxl`` at 831 ps), hold -3.8 ps at FF on
       ``mem_rsp_data[77]``, setup -4.0 ps on ``mem_req_ready``
   * - D
     - as C, ``xp33``, ``xp25`` and ``xp2`` cells still barred
     - 10,127.3 um2; -31.1 / -3,735.0 ps; +0.7 ps
     - stopped: larger and later than C
   * - E
     - as C, the delay cells (``HB*``) barred in the layout
     - 10,134.4 um2; -13.9 / -599.0 ps; -7.9 ps
     - stopped: 139 um2 above C, more hold buffers (1,296 against 784)
   * - F
     - as C, placement and repair give slack beyond the target for area
     - 9,980.2 um2; -35.4 / -1,270.3 ps; -0.6 ps
     - stopped: 15 um2 for 19 ps of worst setup
   * - G
     - as C, a lower price of area against period in every repair
     - 10,015.7 um2; -15.8 / -1,812.6 ps; -17.8 ps
     - stopped: larger, and hold at FF far off
   * - I
     - as C, a hold margin of 3 ps in place of 5 ps
     - 9,986.0 um2; -16.4 / -1,463.3 ps; -2.3 ps
     - stopped: 9 um2, within a draw's spread
   * - Q
     - as J (below), a hold margin of 3 ps
     - 9,955.2 um2; -6.6 / -368.7 ps; -14.1 ps
     - stopped: the same as J (9,955.4 um2), whose hold repair at the tree
       was held back by setup
   * - P
     - as J, placement keeps only the buffering of its later passes
       (``-keep_resize_below_overflow 0.2``)
     - 10,074.7 um2; -15.2 / -1,870.5 ps; -11.8 ps
     - stopped: 119 um2 above J

Run C's area after the tree is 7.2% under release 1.3's, and no other
change at the tree stage gained more than a draw's spread. C was carried to
the final layout and timed by the sign-off command's timing group; its
three misses had three causes:

- ``host_rsp_ready``: the flow timed ``clk_cxl`` at the link's 1,000 ps,
  while sign-off times it at 831 ps (Specification, Clocks and resets). With
  the small cells the ready's 1,017 loads lie 25.5 ps beyond 831 ps; release
  1.3 passed them by 1.1 ps. From the ECO on, the flow now times ``clk_cxl``
  at 831 ps (run K, which did so from synthesis on, grew 200 um2 at the tree
  stage and broke the memory port's hold at FF by 25 ps there, so it stopped
  at global route).
- The memory port's input window: the repair padded its hold with the
  small delay cells, whose delay at SS is about 5% higher against FF than a
  buffer's, and kept LVT cells on paths where an SLVT one costs the window
  less (SS over FF at 20 ps and 3 fF, from the Liberty tables: ``HB1xp67``
  1.79 and ``BUFx2`` 1.72 in LVT, 1.70 and 1.61 in SLVT). From the ECO on,
  every cell between a ``mem_*`` input and its register is made SLVT, a delay
  cell becoming an SLVT buffer, and hold is padded without delay cells
  (flow/eco.tcl, Memory port input paths). On C's routed layout that alone
  (run L, delay cells only) cleared the window in sign-off's timing; run M
  (L with ``clk_cxl`` at 831 ps from the ECO) left one endpoint 1.3 ps short,
  on ``mem_req_ready``.
- The outline: C kept release 1.3's growth of 1.230 and its utilization
  came out at 53.6%, over the target.

.. list-table::
   :header-rows: 1

   * - run
     - outline growth, ECO
     - final cell area
     - sign-off timing (``--only timing``)
   * - C
     - 1.230, release 1.3's ECO
     - 10,049.6 um2
     - setup -25.5 ps (``host_rsp_ready``), hold -3.8 ps FF
   * - L
     - 1.230, delay cells on the port paths changed for buffers
     - 10,074.9 um2
     - setup -26.0 ps (``host_rsp_ready``), hold met
   * - M
     - as L, ``clk_cxl`` at 831 ps from the ECO
     - 10,075.7 um2
     - setup -1.3 ps (``mem_req_ready``, 2 endpoints)
   * - J
     - 1.264 (C's growth), release 1.3's ECO
     - 9,987.6 um2
     - not timed: hold -4.8 ps at FF in the flow's timer
   * - N
     - 1.264, as M
     - 10,010.1 um2
     - setup -17.3 ps (``mem_req_ready``), hold -4.6 ps FF
   * - N2
     - 1.264, every port path cell SLVT, ``clk_cxl`` at 831 ps
     - 10,013.0 um2
     - setup -12.2 ps (``mem_rsp_data[211]``), hold -4.0 ps FF
   * - S1
     - 1.259 (N's growth), as M
     - 10,165.8 um2 after the ECO
     - stopped: 150 um2 above N on the same netlist
   * - N3
     - 1.264, as N2 and hold padded with SLVT buffers alone from the ECO on
     - 10,019.0 um2
     - setup -3.9 ps (``mem_rsp_data[194]``, 3 endpoints), hold -2.0 ps FF (8)
   * - N4
     - N3's ECO; the window stage also gives slower twins to port path
       cells whose hold misses (one an endpoint)
     - 10,019.0 um2
     - setup -3.9 ps (3 endpoints), hold -1.5 ps FF (5)
   * - N6
     - as N4, several slower twins an endpoint, and a faster twin where
       setup misses
     - 10,019.0 um2
     - setup -2.3 ps (``mem_rsp_data[86]``, 2 endpoints), hold -1.5 ps FF
       (``mem_rsp_data[39]``, 5)
   * - N7
     - as N6, window margins of 2 ps (hold) and 2.5 ps (setup) in place of
       0.5 and 1 ps, to cover the 2.3 ps by which sign-off read these paths
       away from the window stage
     - 10,019.0 um2
     - the same two misses as N6: the stage had read ``mem_rsp_data[39]`` at
       +0.8 ps of hold at FF with 5.4 ps of setup at SS, where each slower
       twin on its path costs more setup than that

Attempt 2: synthesis at high effort
-----------------------------------

With the small cells free, ``synthesize -effort high`` (run R) took the
synthesized cells to 7,932.4 um2, 149.3 um2 under the default effort, and
its estimate missed 833 ps by 274 ps. On the outline of 1.264 the tree
stage reached 9,839.4 um2 (116 um2 under J) with setup at -36.2 ps, the
memory port's outputs and inputs worst (-43.6 and -33.0 ps in the flow's
timer), and global route ended at -34.7 ps of setup, beyond the 30 ps at
which the flow starts detailed routing, so the run stopped there with
9,904.6 um2. The default effort stays.

Attempt 3: placement and repair settings
----------------------------------------

Runs A, B, F, G, I, P and Q above changed how placement and repair spend
area: no placement buffering (A), only the later passes' (P), power
recovery after the tree (B), slack given away for area (F), a lower price
of area against period (G) and a smaller hold margin (I, Q). None gained
more than a draw's spread at the tree stage, and most lost area or hold.

A last try on run N7's layout (N8) timed the capturing flop's SLVT twin
in the window stage as well, for ``mem_rsp_data[39]`` and the like; with
the faster clock-to-output of the SLVT flop the hold of the paths that the
flop launches fell below the margin (+0.8 to -0.5 ps at FF on that bit),
so no flop was swapped, and that code was not kept.

Attempt 4: the window's wires, and sizing recovery after routing
----------------------------------------------------------------

Two causes were traced on run N7's layout, each with its own fix
(Specification, Area), and the runs below were made on main's build of
that layout (``build`` on the flow of 48cb031), from its routed database
on, with ``make final`` and the earlier stages held (``make -o``):

- The window stage's wires. The open timer with the sign-off run's own
  SPEF of N7's final layout read ``mem_rsp_data[86]`` at -2.27 ps of setup
  at SS and ``mem_rsp_data[39]`` at -1.48 ps of hold at FF, as sign-off
  did; with the router's SPEF of the same DEF it read -2.74 and +0.83 ps
  (``mem_rsp_data[194]``: -1.10 against +2.85 ps). The router's extraction
  writes no via resistance (tools/README.rst); OpenROAD's, with the kit's
  via resistances, wrote the sign-off run's SPEF byte for byte. So the
  window stage's margins of 2 and 2.5 ps, set to cover that distance,
  could not close a path whose window was narrower, and ``mem_rsp_data[39]``
  had 11.7 ps of setup to spare in sign-off's timing where the stage had
  read 5.4 ps.
- Cells of a larger drive with slack. On N7's final layout, timed with
  the sign-off run's parasitics at SS in the func mode, 5,062 cells with
  a smaller drive of their own family had 30 ps or more of setup slack
  through their output (3,806 had 100 ps or more), for up to 208 um2 if
  each took its family's smallest drive; that first count did not yet
  leave out clock networks, ports, macros or the shift mode.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - final cell area
     - sign-off (``--only slack,routing,electrical``)
   * - W1
     - N7's ECO database; the window stage extracts in OpenROAD with the
       kit's via resistances, margins of 1 ps, the smallest SLVT buffer
       as a buffer's faster choice, and the router mends its markers
     - 10,019.0 um2
     - setup met; hold -0.3 ps at FF in both modes (``mem_req_ready`` to
       ``head_select_copy[6]``, 2 endpoints); routing and electrical pass
       (the 3 M2 markers mended)
   * - W2
     - W1, and at the end of the ECO 2,767 cells take a smaller drive
       (59.3 um2; flow/recover.tcl); the window stage also offers the
       smaller drives of a cell's family where hold misses
     - 9,959.7 um2
     - setup -4.2 ps at SS (``mem_rsp_data[235]``, 6 endpoints); hold
       -1.8 ps at FF (``mem_req_ready`` to ``head_select_copy[1]``);
       electrical: one pin at 341 ps against 320 (``rebuffer14382``, an
       ``INVxp67`` from ``INVx2`` into an SRAM's ``ce_in``); routing passes

In W2 the memory port's input wires moved: routing the nets of 2,767
resized cells again, the router also moved wires beside them, and
``mem_rsp_data[235]``'s port net grew from 6.84 to 8.24 fF (its pin's
delay from 27.7 to 33.0 ps at SS), which the window stage had no choice
to win back. W3 moves the recovery ahead of the ECO's hold trim, so that
the trim and the window stage judge the memory port on the wires as they
are after its routing, and leaves as they are the cells in and within
20 um of the two port columns and the cells that drive a macro pin or a
port. A buffer's faster choices are then its SLVT twin and the smallest
SLVT buffer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - final cell area
     - sign-off (``--only slack,routing,electrical`` or as given)
   * - W3
     - W2's fixes; the recovery before the hold trim (2,264 cells, 49.0
       um2), with the port columns, macro and port drivers left out; a
       buffer's SLVT twin among its faster choices
     - 9,970.0 um2
     - setup -2.9 ps at SS (``mem_rsp_data[212]``, 2 endpoints); hold
       -1.0 ps at FF in both modes (4 endpoints: ``head_select_copy[1]``,
       ``return_data[152]``, ``[39]``, ``[54]``); electrical and routing
       pass
   * - W4
     - W3's ECO database; the window stage reads the kit's clock gates
       without their condition on ENA and SE in the shift mode
     - 9,970.0 um2
     - setup met; hold -0.4 ps at FF in both modes (``mem_rsp_data[152]``)
       and -0.3 ps (``mem_req_ready`` to ``head_select_copy[1]``);
       electrical passes (``--only slack,electrical``)
   * - W5
     - W4, and the capturing flop's twins and smaller drives among the
       window stage's hold choices
     - 9,970.0 um2
     - not timed: the open timer stopped with a segmentation fault in all
       six one-corner sessions at the first flop it swapped, the stage
       went on with the rows timed before (the same choices as W4), and
       its window DEF was W4's; flops stay out of the choices, and the
       stage now fails when a session does not end or leaves a choice
       untimed
   * - W6
     - the committed flow of 159b1bc, from W3's ECO database: window and
       final stages, GDS
     - 9,970.0 um2
     - full run (``build/signoff/w6``, no hand-off views built):
       ``SIGNOFF FAIL``, 27 groups pass; slack fails on hold at FF, -0.36
       ps on ``mem_rsp_data[152]`` and -0.29 ps on ``mem_req_ready`` to
       ``head_select_copy[1]`` in both modes; setup +0.4 ps at SS
       (``mem_rsp_data[55]``); rebuilt could not run (no views built) and
       record compares with release 1.3's

A pass of the window stage on W3's final layout (the sign-off run's
parasitics) found one slower twin and three faster ones, none on the four
failing ends: those paths had no choice left that holds both ends. W3's
judge read the shift mode's hold at FF 2.8 ps worse than sign-off on the
same paths (``return_data[152]``: -3.74 against -0.98 ps): the kit's clock
gates time their clock arc only when ENA or SE is 1, so with ``scan_en``
held at 1 the open timer passed no clock through them, the gated
registers dropped out of the mean clock arrival that ``at_mean_arrival``
picks the ports' reference register from, and the stage turned down
choices that held in sign-off. With run-time copies of the sequential
libraries without that condition, the shift mode's hold list at FF equals
the func mode's (17 endpoints each) and ``return_data[152]`` read -0.98
ps in the shift mode (sign-off: -1.0 ps).

On W4's layout the two remaining ends have no choice that holds both:
``return_data[152]``'s buffers either cost more setup at SS (10.7 ps for
3.2 ps of hold, an RVT twin, against 5.3 ps left) or are faster, and
``head_select_copy[1]``, behind ``mem_req_ready``'s input buffer of 21
loads, keeps 5.5 ps of setup at SS through its AO22, whose LVT twin costs
6.3 ps of setup for 2.3 ps of hold at FF, while the shared input buffer
has 0.9 ps of setup through it on another load.

The recovery traces the clock networks on the netlist: in a first trial
(a script that timed the recovery on N7's ECO database without routing)
the timer did not mark the tree's buffer outputs as clock pins, 559 clock
buffers took a smaller drive, and setup and hold broke by over 100 ps;
the candidates are now found with every cell on a clock network left out.

Where the area stands
---------------------

Attempt 4 reaches the area target: the flow of commit 159b1bc places
9,970.0 um2 of standard cells, 8.22% under release 1.3's 10,862.7 um2 and
20 um2 under the target of 9,990 um2, in the same core as run N7
(211.464 x 162.000 um, die 35,889.2 um2; the outline is derived from the
synthesized area before the recovery, so the utilization falls to
52.78%, against 52.92% for N7). Its layout misses sign-off's hold at FF
by 0.4 ps on one memory port data input and 0.3 ps on ``mem_req_ready``
(2 endpoints in each mode), so it is not signed off and was not
released. What limits it:

- Scan flops are 54.77% of the cells' area (5,460.5 um2), fixed by the
  function's storage and the kit's smallest scan flop.
- The memory port's input window, a few ps wide at 833 ps. The window
  stage now reads the port as sign-off does, but its choices (threshold
  twins and smaller drives of the path's cells) cannot close an end whose
  setup at SS and hold at FF are both within a few ps, because every such
  choice slows the path 1.6 to 3.3 times as much at SS as at FF. The two
  ends left need a delay of a few ps at FF that costs little at SS, such
  as a longer wire, or a load of their own off the shared input buffer;
  neither is a step of the flow yet.
- The draw of a layout moves its area by up to 150 um2 on one netlist and
  the memory port's window by several ps, so the area recovery's routing
  moves the port's wires too; it now leaves the port columns as they are.

Against release 1.3
-------------------

The layout of the flow of commit 159b1bc (run W6: ``make final gds`` on
main's build from W3's ECO database, which the committed ECO stage wrote)
was timed and checked by one full sign-off run (``signoff run
signoff/dru.toml -j 8``, without the release bars and without hand-off
views, output in ``build/signoff/w6``): ``SIGNOFF FAIL dru (not signed
off): 27 passed; failed: slack, rebuilt, record``. The slack group failed
on hold at FF in both modes (below); rebuilt could not run, since no
hand-off views were built from this layout, and record failed because the
committed record is release 1.3's (cell, core and die area, synthesized
cells and excepted endpoints moved). Every other group passed, among them
equivalence, LVS, DRC, routing, electrical, bench, coverage, mutants,
gatesim, power, IR drop and clocks. ``make check-clocks`` and ``make
cell-shares`` passed on the same layout. ``make final gds`` on a clean
clone of commit 5f0cdf1 with an empty build rebuilt the layout from RTL,
and its final DEF was equal byte for byte to run W6's. The middle column
is run N7's
full sign-off run (flow of 48cb031); release 1.3's is its recording run
and own checks.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - flow of 48cb031 (N7)
     - flow of 159b1bc (W6)
   * - ``clk_core`` period
     - 833 ps
     - 833 ps
     - 833 ps
   * - setup, func: SS / TT / FF
     - +1.1 (``clk_cxl`` at 831 ps) / +40.7 / +61.8 ps
     - -2.3 (``mem_rsp_data[86]``) / +40.8 / +62.7 ps
     - +0.4 (``mem_rsp_data[55]``) / +42.2 / +64.2 ps
   * - setup, shift: SS
     - +538.5 ps
     - +479.5 ps
     - +479.2 ps
   * - hold, both modes: SS / FF
     - +12.6 / +0.6 ps
     - +9.8 / -1.5 ps (``mem_rsp_data[39]``)
     - +8.5 / -0.36 ps (``mem_rsp_data[152]``; ``mem_req_ready`` -0.29)
   * - SLVT share; hold buffers
     - 17.92%; 1.30%
     - 21.26%; 0.79%
     - 21.25%; 0.80%
   * - placed cells; standard-cell area
     - 66,483; 10,862.7 um2
     - 70,388; 10,019.1 um2 (-7.77%)
     - 70,389; 9,970.0 um2 (-8.22%)
   * - clock-tree, repair and hold buffers
     - 842 (157.9 um2), 6,414 (466.3), 1,782 (141.6)
     - 763 (144.9 um2), 10,047 (650.2), 1,041 (79.6)
     - 763 (144.9 um2), 10,047 (623.0), 1,042 (79.4)
   * - logic power at TT on the workload (all less macros)
     - 22.0 mW
     - 20.7 mW (87.6 mW in all, 66.9 mW macros; leakage 1.26 mW)
     - 20.6 mW (87.6 mW in all, 66.9 mW macros; leakage 1.25 mW)
   * - ``clk_core`` insertion (SS); skew SS / FF
     - 234.2 ps; 26.0 / 16.5 ps
     - 237.3 ps; 41.1 / 29.8 ps
     - 237.7 ps; 40.8 / 29.4 ps
   * - scheduled pins, farthest from plan
     - 10.6 ps
     - 12.8 ps
     - 12.7 ps
   * - port registers from their clock's mean (own check, SS)
     - 9.8 ps
     - 20.8 ps
     - 20.5 ps
   * - static IR drop
     - 2.65% VDD, 2.63% VSS
     - 2.63% (18.4 mV)
     - 2.63% (18.4 mV)
   * - outline
     - core 216.000 x 166.320 um at 52.82%, die 37,595.4 um2
     - core 211.464 x 162.000 um at 52.92% (1.305:1), die 35,889.2 um2
     - the same core at 52.78%, die 35,889.2 um2

The worst path of each failing check of run W6, from its reports
(``timing/func/FF/hold.rpt``), in ns:

.. code-block:: text

   hold  func FF  mem_rsp_data[152] -> u_fetch.return_data[152]$_DFF_P_/D      slack -0.000358
   hold  func FF  mem_req_ready -> u_fetch.head_select_copy[1]$_DFF_P_/D       slack -0.000291
                  mem_req_ready (in) 0.1401, input16439 BUFx6f_L 0.1581 (21 loads),
                  remap19444 AO22x1_SL 0.1724, D 0.1726; required 0.1729
   hold  shift FF the same two paths, the same slacks

.. include:: area_recovery/breakdown_1.4.rst
