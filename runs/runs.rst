Runs
====

One row for each run that decided something. Timing is with the SDC of the ``func`` mode. Up
to R5 it is at SS (0.63 V, 100 C) with ideal clocks and placement estimates of the wires. From R6
on the clocks are propagated, setup is at SS and hold at FF, on placement estimates after the
clock tree, on global routes after global routing, and on extracted wires after detailed routing.
The SRAM views are typical only, so every slack here is an estimate. Area is the standard-cell
area of the netlist or placement (the 18 macros add 23,194 um²). Overflow is counted against the
layers' full capacity, and DRC is the router's count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - R1
     - first synthesis, NUM_QP = 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 93,224 cells, 14,577 um²
   * - R2
     - slot table behind per-slot clock gates
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fabric unit 61,236 to 40,032 cells
   * - R3
     - first placement, NUM_QP = 64
     - placement
     - +71.0
     - 0
     - +8.6
     - n/a
     - n/a
     - 61.7% of the L's core
   * - R4
     - sizing trials, NUM_QP = 16 to 36
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,340 to 85,513 cells
   * - R5
     - placement, NUM_QP = 34, re-sized L
     - placement
     - +77.4
     - 0
     - +12.4
     - n/a
     - n/a
     - 84,813 cells, 13,508 um², 61.2% of the L's core
   * - R6
     - clock tree, SRAMs on register leaves
     - clock tree
     - +43.3
     - 0
     - -22.6
     - n/a
     - n/a
     - 19,302 um², 20,795 hold buffers
   * - R7
     - clock tree, a leaf buffer for each SRAM
     - clock tree
     - +35.4
     - 0
     - +2.4
     - n/a
     - n/a
     - 18,868 um², 17,140 hold buffers
   * - R8
     - first global route, context pins off track
     - global route
     - +21.7
     - 0
     - +5.5
     - 0
     - not routed
     - not recorded
   * - R9
     - context on the track step
     - detailed route
     - +50.8
     - 0
     - +2.9
     - 0
     - 5
     - 19,309 um²
   * - R10
     - bank pairs spaced, clean route, GDS
     - detailed route
     - +55.0
     - 0
     - +3.7
     - 0
     - 0
     - 114,449 cells, 19,224 um², 64.3% of the L's core
   * - R11
     - a buffer at every output port
     - detailed route
     - +41.5
     - 0
     - +2.5
     - 0
     - 0
     - 113,602 cells, 19,101 um²
   * - R12
     - slew and load repaired on the global routes
     - detailed route
     - +38.4
     - 0
     - +2.5
     - 0
     - 0
     - 113,768 cells, 19,113 um², 64.2% of the L's core
   * - R13
     - sign-off checks in groups on R12
     - sign-off, partial
     - +50.8
     - 0
     - +3.5
     - 0
     - 0
     - 84,158 logic cells
   * - R14
     - scan chains reordered by clock leaf, delay cells for hold
     - detailed route
     - +37.9
     - 0
     - +3.4
     - 0
     - 0
     - 102,475 cells, 62.6% of the L's core
   * - R15
     - whole sign-off on R12, cut off at 56 minutes
     - sign-off, partial
     - +50.8
     - 0
     - +3.5
     - 0
     - 0
     - 84,158 logic cells
   * - R16
     - whole sign-off on R14, both modes
     - sign-off
     - +50.3
     - 0
     - +5.1
     - 0
     - 0 router, 789 deck markers
     - 84,158 logic cells, 17,794 um²
   * - R17
     - M6 and M7 straps in the power grid
     - detailed route, sign-off drc
     - +60.8
     - 0
     - +7.4
     - 0
     - 0 router, 0 deck markers beyond the stock rules
     - 101,270 cells, 62.7% of the L's core
   * - R18
     - whole sign-off on R17, both modes
     - sign-off
     - +75.1
     - hold -1.6
     - -1.1
     - 0
     - 0
     - 84,158 logic cells, 17,803 um²
   * - R19
     - hold ECO at FF alone, whole sign-off, SIGNOFF PASS
     - sign-off
     - +75.1
     - 0
     - +7.2
     - 0
     - 0
     - 84,158 logic cells, 17,869 um²
   * - R20
     - fused pair latency fixed in the RTL, flow and whole sign-off again, SIGNOFF PASS
     - sign-off
     - +51.7
     - 0
     - +7.9
     - 0
     - 0
     - 84,371 logic cells, 17,842 um²
   * - R21
     - drivers of the plan, clock leaf split, hold ECO on sign-off's parasitics, outline goal; whole sign-off, SIGNOFF PASS
     - sign-off
     - +66.0
     - 0
     - +5.0
     - 0
     - 0
     - 84,360 logic cells, 17,864 um²
   * - R22
     - ECO 1 and ECO 2 stages on R21's database, own checks; not signed off
     - ECO stage
     - -101.0 (ECO 1), +5.8 (ECO 2)
     - -5,136 (ECO 1), 0 (ECO 2)
     - +1.2
     - 0
     - 0
     - ECO 1: 34 cells added; ECO 2: 37 and 303 repair buffers
   * - R23a
     - ECO 1 with the reserve gated at the credit decision's exit nets, whole sign-off
     - sign-off
     - +19.4
     - 0
     - +5.0
     - 0
     - 0
     - 35 cells added, 0 moved; FAIL on gatesim alone (a bench race, fixed)
   * - R23b
     - ECO 2 with exact cones, on R23a's database, whole sign-off, stopped once every check had reported
     - sign-off
     - met, not recorded
     - 0
     - met, not recorded
     - 0
     - 0
     - 159 cells added (3 flops), 0 moved; parasitics, port buffers and slew failed (fixed)
   * - R24
     - release run from a fresh clone, ``make signoff``; stopped at the base's sign-off
     - sign-off
     - +66.0
     - 0
     - +5.0
     - 0
     - 0
     - 84,360 logic cells, 17,864 um²; FAIL on a time-out of the timing audit alone
   * - R25
     - revision with both ECOs, slew repaired in the stage, new flops escaped; whole sign-off, SIGNOFF PASS
     - sign-off
     - +19.4
     - 0
     - +5.0
     - 0
     - 0
     - 165 cells added (3 flops), 0 moved, 12 removed
   * - R26
     - ECO 1 revision, whole sign-off again after the bench fix
     - sign-off
     - +19.4
     - 0
     - +5.0
     - 0
     - 0
     - 35 cells added, 0 moved; SIGNOFF PASS
   * - R27
     - second release run from a fresh clone, ``make signoff``; stopped at the base's sign-off by an outside script
     - sign-off
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - 22 base checks passed, none failed, at 2 h 15 min
   * - R27b
     - whole sign-off of the base and of ECO 1 on eight jobs on R27's build; ECO revisions built in the clone
     - sign-off
     - +66.0
     - 0
     - +5.0
     - 0
     - 0
     - SIGNOFF PASS in 95 min (base) and 77 min (ECO 1); all three DEFs equal the signed-off ones
   * - R28
     - release run from a fresh clone of b18d17d, ``make signoff``, on a faster machine
     - sign-off
     - +66.0
     - 0
     - +5.0
     - 0
     - 0
     - SIGNOFF PASS for the base, ECO 1 and both ECOs in 2 h 39 min; DEFs equal the signed-off ones
   * - R29
     - release run at sign-off's release bars from a fresh clone of e058fa4 (tagged v1.0), ``make signoff``
     - sign-off
     - +66.0
     - 0
     - +5.0
     - 0
     - 0
     - SIGNOFF PASS for the base, ECO 1 and both ECOs in 2 h 44 min, each a release run
   * - R30a
     - mended RTL, every reset synchronizer asserting at a clock edge; ECO 1 on it
     - routing
     - +53.6
     - 0
     - +7.6
     - 0
     - 0
     - 84,933 cells; ECO 1 stage -4.1 ps, +13.6 ps after repair with 140 cells
   * - R30b
     - cross-domain reset synchronizers asserting at once (review RR-1); ECO 1 on it
     - routing
     - +33.4
     - 0
     - +5.0
     - 0
     - 0
     - ECO 1 stage -48.8 ps on the lane 1 loop, not repaired; bench missed one DROP_RSP count
   * - R30c
     - DROP_RSP flag of the power-on class, poster loop repaired with a 70 ps reserve, port buffers restored
     - sign-off
     - +51.5
     - 0
     - +7.4
     - 0
     - 0
     - 85,360 cells, loop +125.1 ps; SIGNOFF PASS with 28 checks on the third whole run
   * - R31
     - ECO 1 on R30c, whole sign-off
     - sign-off
     - +13.9
     - 0
     - +7.4
     - 0
     - 0
     - 33 cells added, 0 moved; SIGNOFF PASS with 29 checks; loop +31.5 ps
   * - R32
     - ECO 2 on R31, read-back point moved to the register's D net, whole sign-off
     - sign-off
     - +13.9
     - 0
     - +7.6
     - 0
     - 0
     - 140 cells added, 0 moved; 28 checks passed, frozen failed on release 1.0's list of allowed changes, and passes alone with this layout's
   * - R33
     - release run at sign-off's release bars from a fresh clone of 3aed6bd, ``make signoff``
     - sign-off
     - +51.5
     - 0
     - +7.4
     - 0
     - 0
     - SIGNOFF PASS for the base, ECO 1 and both ECOs in 5 h 1 min, each a release run; DEFs equal R30c's, R31's and R32's

Records: ``r1_first_synthesis.rst`` (R1, R2), ``r3_first_placement.rst`` (R3), ``r4_sizing.rst``
(R4, R5), ``r6_clock_tree.rst`` (R6, R7), ``r8_routing.rst`` (R8 to R12), ``r13_partial_signoff.rst`` (R13), ``r14_hold_buffers.rst`` (R14),
``r15_first_whole_signoff.rst`` (R15), ``r16_whole_signoff.rst`` (R16), ``r17_grid_straps.rst`` (R17),
``r18_whole_signoff.rst`` (R18), ``r19_hold_eco_signoff.rst`` (R19), ``r20_pair_latency.rst`` (R20), ``r21_outline_and_findings.rst`` (R21), ``r22_eco1_first_stage.rst`` (R22), ``r23_eco_closure.rst`` (R23a, R23b), ``r24_release_attempt.rst`` (R24), ``r25_eco_signoff.rst`` (R25, R26), ``r27_release_attempt.rst`` (R27, R27b), ``r28_release_run.rst`` (R28), ``r29_release_run.rst`` (R29), ``r30_rtl_mend.rst`` (R30a to R30c, R31, R32), ``r33_release_run.rst`` (R33), ``mutant_survivors.rst`` for the mutants that survived the bench, and
``checks_seen_failing.rst`` for the project's own checks.
