R16: whole sign-off run on the routed design
============================================

The whole sign-off run (``signoff run signoff/nwp.toml -j 4 --record``) went on the routed
design of R14 (102,475 cells), in both modes at SS, TT and FF, with extracted parasitics. It took
72 minutes and ended ``SIGNOFF FAIL``: 27 checks passed, drc failed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup WNS at SS, TT, FF (ps)
     - +50.3, +197.8, +266.1
     - +293.5, +495.1, +608.2
   * - hold WNS at SS, TT, FF (ps)
     - +19.2, +13.5, +5.1
     - +19.2, +13.5, +5.1
   * - TNS, setup and hold
     - 0 (no endpoint fails)
     - 0 (no endpoint fails)
   * - port register skew at SS (ps)
     - 17.4 of 47.6
     - 17.4 of 500
   * - clock slew at TT (ps)
     - 43.6 of 60
     - 43.6 of 60

Other figures: 164.3 mW at TT on the workload run (121.0 mW of it in the SRAMs, from the
specification's macro powers), static IR drop of 2.64% on VDD (18.5 mV, at the south row near
x = 120 um) and 1.74% on VSS, 0 router violations, opens or shorts in 1.22 m of signal wire,
84,158 logic cells, 17,794 um² of cell area, coverage of 100% of lines and 99.3% of branches,
mutants 29 of 30 caught (16 of 20 control).

The drc check failed on two rules that stock blocks never break::

    fail rule/M6.W.2: 626 of 'Max. vertical width of M6 : 640nm' at (101.17, 118.26) ... and 623 more
    fail rule/V7.M7.EN.1: 163 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The deck ran on 188 of the die's 936 windows, so the whole die holds about five times as many.
Every M6.W.2 marker is 0.054 by 1.536 um, and they repeat at the M5 strap pitch (5.4 um) along
the M8 straps. The grid joins M5 to M8 with one stacked via at each crossing, and the stack's M6
pad takes the height of the M8 strap (1.6 um), while M6 may be at most 0.64 um tall. The V7
markers sit on the same stacks. The fix is a grid with M6 straps (0.288 um) under the M8 straps
and M7 straps (0.544 um) under the M9 straps, joined strap to strap. It changes the routing
resources of M6 and M7, so it needs the flow from the power grid on and a new sign-off run, which
have not been made. Both rules stand in ``signoff/pending`` with their counts.

Not run in this round: CI on a clean checkout after the R14 flow changes.
