R21: the base held at the locked outline, and the findings of a reading of R20
==============================================================================

The locked limits now carry the outline at RTL freeze as a goal (``die_area_um2`` at most
90,000 um²; the L's bounding box is 352.944 x 254.88 um, 89,958 um²). A reading of the R20
landing raised six points. Three of them changed the flow, so the base was built again from the
committed files (RTL unchanged since 10a44b8) and signed off again as R21. R21's final database
is the start of ECO 1.

Port drivers
------------

The plan assumes a BUFx4-class driver on the host ports, BUFx4 on the fabric ports and BUFx2 on
the ring ports. The constraints and sign-off's port settings had BUFx8 on the host inputs and
BUFx4 on the ring inputs, which times the block easier than a chip that uses the plan's drivers.
Both now take the weakest driver of the plan's class (``constraints/nwp_interfaces.sdc``,
``signoff/nwp.common.toml``, and the integration notes' port table). Synthesis gave 84,912 cells
against 84,845 before.

Hold view of the ECO stages
---------------------------

R19 recorded that the layout tool's FF hold view read about 12 ps more pessimistic than
sign-off's. We measured the two views on R20's databases, loading FF alone in the layout tool
with the constraints that the stage reads, and then with sign-off's own SPEF in place of the
tool's extraction:

.. list-table::
   :header-rows: 1

   * - R20 database, hold WNS at FF
     - routed, before the hold ECO
     - final
   * - layout tool's extraction, 18 ps at the SRAM clock pins
     - +6.63 ps
     - +8.32 ps
   * - layout tool's extraction, 8 ps everywhere
     - +6.63 ps
     - +8.32 ps
   * - sign-off's SPEF, 8 ps everywhere
     - +5.55 ps
     - +7.90 ps
   * - sign-off's own run
     - not run
     - +7.9 ps (R20)

With sign-off's SPEF read into the layout tool's session, the tool gives sign-off's figure
exactly, and the same endpoints in the same order. Clock reconvergence pessimism, the SRAM check
derate and the clock arrival at the ports are therefore treated alike, and the only difference
left is the parasitics: the tool's extraction reads hold 0.4 to 1.1 ps better than sign-off's.
The R20 hold ECO did not over-repair against a pessimistic view: it started at +6.6 ps, and its
413 cells came from the repair's own padding of endpoints that meet hold narrowly ("398
endpoints meet hold too narrowly for coupling and variation"). The 12 ps of R19 came before the
stage loaded FF alone, and while it kept the tree stage's extra 10 ps of hold margin at the SRAM
clock pins. R18's database was not kept, so that split was not measured.

The ECO stages now time with what sign-off measures. The hold ECO reads sign-off's extraction of
the routed stage (``signoff run signoff/nwp.toml -D stage=leaves --only parasitics``, about 10 minutes),
drops the SRAM margin, keeps the clock's 8 ps of hold uncertainty, and pads only the ends that
miss 1 ps (``-hold_missed_only``). The functional ECO stages read the parasitics of their start's
whole sign-off run in the same way::

    eco: hold at FF alone before repair, WNS 5.0 ps
    eco: 0 cells added, 0 resized, 0 nets routed again

.. list-table::
   :header-rows: 1

   * - Hold cells (``scripts/hold_cells.tcl``)
     - R20
     - R21
   * - added by the hold ECO
     - 413
     - 0
   * - in the final design
     - 8,059
     - 7,880
   * - ahead of SRAM inputs
     - 4,663
     - 4,473 on 2,272 of 2,354 inputs
   * - ahead of flop data and scan inputs
     - 487, 2,647
     - 630, 2,394

What bounds the hold cells ahead of the SRAMs is the tree stage's repair, not the routed design.
Each SRAM input must hold 55 ps after its clock (50 ps derated by 10%), plus the 8 ps of
uncertainty, and its clock arrives about 17 ps after the bank register's through its own leaf
buffer. A bank register's clock-to-output and inverter give about 37 ps, so one HB4 cell (28 ps
at FF) would meet most inputs. The tree stage repairs on estimated wires with 18 ps at the SRAM
clock pins and leaves two cells an input. In R21 the routed SRAM inputs keep 14.3 ps of hold slack
at the least, 30.7 ps at the median and 37.9 ps at the 90th percentile (sign-off's SPEF, FF).
About 2,000 cells could go if the tree stage kept only the clock's 8 ps there, now that the ECO
stage mends what routing leaves. That would change every stage from the tree on, and was not
tried in this run.

Poster loop on the routed database
----------------------------------

``make loop`` (``flow/report_loop.tcl``) reports the loop on the final database at SS with 5%
OCV and sign-off's SS extraction, path-constrained from each lane's read selects to the CQ tail
and phase flops of every entry, to the poster's own state and to the next read selects::

    poster loop at SS, final.odb, parasitics sign-off's SS.spef
    lane 0 write-back                 176.6 ps
    lane 0 poster state                84.6 ps  ... -> u_poster.lane_same$_SDFF_PP0_/D
    lane 0 next read select            93.1 ps
    lane 1 write-back                 149.8 ps
    lane 1 poster state                76.9 ps  ... -> u_poster.fill[5]$_SDFF_PP0_/D
    lane 1 next read select            87.9 ps
    poster loop worst                  76.9 ps

The base figure that ECO 1 spends is +76.9 ps. On R20's final database the same report gave
+55.2 ps, against +74.2 ps at placement (``make paths``).

Abstract LEF
------------

The abstract blocked M1 to M9 over the whole L, and its M9 obstruction covered the VDD and VSS
pin shapes, the straps that the chip's bumps land on. The hand-off stage now blocks M9 only 1 um
clear of each strap, and ``scripts/check_abstract`` fails where an M9, V9 or Pad obstruction
lies on or within 1 um of a supply shape. It failed on R20's abstract (65 shapes blocked) and
passes on R21's (65 shapes open, 197 M9 obstructions). The integration notes say how the chip
joins the straps.

Mutant survivors
----------------

``runs/mutant_survivors.rst`` takes the five survivors one by one. Mutant 94 was misread in R18:
it leaves a slot in SENT after its final reply, so a duplicate response in the few cycles before
the release is matched, not dropped. A new bench task (``+then=duplicates`` behind the fused run)
sends every response twice and kills it; with it the control draw catches 17 of 20. Mutants 29, 91,
98 and 103 are neither killed nor proved: the equivalence checker gave no answer from reset at the
top within 1,800 s, and at the slot table's ports it finds a difference that needs an input
sequence which the rest of the design never makes. The values they change sit in the 384 flops of
``u_fabric.u_slot_table.state``, whose FREE, TAKEN, HELD, QUEUED and FINISH codes only label a
slot's step and reach no port. The duplicates task came after the R21 sign-off run; the bench
passes with it on the base and on both ECO revisions.

Results
-------

The flow was rebuilt from the committed files of 4fcfc7d (``make final``), and the whole sign-off
ran as ``signoff run signoff/nwp.toml -j 4 --record`` (76 minutes)::

    PASS  clocks       16 of 16 items passed, 3547 s
    PASS  drc          3 of 3 items passed, 4443 s
    PASS  mutants      2 of 2 items passed, 4569 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the rebuilt design, before the clock leaf stage existed, failed only the clock slew
limit at TT::

    FAIL  clocks       14 of 16 items passed, 3337 s
        fail slew/func/TT: 89.732 ps (at most 60), u_buffer.output_data[567]$_DFF_P_/CLK; 2 of 28341 pins over

One BUFx8 leaf (``clkbuf_leaf_225_clk``) carried 35 sinks strung over 42 um along the south row,
with 157 um of wire. A BUFx16f in its place still read 77 ps, so the new stage
``flow/clock_leaves.tcl`` times the routed design at TT alone and gives each leaf whose register
sinks pass 50 ps a second buffer on the same input net for its farther half (one leaf here, 88.4 ps
before and 48.3 ps after on the flow's extraction). The hold ECO then read +5.0 ps at FF with
sign-off's parasitics and added nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - setup WNS at SS, TT, FF, ``func`` (ps)
     - +51.7, +216.8, +281.5
     - +66.0, +223.3, +287.0
   * - setup WNS at SS, TT, FF, ``shift`` (ps)
     - +283.2, +485.9, +597.1
     - +313.3, +509.2, +611.8
   * - hold WNS at SS, TT, FF, both modes (ps)
     - +23.9, +13.9, +7.9
     - +16.6, +11.9, +5.0
   * - clock slew at TT, port register skew at SS (ps)
     - 46.8, 15.9
     - 47.8, 20.5
   * - clock insertion at SS, ``clk`` (ps, ``make skew``)
     - 268.2 to 310.9
     - 264.0 to 306.5
   * - poster loop at SS, routed (ps, ``make loop``)
     - +55.2
     - +76.9
   * - power at TT (mW), IR drop VDD and VSS
     - 163.8, 2.24%, 1.79%
     - 164.8, 2.32%, 1.55%
   * - synthesized cells, placed cells, cell area
     - 84,845, 102,495, 17,842 um²
     - 84,912, 101,753, 17,864 um²
   * - SLVT share, routed utilization of the L's core
     - 1.09%, 62.7%
     - 4.08%, 62.7%
   * - DRC beyond the stock rules, router violations
     - 0, 0
     - 0, 0
   * - coverage, mutants (all, control)
     - 100%, 99.3%, 29 of 30, 16 of 20
     - 100%, 99.3%, 29 of 30, 16 of 20

The SLVT share rose from 1.09% to 4.08% with the new synthesis, still far under the limit of 28%.
The project's own checks passed on the R21 final design: the scan flush through all 17 chains, the
four-state reset check, the floorplan check, the abstract LEF check and the equivalence of the
final netlist with the RTL. SRAM paths rest on typical-only views and the SRAM power on the
specification's figures, so those figures are estimates. R21's final database is the start of
ECO 1.
