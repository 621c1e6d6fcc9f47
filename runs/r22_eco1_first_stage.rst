R22: ECO 1 on the routed base, first stages, setup missed on the poster loop
============================================================================

ECO 1 keeps the last free CQ entry for remote and error completions (``eco/eco1_rtl.patch``). Its
stage (``make eco1``) starts from R21's final database and sign-off's parasitics of it: the patched
RTL is synthesized with the base's script, ``scripts/eco_patch.py`` computes the patch against the
routed netlist, and ``flow/eco_change.tcl`` applies it, places the new cells beside their logic with
every start cell locked, routes the changed nets, and times with sign-off's SPEF over the nets that
the change left alone.

The patch engine
----------------

The engine gives both netlists the same random values at every register, port and macro output,
and simulates them bit-parallel (4,096 patterns). The endpoints whose next state differs are the
registers that the change reaches: 480 for ECO 1, all of them behind the two lane commit decisions
(the poster's source pointers, fills, lane registers and output beat, and every entry's CQ tail and
phase). Copying each one's fan-in cone would cost hundreds of cells, so the engine looks for
rectification points instead, routed nets whose replacement by a function of the new netlist makes
every endpoint right, and builds each function from the new netlist's gates, stopping at nets of the
routed netlist with the same signature. A self-check on 8,192 fresh patterns compares every register
input, clock-gate enable and output port of the patched netlist with the new netlist, and fails on
any mismatch. It was seen to fail with one edit of the patch left out.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Setup WNS at SS after routing
   * - the patch as synthesized, spares rewired
     - 21 cells added, 20 spares rewired, 12 removed
     - -117.8 ps
   * - each point gated by a new term, spares rewired
     - 15 added, 17 spares, 0 removed
     - -233.0 ps
   * - the base decision kept as a net in the RTL, new cells only
     - 34 added, 5 removed
     - -100.4 ps
   * - the same, each point gated by a new term
     - 33 added, 0 removed
     - -117.3 ps

Every trial routed with 0 router violations, kept hold at FF, and passed the engine's self-check.
The worst path is the same in all of them: from a lane's read select through the 34-way queue-state
read mux (its output settles at about 640 ps), through the new compare of CQ tail + 2 (or + 3)
against CQ head, into the commit decision and on through the source pointers and lane pairing::

    u_qsf.lane_select[48]$_SDFF_PP0_/QN      409.0
    _12584_/Y (INVx1, read mux output)       636.7
    eco1_45 .. eco1_49 (compare, 5 levels)   796.9
    eco1_50/Y (OR2x2, into the commit)       826.8
    u_poster.lane_same$_SDFF_PP0_/D         1270.2   slack -117 ps

The base loop had +76.9 ps, and the compare after the read mux costs 150 to 200 ps with the new
cells. The spares sit at the centre of their unit and add wire. A cone copied from the new netlist
does not follow the base's timing, since the engine chooses its points by function alone.

Diagnosis and next step
-----------------------

The extra compare cannot follow the read mux inside the loop's budget. The base reaches its own
compare (CQ tail + 1 against head) as early as the mux allows, and a second and third compare of the
same depth in parallel would fit only if they left the mux at the same time and joined the
decision in one gate. The next ECO 1 attempt must give the reserve term that shape in the RTL
patch, or take it from state that is ready a cycle early, and stay within 200 cells. ECO 1 is
therefore not signed off, and ECO 2, which starts from ECO 1's database, is not signed off either.

The stage's repair round (``repair_timing -setup -skip_cell_moves -sequence {size buffer}``) gave
up on ECO 1 ("further steps gained less than they cost"). Run again inside the ECO 2 stage on the
same loop, it closed it at +5.8 ps, but with 303 buffers and 41 resized cells, which is over the
limit of 200 cells for one ECO. Buffering is therefore not the way to close ECO 1 either.

Checks of the trial revisions
-----------------------------

Both stages ran from a clean build with ``make eco1-checks`` and ``make eco2-checks`` (the
revision built from the patched tree, its synthesis, patch, stage, then the project's own checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 revision
     - Revision with both ECOs
   * - endpoints changed by the RTL patch, rectification points
     - 488, 5
     - 5, 3
   * - patch: cells added, registers added, cells removed
     - 34, 0, 5
     - 37, 3, 4
   * - stage: cells added in all, cells moved, nets routed again
     - 34, 0, 75
     - 340 (303 repair buffers), 0, 616
   * - setup WNS at SS, hold WNS at FF (stage's own timing)
     - -101.0 ps, +1.2 ps
     - +5.8 ps, +1.2 ps
   * - router violations
     - 0
     - 0
   * - final netlist against the patched RTL (equivalence checker)
     - proved equal
     - no answer: the 1,200 s budget ran out (exit 2), with one point, ``ring_out_data[20]``, left open as in an earlier 3,600 s try
   * - scan flush, all 17 chains
     - pass
     - pass (chains 8 and 16 now 1,659 and 1,818 flops)
   * - four-state reset check on the patched RTL
     - pass
     - pass
   * - bench on the patched RTL (``make eco1-test``, ``make eco2-test``)
     - 16 of 16, 98.5%, 6 and 7 cycles
     - 16 of 16, 98.5%, 6 and 7 cycles

ECO 2's three new flops (``u_ring.control_register[14]``, ``u_ring.transfer_control[14]`` and
``u_ring.control[14]``) hang on the nearest leaf of their own clock and enter the nearest chain of
their domain, ahead of the flop they were placed beside. The stage's hold figure comes from a
session that loads SS and FF together; with FF alone the base reads +5.0 ps where this session reads
+1.2 ps, because the port budgets' reference registers follow mixed arrivals.
