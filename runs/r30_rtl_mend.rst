R30: three RTL faults mended, the base laid out again
=====================================================

Three faults were found at the ports of the revision with both ECOs, in RTL that the ECO patches
leave as it is: a fused write half taken alone after its partner check failed and the fence was
cleared, fabric handshakes split by a core reset that falls late in a cycle, and status codes that
NVMe defines otherwise. The testbench gained a test for each (commit fe6ee3e), and the RTL was
mended (commit c184512). Because the base RTL changed, the base was laid out again by the flow and
both ECO stages were run again on it.

Tests before and after
----------------------

Each new scenario failed on the RTL of release 1.0, with the first lines::

    fused, fault 1:   completion of command 13 (queue 6, CID 608, opcode 1, FUSE 10, NSID 4, SLBA b00,
                      NLB 1) has status 0, expected 4082
    reset, case A:    nothing forwarded 2000 cycles after every capsule sent before the core reset at a
                      response was answered
    reset, case B:    first capsule beat after a core reset that cut a capsule (tag 0005) must be an
                      abort beat, saw tuser 01
    reset, case C:    abort beat from the block, but no capsule was cut by a core reset
    reject, fault 3:  completion of command 2 (queue 9, CID 20a, opcode 2, FUSE 0, NSID 2, SLBA 700,
                      NLB 0) has status 2, expected 1

Limits of these tests: the transport and ring models take their side of the port 1 ps before each
rising edge and the reset pin drops just after that sample, since a drop in the same step let the
old RTL's flops take the edge with the old reset and pass; the bench never drops a pin so close to
an edge that the synchronizer takes it an edge later; a zero-delay simulation can show a ring frame
served whole or not at all but not one written in part; and the fused test gives the reference model
the fence state that the write half meets, rather than deriving it.

On the mended RTL sign-off's bench passes 16 of 16 items, and every run passes in the simulator and
in Verilator. With the ECO patches applied, the 12 runs of each ECO revision pass in the simulator. A first mended RTL still failed one: a
response of an older epoch, taken at the last edge before a core reset, was not counted in DROP_RSP
(reads 9, expected 10), because the drop flag was cleared with the rest of the fabric unit. The flag
is now of the power-on class.

Layouts
-------

R30a, the first layout of the mended RTL, took every reset synchronizer's assertion at a clock edge.
A review of that change found that a core reset of four clk cycles inside a ring reset can then fall
between two ring_clk edges, so that the core takes it as a power-on and the ring node does not
(RR-1 in the design review). The synchronizers of each reset into the other domain were put back to
immediate assertion, which gave R30b.

On both layouts the poster loop kept less slack than release 1.0's +76.9 ps, and ECO 1's reserve
compare spent more than that. The ECO 1 stage's own timing at SS, with sign-off's parasitics of the
start:

.. list-table::
   :header-rows: 1

   * - Layout
     - Base WNS at SS
     - ECO 1 routed
     - ECO 1 after its repair round
   * - R30a
     - +63.3 ps
     - -4.1 ps
     - +13.6 ps, 140 cells added
   * - R30b
     - +43.9 ps
     - -48.8 ps (lane 1 next read select, ``make loop``: -47.8 ps)
     - -49.1 ps, the repair found nothing to change
   * - R30c
     - +50.3 ps
     - +6.4 ps, 33 cells added
     - not needed

On R30b the worst ECO 1 path ran from ``u_qsf.lane_select[43]`` through the base's compare and seven
new cells (the tail plus three against head compare and its gate) into the lane 1 credit term. The
base's loop margin of the plan (40 ps) is met by chance in one layout and not in the next, so the
flow now keeps a reserve for ECO 1: the placement, tree and global-route repairs see 70 ps more setup
uncertainty at the loop's ends, and every routed stage and sign-off time with the clock's own 30 ps.
With the same RTL, the routed loop went from +83.9 ps to +125.1 ps (flow extraction at the route
stage), and the final design's loop is +125.1 ps too. That is R30c, which also carries the DROP_RSP
fix.

The ECO patch points name nets of the base layout, and synthesis renamed them. ECO 1's points on
R30c are the two nets that the patch's own search chose (``_06261_``, ``_09248_``). Points mapped by
function from release 1.0's layout onto R30a, and from R30b's onto R30c, left endpoints that no
chosen point could mend. ECO 2's read-back point is described below.

ECO 2's read-back point
-----------------------

ECO 2's first build on R30c took the CONTROL read-back at one input of the NAND2 that drives
``u_ring.ring_out_data[20]`` (``u_ring._07097_``), a net found by matching the function of release
1.0's point on random patterns. The patch's self-check passed on 8,192 random patterns, and the
revision passed the bench's config, hold and reset runs as a gate netlist. The equivalence checker
gave no answer, both at its 1,200 s budget and at 3,000 s in a run of its own::

    ladder: budget-exhausted: 1 compare points are not decided: _34663_[20]@1
    Verdict: INCONCLUSIVE (exit 2)

``_34663_`` is ``u_ring.ring_out_data``. An exact comparison of that register's input cone, with the
registers cut by name (``scripts/cone_compare.py``), showed a real difference::

    DIFFER  u_ring.ring_out_data[20]: leaves at 1 in the difference: port_ring_id_0_, ...
            port_ring_in_data_32_, port_ring_in_data_34_, port_ring_in_data_36_, ...
            register_u_ring_shadow_nsid_180_, ...

That is a read of NSID 5 with bit 20 set, which the patched netlist returned as 0. The new synthesis
splits the read mux's terms between the NAND's two inputs differently from the base's, so the copied
input carried bit 20 of eight NSID entries (0 to 6 and 14) that the other input lacked. No random
pattern hits a read frame for this node, and no bench run writes an NSID with bit 20 set.

The point is now the D net itself (``u_ring._07562_``, which is ``u_ring._07223_`` in the new
netlist), whose whole cone the patch copies. The patch grew from 105 to 131 cells, and the stage now
adds 140 cells and moves none. The stage's own timing is unchanged: +9.5 ps setup at SS and
+7.3 ps hold at FF. The equivalence checker then gave EQUIVALENT in 60 s, and
``scripts/cone_compare.py`` shows all eight changed endpoints equal. The scan flush passes on 17
chains and the four-state check passes.

Port buffers
------------

The first whole sign-off of R30c failed one item::

    FAIL  electrical   12 of 13 items passed, 1955 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: host_wd_tdata[193],
            host_wd_tdata[234]

Setup repair had taken out the buffers that ``buffer_ports`` put behind these two inputs, so each
port's net ran straight to an AO32 in the write path. The final stage (``flow/eco_hold.tcl``) now
gives every functional input whose net meets a logic pin a buffer again, beside its first load,
before it routes the nets that it changed: 2 buffers added, 4 nets routed again, 0 router
violations, hold at FF +6.4 ps as before.

R30c whole sign-off
-------------------

The second whole run of R30c was stopped with the session. A third, on the same build
(``signoff run signoff/nwp.toml --record -j 8``, 2 h 6 min beside the ECO builds), gave::

    PASS  slack        42 of 42 items passed, 1542 s
    PASS  gatesim      24 of 24 items passed, 3999 s
    PASS  drc          3 of 3 items passed, 5966 s
            note: the deck ran on 188 of the die's 936 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6059 s
    PASS  sdc          21 of 21 items passed, 7466 s
    SIGNOFF PASS nwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the base's rows of ``runs/signoff.csv``. Its figures against release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R29)
     - R30c
   * - setup WNS ``func``, SS / TT / FF
     - +66.0 / +223.3 / +287.0 ps
     - +51.5 / +210.7 / +284.1 ps
   * - setup WNS ``shift``, SS / TT / FF
     - +313.3 / +509.2 / +611.8 ps
     - +335.4 / +520.2 / +622.6 ps
   * - hold WNS, both modes, SS / TT / FF
     - +16.6 / +11.9 / +5.0 ps
     - +21.6 / +14.0 / +7.4 ps
   * - poster loop at SS, sign-off's SPEF (``make loop``)
     - +76.9 ps
     - +133.2 ps
   * - clock slew at TT, port register skew
     - 47.8 ps, 20.5 ps
     - 42.5 ps, 18.0 ps
   * - static IR drop, VDD and VSS
     - 2.32%, 1.55%
     - 2.40%, 1.55%
   * - power at TT, workload run
     - 164.8 mW
     - 164.6 mW
   * - DRC markers outside the stock blocks' rules
     - 0
     - 0 (152,532 in the 17 stock rules)
   * - mutants caught, all and control
     - 96.7%, 85%
     - 96.7%, 85%
   * - line and branch coverage
     - 100%, 99.3%
     - 100%, 99.3%
   * - cells after synthesis
     - 84,912
     - 85,360
   * - SLVT share of placed cells
     - 4.08%
     - 3.90%
   * - clock insertion at SS, ``clk``, and its spread
     - 264.0 to 313.2 ps, 49.2 ps
     - 254.9 to 305.6 ps, 50.7 ps

ECO whole sign-offs (R31, R32)
------------------------------

Each ECO revision of R30c ran its whole sign-off on the same build, one at a time after the
base's (``signoff run signoff/nwp_eco1.toml --record -j 8``, then ``nwp_eco2.toml``).

R31, ECO 1: SIGNOFF PASS with 29 checks in 93 minutes, the frozen check included (5 of 5 items).
The stage added 33 cells and moved none. Setup in ``func`` is +13.9 / +208.9 / +284.1 ps at SS / TT
/ FF, and hold +21.0 / +14.0 / +7.4 ps. The worst path at SS starts at the doorbell register
``u_qsf.doorbell_queue[3]`` and runs through the new reserve compare (``eco1_46`` to ``eco1_52``)
into ``u_qsf.lane_select[46]``. The loop as ``make loop`` reports it, from the lane selects, keeps
+31.5 ps with sign-off's SPEF. Mutants 28 of 30 and 17 of 20 were caught. Survivors 19 and 22 lie
in ECO 1's credit check and have no better test yet (``runs/mutant_survivors.rst``).

R32, both ECOs: the stage added 140 cells (3 flops) and moved none, with the read-back point above.
28 of the 29 checks passed in 88 minutes, with setup in ``func`` at +13.9 / +205.1 / +266.5 ps at
SS / TT / FF, hold +21.5 / +14.0 / +7.6 ps, 84,995 cells after synthesis and the poster loop at
+31.5 ps. The frozen check failed::

    FAIL  frozen       3 of 6 items passed, 582 s
            fail clock_tree: 2 changes: u_ring.control[14]$_DFFE_PP_ (added),
                 u_ring.control_register[14]$_DFFE_PP_ (added)
            fail placement: 11 changes: u_intake._06543_ (removed), ...
            fail listed: 16 frozen.except names that match no change: ...
    SIGNOFF FAIL nwp_eco2 (not signed off): 28 passed; failed: frozen

Its list of allowed changes in ``signoff/nwp_eco2.toml`` still named release 1.0's new flops, whose
names ended in ``$_SDFFE_PP0P_``, and the cells that its patch removed. The list now names this
layout's three flops and the 11 cells in ``build/eco2/summary.txt``, and the frozen check alone
(``signoff run signoff/nwp_eco2.toml --only frozen``) passes 6 of 6 items. The whole run has not
been repeated, so the revision with both ECOs is not yet signed off on the mended RTL, and
``signoff/pending`` lists it.

Not checked
-----------

- The three whole runs above ran with ordinary bars on one working tree's build. The release run
  of the mended RTL is R33 (``runs/r33_release_run.rst``).
- The patch's own self-check draws random patterns and missed the read-back fault. The cone
  comparison covered only the eight endpoints that ECO 2 changes, and the proof of equivalence
  covers the rest.
- Mutants 19 and 22 of both ECO revisions had no better test. Commit ef83607 added one
  (``runs/mutant_survivors.rst``).
