Runs
====

One row per run that decided something. Setup is at the slow corner, hold
at the fast one, both in ps. Area is standard-cell area in um2. A record
follows each row that has one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, two and three engines
     - 8702989
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 8,706
     - engine_count.rst
   * - first placement
     - 41c1dc9
     - placement
     - +44.5
     - 0
     -
     -
     -
     - 8,706
     -
   * - fetch rework
     - 6c2f8eb
     - bench
     -
     -
     -
     -
     -
     -
     - throughput.rst
   * - placement after the fetch rework
     - b851419
     - placement
     - -4.5
     - -10.3
     - -9 (before repair)
     -
     -
     - 10,433
     -
   * - first full pass
     - 8e978d9
     - GDS, sign-off timing, layout and decks
     - +50.2 (sign-off, func)
     - 0
     - +8.9 (sign-off, func)
     - 0
     - 1,150
     - 12,631
     - clock_schedule.rst
   * - flow fixes, layout A (grid vias, shift resets, utilization)
     - 02d27c1 (before the mesh change)
     - GDS, sign-off timing, layout and decks
     - +44.2 (sign-off, func)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 12,650
     - flow_fixes.rst
   * - full sign-off, layout B (denser M8 and M9 mesh)
     - 02d27c1
     - GDS, whole sign-off
     - +48.1 (sign-off, func)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 12,635
     - signoff.rst
   * - skew chains at both corners, three engines
     - 6dae427
     - final
     - +45.5
     - 0
     - +8.4
     - 0
     - 0
     - 77,647 cells
     - clock_chains.rst
   * - first two-engine layout, derived skew schedule
     - 070a83e
     - GDS
     - +34.1
     - 0
     - +9.5
     - 0
     - 0
     - 11,440
     - skew_schedule.rst
   * - first layout of the release flow, recording sign-off
     - a03ebe0
     - GDS, whole sign-off
     - +30.0 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 11,645
     - signoff.rst
   * - release layout (1.305:1 floorplan), recording sign-off
     - 3c5d298
     - GDS, whole sign-off
     - +50.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 11,628
     - signoff.rst
   * - release 1.0, make signoff with the release bars
     - a3ebdbf
     - GDS, whole sign-off
     - +50.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 11,628
     - ../doc/release.rst
   * - first gated tree, chains in curve order
     - f237aea
     - clock tree
     - +28.5
     - 0
     - +5.2 (7,311 hold buffers, 5.23%)
     -
     -
     - 11,337
     - clock_gating.rst
   * - all 109 gates, chains by clock branch
     - f5468c8
     - GDS, sign-off power, slack, clocks, electrical
     - +37.4 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     -
     - 10,603
     - clock_gating.rst
   * - measured growth 1.231, taps not counted
     - bb8ce97
     - GDS
     - +28.0
     - 0
     - +9.3
     - 0
     -
     - 10,695
     - clock_gating.rst
   * - release 1.1 layout, recording sign-off
     - 76c1f33
     - GDS, whole sign-off
     - +41.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 10,604
     - signoff.rst, clock_gating.rst
   * - release 1.1 layout timed at 833 ps
     - 1773c75
     - sign-off timing
     - -125.2 (sign-off)
     - -53,870
     -
     -
     -
     - 10,604
     - speed_grade.rst
   * - 833 ps, attempt 1: synthesis for 833 ps, port columns
     - d0b36ee
     - tree
     - -150
     -
     -
     -
     -
     -
     - speed_grade.rst
   * - 833 ps, attempt 2: parser loop restructured
     - 714ae7c
     - tree
     - -67.5
     -
     -
     -
     -
     -
     - speed_grade.rst
   * - 833 ps, attempt 3: two request entries, port reset synchronizer
     - 41f9fd7
     - GDS, sign-off timing
     - -17.5 (sign-off)
     -
     - -0.9 (sign-off)
     - 0
     -
     - 10,923
     - speed_grade.rst
   * - 833 ps, attempt 4: kept ready selects
     - 73d57b1
     - global route (stopped)
     - -27.0
     -
     - -11.3 (SS)
     -
     -
     - 11,057
     - speed_grade.rst
   * - 850 ps
     - 73d57b1
     - GDS, sign-off timing
     - -10.7 (sign-off)
     -
     - -2.6 (sign-off)
     - 0
     -
     - 10,921
     - speed_grade.rst
   * - 860 ps
     - 73d57b1
     - global route (stopped)
     - -37.3
     -
     - +0.5
     -
     -
     - 10,915
     - speed_grade.rst
   * - 870 ps
     - 7e5fc4b
     - GDS, sign-off timing
     - +2.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     -
     - 10,979
     - speed_grade.rst
   * - 870 ps, floorplan width rounded inside the aspect slack
     - 0096cd4
     - GDS, sign-off timing
     - +0.7 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     -
     - 10,934
     - speed_grade.rst
   * - 870 ps with clk_cxl at 868 ps in the flow too
     - 550c468, trial constraints
     - GDS, sign-off timing, power, IR
     - -3.7 (sign-off)
     - -4.2
     -
     - 0
     -
     - 11,107
     - speed_grade.rst
   * - attempt 5 at 833 ps, outline growth 1.262
     - 0d7b908
     - GDS, sign-off timing group; utilization 51.78%
     - +2.6 (sign-off)
     - 0
     - +0.5 (sign-off)
     -
     - 0
     - 10,846
     - speed_grade.rst
   * - attempt 5, outline growth 1.221
     - 0d7b908, trial setting
     - global route (stopped)
     - -33.3
     - -5,326
     - -3.8
     -
     -
     - 10,828
     - speed_grade.rst
   * - attempt 5, outline growth 1.230, trim margins 3 and 5 ps
     - 0d7b908, trial settings
     - GDS, sign-off timing group
     - -2.3 (sign-off)
     - -10.7
     - +0.6 (sign-off)
     - 140 tracks (router's report)
     - 0
     - 10,863
     - speed_grade.rst
   * - attempt 5, outline growth 1.240
     - 0d7b908, trial setting
     - GDS, sign-off timing group
     - +0.1 (sign-off)
     - 0
     - -2.8 (sign-off)
     -
     - 0
     - 10,859
     - speed_grade.rst
   * - attempt 6 at 833 ps: outline growth 1.230, window stage judged one corner at a time
     - 9c8f360
     - GDS, sign-off timing group (``build/signoff/w1``)
     - +1.1 (sign-off)
     - 0
     - +0.6 (sign-off)
     -
     - 0
     - 10,863
     - speed_grade.rst
   * - attempt 6, recording run
     - 9c8f360, views a2c52f8
     - GDS, every sign-off check: SIGNOFF PASS
     - +1.1 (sign-off)
     - 0
     - +0.6 (sign-off)
     -
     - 0
     - 10,863
     - signoff.rst
   * - release 1.3: make signoff on a clean checkout of 4491db8, empty build
     - 4491db8
     - GDS, every sign-off check with the release bars: SIGNOFF PASS; own checks passed
     - +1.1 (sign-off)
     - 0
     - +0.6 (sign-off)
     -
     - 0
     - 10,863
     - ../doc/release.rst
   * - port budgets in two timers on the release 1.3 layout, SS and FF (``make port-reference``)
     - 58e2b76 on the layout of 9c8f360
     - timing only, recording run's parasitics
     - memory outputs -2.9 (layout tool's timer) and +21.8 (open timer); host input -9.6 and +1.1
     -
     - +0.3 and +0.6
     -
     -
     -
     - speed_grade.rst
   * - make signoff on a clean checkout of bb5fade (release 1.3's flow with the shared one-corner session), empty build
     - bb5fade
     - GDS, every sign-off check with the release bars: SIGNOFF PASS (30 passed, record 19 of 19); own checks passed; final DEF equal byte for byte to the recording run's
     - +1.1 (sign-off)
     - 0
     - +0.6 (sign-off)
     -
     - 0
     - 10,863
     - ../doc/release.rst
   * - area breakdown of the release 1.3 layout (``make area-breakdown``)
     - aa17840 on the layout of 9c8f360
     - breakdown only
     -
     -
     -
     -
     -
     - 10,863
     - area_recovery.rst
   * - area recovery, run C: the kit's small cells free, release 1.3's outline
     - working copy of aa17840 with the bar lifted in synthesis and layout
     - final; sign-off timing group
     - -25.5 (sign-off, ``host_rsp_ready`` at 831 ps)
     - -133.4
     - -3.8 (sign-off)
     -
     -
     - 10,050
     - area_recovery.rst
   * - area recovery, run N2: outline of 1.264, SLVT port paths, ``clk_cxl`` at 831 ps from the ECO
     - working copy of aa17840 with 48cb031's changes but the window's swaps
     - final; sign-off timing group
     - -12.2 (sign-off)
     - -21.2
     - -4.0 (sign-off)
     -
     -
     - 10,013
     - area_recovery.rst
   * - area recovery, run N7: the flow of 48cb031 (threshold swaps in the window stage)
     - 48cb031
     - final; sign-off timing group
     - -2.3 (sign-off)
     - -3.1
     - -1.5 (sign-off)
     -
     -
     - 10,019
     - area_recovery.rst
   * - area recovery, run W1: N7's ECO database, the window stage on sign-off's parasitics
     - working copy of 6a96461 with an earlier form of 159b1bc's window stage (no smaller-drive choices, no ENA/SE copies) and no recovery
     - final; sign-off slack, routing, electrical
     - met (sign-off)
     - 0
     - -0.3 (sign-off)
     -
     - 0
     - 10,019
     - area_recovery.rst
   * - area recovery, run W2: sizing recovery at the end of the ECO
     - working copy of 6a96461 with an earlier form of 159b1bc's changes
     - final; sign-off slack, routing, electrical
     - -4.2 (sign-off)
     - -9.3
     - -1.8 (sign-off)
     -
     - 0
     - 9,960
     - area_recovery.rst
   * - area recovery, run W3: the recovery before the hold trim, port columns left out
     - working copy of 6a96461 with 159b1bc's changes but the ENA/SE copies
     - final; sign-off slack, routing, electrical
     - -2.9 (sign-off)
     - -3.1
     - -1.0 (sign-off)
     -
     - 0
     - 9,970
     - area_recovery.rst
   * - area recovery, run W6: the flow of 159b1bc (W4's window on W3's ECO database)
     - 159b1bc
     - final and GDS; full sign-off run
     - +0.4 (sign-off)
     - 0
     - -0.4 (sign-off)
     -
     - 0
     - 9,970
     - area_recovery.rst
   * - release 1.4, run L1: the new RTL on release 1.3's cells with the window stage timed as sign-off does
     - working copy of 4c902c6
     - global route stopped at -43.7; run on to final with the limit raised on the command line
     - -26.4 (flow)
     - -453.0
     - -17.9 (flow)
     -
     - 6 opens
     - 10,878
     - release_1_4.rst
   * - release 1.4, run L2: request registers held beside the request pins
     - working copy of 4c902c6
     - final; sign-off slack
     - -5.3 (sign-off)
     - -7.0
     - -18.1 (sign-off)
     -
     - 0
     - 10,928
     - release_1_4.rst
   * - release 1.4, run L3: a taken-out buffer not swapped, first closure ECO
     - working copy of 4c902c6
     - final; sign-off slack
     - -1.05 (sign-off)
     - -1.7
     - -22.7 (sign-off)
     -
     - 0
     - 10,928
     - release_1_4.rst
   * - release 1.4, run L4: one buffer taken out per endpoint
     - working copy of 4c902c6
     - final; sign-off slack
     - -1.05 (sign-off)
     - -1.7
     - +1.3 (sign-off)
     -
     - 0
     - 10,928
     - release_1_4.rst
   * - release 1.4, run L5: closure ECO with five edits
     - cc9dd6a
     - final; sign-off slack, then the recording run
     - +0.24 (sign-off)
     - 0
     - +1.25 (sign-off)
     -
     - 0
     - 10,928
     - release_1_4.rst
