Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, on
``core_clk``, with ideal clocks before the clock tree. TNS is the sum over
all failing endpoints. Overflow is the global placer's estimate of total
routing overflow (GPL-0041) at the end of global placement. The record of each run is in the file named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 91ce3fc, EPOCHS 2
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 78,886
     - 38,881
   * - `r02 <r02_first_placement.rst>`_
     - 91ce3fc, EPOCHS 2
     - global placement, 320 x 160 um core
     - -1,250 (placer's estimate)
     - not timed
     - not timed
     - not read
     - not run
     - 78,886 synthesized
     - rows 80% full
   * - `r02b <r02_first_placement.rst>`_
     - 91ce3fc, EPOCHS 2
     - global placement, 341.82 x 171.18 um core
     - -609
     - -395.5
     - not timed
     - 308.7
     - not run
     - 78,886 synthesized
     - rows 56% full
   * - `r03 <r02_first_placement.rst>`_
     - 2156406, EPOCHS 1
     - global placement, 345.546 x 172.8 um core
     - -541
     - -395.5
     - +9.6
     - 351.6
     - not run
     - 84,019
     - rows 50.9% full
   * - `r04 <r02_first_placement.rst>`_
     - 2156406, EPOCHS 1
     - detailed placement after repair_design
     - -474
     - -383.1
     - not timed
     - 351.6
     - not run
     - about 93,400
     - 42,430 with macros
   * - `r05 <r05_p2_logic.rst>`_
     - 6a8330c, EPOCHS 1
     - detailed placement after repair_design
     - -155
     - -13.5
     - not timed
     - 302.5
     - not run
     - 77,301 synthesized, 8,846 buffers added
     - 42,498 with macros
   * - `r06a <r06_port_register_seeds.rst>`_
     - 6a8330c, EPOCHS 1
     - detailed placement, crossbar output registers seeded at their pins
     - -207
     - not read
     - not timed
     - not read
     - not run
     - not counted
     - not read
   * - `r06b <r06_port_register_seeds.rst>`_
     - 6a8330c, EPOCHS 1
     - detailed placement, crossbar and memory output registers seeded
     - -229
     - not read
     - not timed
     - not read
     - not run
     - not counted
     - not read
   * - `r07 <r07_clock_tree_and_global_route.rst>`_
     - 2156406, EPOCHS 1
     - clock tree and repair; one-pass global route
     - -322.8 after the tree
     - -5,788.9 after the tree
     - -110.0 (fast)
     - 773,717 (global route)
     - not run
     - 109,421 with 11,797 hold cells
     - not read
   * - `r08 V0 <r08_floorplan_routability.rst>`_
     - 77b4248, EPOCHS 1
     - global placement, first floorplan; one-pass global route
     - not timed
     - not timed
     - not timed
     - 707,756 (global route)
     - not run
     - 79,243 synthesized
     - rows 54% full
   * - `r08 V1 <r08_floorplan_routability.rst>`_
     - 77b4248, EPOCHS 1
     - the same with a 14 um south band
     - not timed
     - not timed
     - not timed
     - 391,421 (global route)
     - not run
     - 79,243 synthesized
     - rows 54% full
   * - `r08 V5 <r08_floorplan_routability.rst>`_
     - 77b4248, EPOCHS 1
     - the same with a logic column per pipe and spread crossbar pins
     - not timed
     - not timed
     - not timed
     - 193,522 (global route)
     - not run
     - 79,243 synthesized
     - rows 53% full
   * - `r08 V7 <r08_floorplan_routability.rst>`_
     - 77b4248, EPOCHS 1
     - the same with a wire-only channel between the pipes, core 357.966 x 172.8 um
     - not timed
     - not timed
     - not timed
     - 98,389 (global route)
     - not run
     - 79,243 synthesized
     - rows 51% full
   * - `r08 V8 <r08_floorplan_routability.rst>`_
     - 77b4248, EPOCHS 1
     - the same with 15 um kept for the revision strip (kept)
     - not timed
     - not timed
     - not timed
     - 105,600 (global route)
     - not run
     - 79,243 synthesized
     - rows 49% full
   * - `r09 <r09_clock_tree_and_global_route.rst>`_
     - 77b4248, EPOCHS 1
     - clock tree and repair; global routing with rip-up rounds (r08 V7 floorplan)
     - -226.7 after the tree
     - -57.5 after the tree
     - -83.3 after the tree
     - not converged after 20 rip-up rounds (report capped at 20,000 gcells)
     - not run
     - 110,963 with 13,546 hold cells
     - 42,461 with macros (69%)
   * - `r10 probe <r10_routed_first_pass.rst>`_
     - 77b4248, EPOCHS 1
     - one-pass global route of the placed database, 25% and 10% kept back on M4 to M7
     - not timed
     - not timed
     - not timed
     - 120,526 and 19,100 (global route)
     - not run
     - 79,243 synthesized
     - rows 49% full
   * - `r10 <r10_routed_first_pass.rst>`_
     - 77b4248, EPOCHS 1
     - clock tree with balanced gated groups, repair, global routing; detailed routing not ended
     - -223.9 at global routing
     - -99.6 at global routing
     - -50.3 at global routing
     - 7,534 (global route, five rounds)
     - not run
     - 105,115 with 13,400 hold cells
     - 16,082 in standard cells
   * - `r10 CTS probe <r10_routed_first_pass.rst>`_
     - 77b4248, EPOCHS 1
     - clock tree and repair on r10's placement, scan order by clock leaf, 5 ps hold margin
     - -227.1 after the tree
     - -50.6 after the tree
     - -28.4 after the tree
     - not run
     - not run
     - 4,153 hold cells
     - not read
   * - `r11 probe <r11_routed_signoff.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - one-pass global route of the placed database, macros beside the columns turned to face them and not
     - not timed
     - not timed
     - not timed
     - 17,387 turned, 21,397 not (global route)
     - not run
     - 79,855 synthesized
     - not read
   * - `r11 <r11_routed_signoff.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - routed GDS and a whole ``make signoff`` run (83354b2)
     - -196.2 routed (signoff, SS)
     - -65.9 routed (signoff, SS)
     - -67.1 routed (signoff, SS)
     - 5 (global route, five rounds)
     - 115 after detailed routing; signoff: 85 routing, 2 DRC markers, 18 shorts
     - 94,262 at global routing with 3,821 hold cells
     - 14,888 in standard cells
   * - `r12s <r12s_synthesis_abc.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - global placement with the flow's ``-noabc`` synthesis (the same database as r11's)
     - -353.5
     - -72.4
     - not timed
     - 139.0
     - not run
     - 82,680 placed, 79,855 synthesized
     - 13,248 in standard cells
   * - `r12s ABC <r12s_synthesis_abc.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - global placement with ``SYNTH_ARGS`` empty, so that ``synth`` runs ABC
     - -209.8
     - -26.3
     - not timed
     - 98.8
     - not run
     - 81,245 placed, 78,351 synthesized
     - 13,139 in standard cells
   * - `r11p <r11v_routed_repair.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - repair of r11's detailed route and routing of the 5,279 changed nets; stopped by the kernel at 43 GB in detailed round 0
     - -60.8 after repair, before routing (flow's extraction, SS)
     - -4.8 (endpoints)
     - -58.9 after repair
     - none (58 s, changed nets only)
     - not reached
     - 1,807 added, 787 resized
     - not measured
   * - `r11v <r11v_routed_repair.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - r11's detailed route with 2,679 threshold-voltage swaps, filler cells, final report and GDS
     - -108.5 (flow's extraction)
     - -13.3
     - -68.1
     - 5 (r11's)
     - r11's routing
     - 94,262 at r11's global routing
     - 15,057 in standard cells
   * - `r12 <r12_global_route.rst>`_
     - b821a30 (R29, R32 to R34), EPOCHS 1
     - global routing with its repair (ABC synthesis, trunk rules kept)
     - -22.1 at global routing
     - -0.08
     - -51.7
     - 1 (global route, five rounds)
     - not run
     - 81,499 synthesized
     - not measured
   * - `r12b <r12_global_route.rst>`_
     - dbd86a0 (R29, R32 to R36), EPOCHS 1
     - clock tree and its repair; stopped at the start of global routing
     - -54.3 after the tree's repair
     - -18.8
     - -54.7
     - not run
     - not run
     - 79,817 synthesized
     - not measured
   * - `r11e <r11e_revision_eco.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - the revision ECO on r11's routed database: edge, placement and repair; detailed routing stopped by the kernel in round 1
     - -385.3 after the ECO's repair (estimate)
     - -128.0
     - -45.7
     - not measured
     - 123,762 after detailed round 0
     - 7,191 cells moved, 1,392 buffers and 284 hold cells added
     - not measured
   * - `r12c <r12c_clock_tree.rst>`_
     - 533f5d9 (R31), EPOCHS 1
     - clock tree stage on r11's placement, trials of gate sizing, feeding and repair
     - -113.6 after the tree's full repair (T4, the committed flow)
     - -26.1 (T4)
     - -35.3 at FF (T4)
     - not run
     - not run
     - 3,011 hold cells and 1,295 scan-input cells (T4)
     - not measured
   * - `r13p <r13p_east_strip.rst>`_
     - dbd86a0 (R29, R32 to R36), EPOCHS 1
     - detailed placement with the east strip guide at 20% (kept) and 10%, from r12b's synthesis
     - -120.8 (20%), -149.3 (10%), against -124.3 for r12b
     - -3.56 (20%), -9.25 (10%)
     - not timed
     - 104.7 (20%), 129.3 (10%)
     - not run
     - 89,164 placed, 1,761 in the strip (20%); 1,036 in the strip (10%)
     - 14,605 in standard cells without taps (20%)
   * - `r13 <r13_routed_base.rst>`_
     - dbd86a0 (R29, R32 to R36), EPOCHS 1
     - clock tree, global routing and detailed routing of r12b's placement with the flow of 0d1d758
     - +0.29 after the tree's repair; +19.7 at global routing (both corners in the flow)
     - 0 at global routing
     - -28.0 after the tree, -36.9 at global routing
     - 1 after the first global route
     - stopped in round 0 (25,242 violations at 90% of the round); databases lost
     - 100,216 at global routing, 892 input-pin delay cells
     - not measured
   * - `r13b <r13_routed_base.rst>`_
     - dbd86a0 (R29, R32 to R36), EPOCHS 1
     - floorplan, placement with the east strip guide (commit 6b2b2ec) and the clock tree; global routing stopped to leave memory to r13's detailed routing
     - -12.1 after the tree's repair (both corners in the flow)
     - -0.01
     - -22.3 after the tree
     - not run
     - not run
     - 890 input-pin delay cells
     - not measured
   * - `r14 <r14_routed_base.rst>`_
     - 33f529b (same RTL and flow as 6b2b2ec), EPOCHS 1
     - synthesis to global routing at 12 threads; detailed routing stopped in round 1
     - -12.1 after the tree's repair; -5.1 at global routing
     - -0.01 after the tree; -0.008 at global routing
     - -22.3 after the tree; -26.6 at global routing
     - 18 after the first global route
     - 44,045 after round 0; 23,125 at 70% of round 1
     - 100,958 at global routing, 890 input-pin delay cells
     - not measured
   * - `r14t <r14t_tree_balance.rst>`_
     - 33f529b, EPOCHS 1
     - clock tree stage of r14's placement with the gate balance at both corners (8951030, taken back out of the flow)
     - -12.1 after the tree's repair
     - -0.016
     - -25.8 after the tree
     - not run
     - not run
     - 4,493 instances added by the repair
     - not measured
   * - `r14h <r14h_hold_pins.rst>`_
     - 33f529b, EPOCHS 1
     - trial step after global routing on r14's database: a delay cell at each pin short of hold (not in the flow)
     - +2.6 before, -43.9 after
     - 0 before, -10.5 after
     - -28.8 before, +0.67 after
     - not read
     - not run
     - 3,417 delay cells added
     - not measured
   * - `r15 <r15_routed_base.rst>`_
     - 62714a1 (placement and tree), 71482bd (global and detailed routing), EPOCHS 1
     - synthesis to detailed routing at 12 threads with cell padding; stopped at 60% of round 1
     - -9.96 after the tree's repair; +6.3 at global routing; -31.9 after the hold step
     - 0 at global routing; -0.105 after the hold step
     - -72.6 after the tree; -78.6 at global routing; -13.7 after the hold step
     - 132 after the first global route
     - 59,592 after round 0; 35,961 at 60% of round 1
     - 111,552 instances entering detailed routing, 6,201 of them from the hold step
     - not measured
   * - `r16 <r16_routed_base.rst>`_
     - a222b15 (placement and tree), 0f8f67f (global and detailed routing), EPOCHS 1
     - floorplan to GDS at 12 threads with the memory pins spread; the first detailed route was stopped at the start of round 3, the second (6e6ed59, from the saved global route) routed to 0 violations after round 7; stage after routing with hold swaps at b4580f8
     - -45.7 after the tree's repair; -38.1 at global routing; -87.8 routed; -72.4 after the swaps
     - -0.615 after the tree; -0.283 at global routing; -4.96 routed; -3.08 after the swaps
     - -24.2 after the tree; -49.7 before and -8.9 after the hold step; -49.1 routed; -43.8 after the swaps
     - 14 after the first global route
     - 44,929 after round 0; 7,464 after round 1; 6,106 after round 2; 384 after round 3; 0 after round 7
     - 106,542 instances entering detailed routing, 2,467 of them from the hold step
     - not measured
   * - `r17 <r17_routed_base.rst>`_
     - d79f433 (tree), 502d9c2 (global and detailed routing, stage after routing), EPOCHS 1
     - r16's detailed placement to GDS: the tree stage without the scan reorder's logic change and without pin swaps and cloning (8 threads), then 12 threads; the stage after routing keeps the router's patches
     - -53.0 after the tree's repair; -37.3 at global routing; -93.9 routed; -72.4 after the swaps
     - -0.797 after the tree; -0.566 at global routing; -4.59 routed; -2.86 final
     - -24.2 after the tree; -2.8 after the hold step; -26.7 routed; -24.4 final
     - 15 after the first global route
     - 45,013 after round 0; 7,435 after round 1; 5,905 after round 2; 247 after round 3; 0 after round 7
     - 2,741 hold-step cells
     - not measured
   * - `r18 <r18_routed_base.rst>`_
     - 0ca893e (flow as r17), EPOCHS 1
     - synthesis to GDS from an empty build folder at r17's thread counts (12, 8 for the tree, 12)
     - -53.0 after the tree's repair; -37.3 at global routing; -93.9 routed; -72.4 after the swaps
     - -0.797 after the tree; -0.566 at global routing; -4.59 routed; -2.86 final
     - -24.2 after the tree; -2.8 after the hold step; -26.7 routed; -24.4 final
     - 15 after the first global route
     - 45,013 after round 0; 0 after round 7 (as r17)
     - every figure equal to r17's
     - not measured
   * - `r18r <r18r_routed_repair_probe.rst>`_
     - 9900642 (repair round), base r18
     - the repair round on r18's detailed route (8 threads), stopped in its detailed routing
     - -93.9 routed; -70.6 after the repair (changed nets estimated)
     - -4.59 routed; -26.5 after the repair (estimated)
     - -26.7 routed; -14.1 after the repair
     - 24 in the global route of 1,945 changed nets
     - 12,812 at 90% of round 0, then DRT-1231 and a second round 0, stopped
     - 878 added, 161 resized
     - not measured
   * - `r19 <r19_routed_round.rst>`_
     - 7efcb57 (repair round), base r18
     - the repair round on r18's detailed route (12 threads): buffer chain removed, repair, route afresh; then the swaps, final report and GDS
     - -93.9 on r18's route; -79.0 routed again; -38.7 after the swaps
     - -4.59 on r18's route; -1.72 routed again; -0.157 after the swaps
     - -26.7 on r18's route; -17.8 routed again and final
     - 7 in the global route of 1,430 changed nets
     - 46,858 after round 0; 0 after round 7
     - 735 added, 50 resized, 6 removed
     - not measured
   * - `r20a <r20a_clock_branch_trial.rst>`_
     - 49794de (repair round, clock branch edit on), base r19
     - second repair round on r19's routed and swapped database, stopped at the start of its detailed routing on its own timing
     - -38.7 on r19's extraction; -131.1 after the edits; -14.8 after the repair (estimated)
     - -0.157 on r19's extraction; -0.056 after the repair (estimated)
     - -17.8 on r19's extraction; -86.6 after the edits; -44.1 after the repair
     - 6 in the global route of 2,322 changed nets
     - not run
     - 1,389 added, 69 resized, 4 removed
     - not measured
   * - `r20 <r20_second_round.rst>`_
     - 49794de (repair round, clock branch edit off), base r19
     - second repair round on r19's routed and swapped database (12 threads): retap, clock leaf buffers, repair, delay cells at pins, route afresh; then the swaps, final report, GDS, views and sign-off record
     - -38.7 on r19's extraction; -21.4 routed again; -9.4 after the swaps; core setup passes and outputs -14.9 at sign-off
     - -0.157 on r19's extraction; -0.246 routed again; -0.018 after the swaps
     - -17.8 on r19's extraction; -11.9 routed again; -9.2 after the swaps; -15.6 at sign-off (FF)
     - 0 in the global route of 1,544 changed nets
     - 47,739 after round 0; 0 after round 7
     - 849 added, 29 resized, 2 removed
     - not measured
   * - `r21 <r21_grid_probe.rst>`_
     - bef6bcf (M5 straps at 2.7 um), EPOCHS 1
     - synthesis to detailed routing from an empty build folder; drop analysis of candidate grids on its placement and tree; stopped in round 1 of detailed routing
     - -23.7 after the tree; -173.2 at global routing (one memory queue slot)
     - -0.372 after the tree; -0.540 at global routing
     - -15.6 after the tree; -30.6 at global routing (FF)
     - 11 gcells over by one after the repairs at global routing
     - 57,360 after round 0 (53 min); stopped in round 1
     - not measured
     - not measured
   * - `r22 <r21_grid_probe.rst>`_
     - 8e0f9e5 (M8 straps at 10.8 um), EPOCHS 1
     - synthesis to global routing from an empty build folder; drop analysis of its tree stage; stopped in global routing at the session's end
     - -66.7 after the tree
     - -1.859 after the tree
     - -20.6 after the tree
     - not reached
     - not run
     - not measured
     - not measured
   * - `r23 <r23_routed_base.rst>`_
     - f8867fe (M8 straps at 10.8 um; flow as r22), EPOCHS 1
     - global routing to GDS on r22's tree stage (12 threads), no repair round; views, sign-off record
     - -34.0 at global routing; -81.8 routed; -48.3 after the swaps and at sign-off
     - -0.245 at global routing; -1.981 routed; -0.985 after the swaps; -1.539 at sign-off
     - -6.7 at global routing; -40.4 routed; -37.0 after the swaps and at sign-off (FF)
     - 16 in global routing, before its repairs
     - 43,931 after round 0; 0 after round 8 (3 h 1 min)
     - 99,267 placed
     - 57.9% routed
   * - `r24a <r24a_first_round.rst>`_
     - a3742f0 (flow as r23; ROUTED_ROUNDS=2, the second round held back)
     - the first repair round on r23's detailed route (12 threads), stage after routing, GDS; views, sign-off record
     - 4.9 after the round's repair (estimates); -100.1 routed; -3.8 after the swaps
     - -0.480 routed; -0.012 after the swaps
     - -37.3 after the round's repair (estimates); -7.9 routed and after the swaps (FF)
     - not read
     - 45,562 after round 0; 0 after round 8 (2 h 49 min)
     - 100,801 placed; 1,540 added, 67 resized, 6 removed by the round
     - 58.3% routed
   * - `r24 <r24_second_round.rst>`_
     - 1223d34 (flow as r23; ROUTED_ROUNDS=2)
     - the second repair round on r24a's result (12 threads), stage after routing, GDS; views, sign-off record
     - -7.9 after the round's repair (estimates); -9.6 routed; -1.7 after the swaps; -12.1 at sign-off
     - -0.048 routed; -0.003 after the swaps; -0.290 at sign-off
     - -3.8 after the round's repair (estimates); -8.1 routed; -7.2 after the swaps; -9.6 at sign-off (FF)
     - not read
     - 46,036 after round 0; 0 after round 6 (3 h 5 min)
     - 101,151 placed; 350 added, 16 resized by the round
     - 58.4% routed
   * - `r25 <r25_rebuilt_base.rst>`_
     - 2fdafb3 (flow as r23; ROUTED_ROUNDS=2)
     - synthesis to detailed routing from an empty build folder, the first repair round and its swaps (12 threads); equals r18 up to detailed routing; the second round is still to run
     - -53.0 after the tree; -37.3 at global routing; -35.8 after the first round, routed; -4.4 after its swaps
     - -0.797 after the tree; -0.566 at global routing; -0.453 after the first round, routed; -0.012 after its swaps
     - -24.2 after the tree; -2.8 at global routing; -13.9 after the first round, routed; -8.5 after its swaps (FF)
     - 8 in the round's global route of 5,629 nets
     - 45,013 after round 0; 0 after round 7 (1 h 44 min); 46,733 after the round's round 0; 0 after round 7 (1 h 28 min)
     - 3,339 added, 47 resized, 12 moved, 6 removed by the first round
     - not measured
   * - `r24e <r24e_revision_eco.rst>`_
     - 92b3fc0 (ECO scripts), base r24
     - revision ECO on r24's routed base: edge, placement, repair, global routing (4 threads); drop analysis of the placed revision
     - -265.8 after legalization; -6.8 after the repair (estimates)
     - -2.86 after legalization; -0.023 after the repair
     - -21.3 after legalization; -9.7 after the repair
     - 0 in the global route of 3,603 changed nets
     - not run
     - 420 added, 399 resized, 2,319 moved
     - not measured
   * - `r16e <r16e_revision_eco.rst>`_
     - 6e6ed59 (ECO scripts), base r16
     - revision ECO on r16's routed base: edge, placement, repair, global and detailed routing (12 threads), fill, GDS and comparison
     - -69.0 after the repair (estimates); -228.5 routed
     - -1.86 after the repair; -7.40 routed
     - -6.5 after the repair; -68.2 routed
     - 122 after the global route of the changed nets
     - 51,142 after round 0; 420 after round 3; 2 after round 9
     - 1,332 added, 537 resized, 2,960 moved (2.8% with the 64 removed)
     - not measured
   * - `r18e <r18e_revision_eco.rst>`_
     - f6384b1 (ECO scripts), base r18
     - revision ECO on r18's routed base: edge, placement, repair, global routing, detailed routing with kept wires (stopped after DRT-1231) and then afresh at 12 threads, fill, GDS, views and comparison
     - -64.0 after the repair (estimates); -137.4 routed
     - -1.28 after the repair; -4.47 routed
     - -10.7 after the repair; -70.1 routed
     - 92 after the global route of the changed nets
     - 49,847 after round 0; 0 after round 7
     - 971 added, 470 resized, 2,944 moved (2.8% with the 64 removed)
     - not measured
   * - `r19e <r19e_revision_eco.rst>`_
     - 7efcb57 (ECO scripts as r18e), base r19
     - revision ECO on r19's routed base: edge, placement, repair, global routing, detailed routing afresh at 12 threads, fill, GDS, views and comparison
     - -50.0 after the repair (estimates); -185.3 routed
     - -0.243 after the repair; -0.968 routed
     - -10.3 after the repair; -49.7 routed
     - 54 after the global route of the changed nets
     - 51,061 after round 0; 0 after round 9
     - 405 added, 414 resized, 2,927 moved (2.8% with the 64 removed)
     - not measured
   * - `r20e <r20e_revision_round.rst>`_
     - 49794de less the retap and clock steps (repair round), revision r19e
     - the repair round on r19e's routed revision: repair, delay cells at pins, routing afresh at 12 threads; fill, GDS, views, comparison, sign-off record
     - -185.3 on r19e's route; -68.9 routed again; -62.9 at sign-off
     - -0.882 on r19e's route; -0.474 routed again; -0.389 at sign-off
     - -49.9 on r19e's route; -7.3 routed again; -3.1 at sign-off (FF)
     - 8 in the global route of 2,776 changed nets
     - 51,661 after round 0; 0 after round 7
     - 1,557 added, 128 resized, 6 removed (round); 2,932 moved from the base (2.8%)
     - not measured
