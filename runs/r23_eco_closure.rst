R23: ECO 1 closed on the poster loop, ECO 2 proved, and a bench race at the second power-on
===========================================================================================

R22 left ECO 1 at -101.0 ps of setup at SS and ECO 2 without an equivalence proof. Both causes lay in
the shape of the patch, not in the logic change. This run changes the patch engine and the bench,
rebuilds both ECO revisions from the base of R21, and signs off ECO 1 (R23a) and the revision with
both ECOs (R23b).

ECO 1: where the reserve joins the loop
---------------------------------------

The base decides each lane's credit once, then fans the result out to the poster's pointers, the
lane pairing and every entry's write-back. In the routed base that fan-out runs through five nets:
lane 0's result ``_09373_``, its buffered copy ``net7855`` and its duplicate ``net5746``, lane 1's
result ``_09348_``, and lane 1's pairing term ``_08057_``. R22's patch, free to choose, moved 32 loads
of ``net7855`` onto the output of a new AND2 and chained two new AND2x6 gates (53 and 36 loads) in
series behind a compare that settled at 794 ps::

    eco1_43/Y (INVx1, reserve compare)       794.4
    eco1_62/Y (AND2x6, 53 loads)             848.8
    eco1_44/Y (AND2x6, 36 loads)             918.3
    u_poster.lane_same$_SDFF_PP0_/D         1254.3   slack -94.0 ps (sign-off's SPEF)

The base reached the same point (``_13142_``) at 746 ps through one OA21. The engine now takes
``--point`` (the nets that may change), ``--gate-in first`` (each point keeps its old driver and
gains one gate, AND or OR with the new term), ``--size-gates`` (x2 up to 6 loads, x4 up to 20, x6
above) and ``--new-cell-vt SL``. With the five nets named, the new compare runs beside the old one
from the read mux, and only the last gate is added to the loop.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added
     - Setup WNS at SS, routed
   * - R22, free choice, old logic kept as a net
     - 34
     - -101.0 ps
   * - gated points, free choice
     - 33
     - -117.3 ps
   * - gated points named, LVT
     - 35
     - -19.8 ps (a repair round closed it with 172 buffers, 207 cells in all)
   * - the same, repair by sizing only
     - 35
     - -20.2 ps
   * - gated points named, SLVT (``make eco1``)
     - 35
     - +13.2 ps, no repair round

The SLVT cells are the 35 new ones, on the loop itself. The share of SLVT cells goes from 4.08% to
4.11%. ``make loop`` on the ECO 1 database with sign-off's SPEF reads the poster loop at +19.3 ps
(lane 0 to ``u_poster.lane_same``), against +76.9 ps in the base, so ECO 1 spent 57.6 ps of the
margin that the plan kept for it.

ECO 2: near misses that sampling can't see
------------------------------------------

The engine chooses each new function by random patterns at every register and port. A 16-bit
address decode is true in none of them, so a routed net that differs from the new function only on
a CONTROL write or read agrees with every pattern. R22's ECO 2 reused such nets for the new CONTROL
register and its read-back, and the equivalence checker, run from reset against the patched RTL,
found no answer in 1,200 s. Run against the resynthesized netlist instead, where registers pair by
name, it refuted the patch in two minutes and named the gates::

    Found difference for PO: ring_out_data[20]
    suspect: eco2_72 (OA211x2_ASAP7_75t_L) net u_ring._08055_, should be the golden's u_ring._06617_

With ``--exact-cones`` a new register's cone is copied whole down to registers and ports, and only
nets that buffers lead back to a register, port, macro or tie are taken from the routed netlist.
``--assign u_ring._08055_=u_ring._06617_`` gives the read-back its function at the gate that the
checker named. ``--no-constant-points`` keeps the patch off nets that carry a constant, which R22
had rewired. The patch grows from 37 to 159 cells, 102 of them for the read-back.

.. list-table::
   :header-rows: 1

   * - ECO 2 patch
     - Against the resynthesized netlist
     - Against the patched RTL
   * - R22
     - not equal, ``ring_out_data[20]`` (2 min)
     - no answer in 1,200 s
   * - read-back assigned, cones by sampling
     - not equal, ``control_register[14]`` and ``ring_out_data[20]``
     - not run
   * - exact cones, before cut points were restricted
     - no answer, ``control[14]`` suspect, 1,200 s
     - not run
   * - exact cones from registers and ports (``make eco2``)
     - equal (4 min)
     - equal (``make eco2-checks``, 1 min)

ECO 2's first whole sign-off
----------------------------

R23b ran the whole sign-off of the revision with both ECOs on commit 3083619. It was stopped once
every check had reported, because three had failed, each for a reason in the ECO stage rather than
in the change::

    parasitics   15 nets with partial parasitics, so power and ir could not run
    electrical   port_buffers: 34 input ports drive more than their buffer
    electrical   slew: 23 pins, worst 437 ps on net rebuffer3870 and 355 ps on eco2_234

The other checks passed, among them frozen, equiv, rtl, crossings, slack and gatesim (24 of 24).

The new flops had been created as ``u_ring.control[14]$_SDFFE_PP0P_``, while the database keeps every
other register's name with its brackets escaped, as read from the netlist. Their pins in the SPEF then
matched no pin of the netlist. The stage now escapes the brackets of a new register's name, and the
same DEF with the names escaped passes sign-off's parasitics check (3 of 3 items).

The patch had tied 34 new inputs straight to input ports, beside the port buffers. The engine now
reaches a buffered input port through its buffer, and the check passes on the rebuilt revision.

The long nets were new loads hung on nets that the patch rewired. The ECO stage now runs the
layout tool's design repair once before its first route, with every start cell held, so that it can
only size new cells and buffer new loads. On ECO 2 it added 6 buffers and resized 1 cell, and the
patch went from 159 to 165 cells added. ECO 1's DEF came out byte-identical with the repair in place,
since none of its nets break a limit.

The bench race
--------------

R23a failed one item, gate simulation of the resynthesized ECO 1 netlist::

    fail synth/test=fused,seed=3,then=duplicates: fails from seed1, seed2, seed3, ones:
        ring_out_valid is 1 during a ring reset

The duplicates test runs after the fused test from a second power-on. The fused test ends on a ring
register read, which returns on a ring clock edge, so ``power_on()`` dropped both resets in the time
step where the ring model samples ``ring_out_valid``. Whether the model saw the node's gated valid
before or after it fell depended on the simulator's order of evaluation. The RTL and the routed
netlist passed, and the duplicates test was added after R21, so the base's own sign-off never ran
it. ``power_on()`` now waits for a clock edge and 0.3 of a period first, as the other two power-on
tasks do. The bench passes on the RTL with it (16 of 16 items), and ``signoff run
signoff/nwp_eco1.toml --only gatesim`` on the same two ECO 1 netlists passes 24 of 24 items (801 s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 revision (R23a)
     - Revision with both ECOs (R23b)
   * - cells added, moved, removed (goal: added plus moved <= 200)
     - 35, 0, 0
     - 159 (3 flops), 0, 12
   * - spares used
     - none (new cells placed beside their logic)
     - none
   * - nets routed again, router violations
     - 70, 0
     - 273, 0
   * - setup WNS at SS, ECO stage's own timing
     - +13.2 ps (R22: -101.0 ps)
     - +19.3 ps
   * - final netlist against the patched RTL
     - equal
     - equal
   * - scan flush, four-state reset check
     - pass (17 chains), pass
     - pass (17 chains), pass
   * - whole sign-off, setup WNS SS / TT / FF, ``func``
     - +19.4 / +223.0 / +287.6 ps
     - met, figures not kept
   * - whole sign-off, hold WNS SS / TT / FF, both modes
     - +16.6 / +11.9 / +5.0 ps
     - met, figures not kept
   * - whole sign-off verdict
     - FAIL, gatesim only (the bench race above); 28 checks pass, among them frozen (0 changes to
       the tree, placement, pins and outline) and goals (eco_cells 35)
     - stopped once every check had reported; parasitics and electrical failed (above), the
       others passed

R23a ran the whole sign-off of ECO 1 on commit bde854b (``signoff run signoff/nwp_eco1.toml -j 4
--record``, 90 min). The stage was rebuilt twice while it ran, each time from an unchanged patch,
and its DEF came out byte-identical (sha256 33f6e2a5...), so the run read one design throughout.

Both revisions ran the whole sign-off again after these fixes, from the working tree (R25 and R26,
``r25_eco_signoff.rst``).
