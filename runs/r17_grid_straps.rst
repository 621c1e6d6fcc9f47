R17: M6 and M7 straps in the power grid
=======================================

R16 failed sign-off's drc on two rules, both on the grid's stacked vias. The grid joined the M5
straps to the M8 straps with one stack at each crossing, and the stack's M6 pad took the height of
the M8 strap::

    fail rule/M6.W.2: 626 of 'Max. vertical width of M6 : 640nm' at (101.17, 118.26) ... and 623 more
    fail rule/V7.M7.EN.1: 163 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The grid now has M6 straps 0.288 um wide under the M8 straps and M7 straps 0.544 um wide under
the M9 straps, at the mesh pitch of 10.8 um. Each via joins two adjacent layers (M5 to M6, M6 to
M7, M7 to M8, M8 to M9), with the cut pitches of 0.078 um on V6 and V7 and 0.114 um on V8 that
the deck's cut spacing needs. The flow ran again from the floorplan on, with the same netlist.

``signoff run signoff/nwp.toml --only drc`` on the new GDS took 25 minutes and found no rule
beyond the stock ones in the 188 windows that it ran, so both pending rows were removed::

    FAIL  drc          3 of 5 items passed, 1505 s
            fail pending/rule/M6.W.2: nothing fails under the pending row nwp:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row nwp:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 188 of the die's 936 windows; --seed draws others

The straps take about 7% of the M6 tracks and 12% of the M7 tracks. Global routing still ended
with no overflow against the layers' full capacity. Routed timing came out better than in R14.
We have not traced which paths changed, since the netlist and constraints are the same and the
placement differs only through the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R17
   * - setup WNS at SS, extracted (ps)
     - +37.9
     - +60.8
   * - hold WNS at FF, extracted (ps)
     - +3.4
     - +7.4
   * - router violations
     - 0
     - 0
   * - cells in the routed design
     - 102,475
     - 101,270
   * - SLVT share
     - 3.9%
     - 2.96%
   * - utilization of the L's core, routed, without fill and decap
     - 62.6%
     - 62.7%
   * - signal wire (m)
     - 1.22
     - 1.20
   * - clock insertion at SS, ``clk`` (ps)
     - 261.9 to 306.8
     - 270.3 to 320.1
   * - clock insertion at FF, ``clk`` (ps)
     - 158.5 to 189.9
     - 161.0 to 199.6

The figures come from ``make route check-route check-floorplan skew`` and ``scripts/slvt_share``.
The scan flush, the four-state check and the equivalence of the routed netlist with the RTL
passed on this database. The poster loop's placed slack is +78.2 ps (``make paths``).
