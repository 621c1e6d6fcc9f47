R13: sign-off checks on the routed design
=========================================

No whole sign-off run has been made yet. On the routed design of R12 (``build/flow/route.def``,
``build/flow/nwp.gds``) we ran sign-off's checks in groups, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Time
   * - slack, electrical, clocks
     - pass: setup +50.8 ps at SS, hold +3.5 ps at FF, clock slew 42.7 ps at TT, port register
       skew 14.1 ps, clock skew 35.7 ps
     - 46 min
   * - size, placement, grid, macros, crossings
     - pass: 84,158 logic cells of the 170,000 allowed; taps and legality; both supplies in one
       piece; the 18 macros on the grid; every crossing has its listed structure
     - 2 min
   * - structure
     - failed first on 162 constant outputs and 490 unread inputs, then passed once they were
       listed with their reasons (all are left so by the interface specification)
     - 1 min
   * - corners, parasitics, routing, antenna
     - pass (antenna N/A: the kit has no antenna rules); routing found no open, short or marker
       in 1.22 m of signal wire
     - 13 min
   * - sdc, constrained, exceptions
     - pass on the routed design with propagated clocks: 120,350 timed endpoints, 10 exceptions
       covering 7,156 endpoints, longest bound 4.952 ns
     - 47 min

Not run on the routed design: design, bench, coverage and mutants (they run in CI on the RTL),
gatesim, equiv and rtl of sign-off (the project's own equivalence proof passes in CI), power, ir,
drc and lvs. The crossings check notes that the shift mode was not searched and that the reset
and strap entries rest on their written reasons.
