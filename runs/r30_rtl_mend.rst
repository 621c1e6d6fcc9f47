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
chosen point could mend. ECO 2's CONTROL read-back
net was found by matching the function of release 1.0's on random patterns.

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

The second whole run of R30c (``signoff run signoff/nwp.toml --record -j 8``, from 22:51) was still
running when this record was written. Every check that had finished passed::

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

DRC, the timing audit of the constraints and the mutants had not finished, so
the base is not yet signed off on the mended RTL. Sign-off's timing reports of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R21)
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
   * - static IR drop, VDD and VSS
     - 2.32%, 1.55%
     - 2.40%, 1.55%
   * - cells after synthesis
     - 84,912
     - 85,360
   * - SLVT share of placed cells
     - 4.08%
     - 3.90%
   * - clock insertion at SS, ``clk``, and its spread
     - 264.0 to 313.2 ps, 49.2 ps
     - 254.9 to 305.6 ps, 50.7 ps

On R30c the ECO 1 stage added 33 cells and moved none, and ends at +6.4 ps setup at SS and +7.3 ps
hold at FF. Its final netlist is proved EQUIVALENT to the patched RTL, the scan flush passes on 17
chains and the four-state check passes. ECO 1's whole sign-off has not run. The revision with both
ECOs has not been built on R30c: its build was stopped so that the base's whole run had the machine.
``signoff/pending`` lists both revisions and the release run.

