R19: hold ECO and the whole sign-off run that passed
=====================================================

The hold ECO stage (``flow/eco_hold.tcl``, ``make final``) runs on the routed database of R17.
It loads the FF corner alone, reads the constraints after the tree, extracts the wires and repairs
hold with 2 ps in hand. The fill is taken out first and every placed cell is locked, so only the
new cells are legalized. The wires of every net whose pins changed are removed, the fill goes back
in, and the router lays those nets again::

    eco: hold at FF alone before repair, WNS -13.9 ps
    [INFO RSZ-0046] Found 135 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1116 hold buffers.
    eco: 1116 cells added, 0 resized, 1832 nets routed again
    route: 0 violations left by the router
    eco: hold at FF alone after repair, WNS 2.3 ps

Of the 75 endpoints that missed zero in that view, 46 are in the write path and 13 in the fabric
unit. As R18 found, this view is about 12 ps more pessimistic than sign-off's, so the stage adds more cells
than sign-off's own figures would call for (1.1% more cells, 0.4% more cell area). We accepted
that, since it errs on the safe side and costs no setup slack.

The whole sign-off run (``signoff run signoff/nwp.toml -j 4 --record``) on ``final.def`` and its
GDS took 73 minutes and passed::

    PASS  slack        42 of 42 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 4252 s
    PASS  mutants      2 of 2 items passed, 4380 s
    SIGNOFF PASS nwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (R14 route)
     - R18 (R17 route)
     - R19 (final)
   * - setup WNS at SS, func and shift (ps)
     - +50.3, +293.5
     - +75.1
     - +75.1, +299.3
   * - setup WNS at FF, func and shift (ps)
     - +266.1, +608.2
     - not read
     - +270.4, +611.5
   * - hold WNS at SS, func and shift (ps)
     - +19.2, +19.2
     - not read
     - +23.7, +23.7
   * - hold WNS at FF, func and shift (ps)
     - +5.1, +5.1
     - -1.1, -1.1 (2 endpoints)
     - +7.2, +7.2
   * - TNS, setup and hold
     - 0
     - hold -1.6 ps
     - 0
   * - DRC rules beyond the stock ones
     - 2 (789 markers)
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 2.64%, 1.74%
     - passed, not read
     - 2.34%, 1.78%
   * - power at TT (mW)
     - 164.3
     - 163.9
     - 164.0
   * - port register skew at SS, ``clk`` (ps)
     - 17.4
     - not read
     - 19.3
   * - clock slew at TT (ps)
     - 43.6
     - not read
     - 48.4
   * - placed cells, cell area
     - 102,475, 17,794 um²
     - 101,270, 17,803 um²
     - 102,386, 17,869 um²
   * - signal wire (m)
     - 1.22
     - 1.20
     - 1.20

Timing at TT: setup +209.2 ps and hold +13.4 ps. The power figure holds 121.1 mW for the 18
SRAMs from the specification's macro powers, so it and the IR drop are estimates, as are all
paths through the SRAMs, whose timing views are typical only. The drc check ran on 188 of the
die's 936 windows, as it does for a die of this size. The final design also passed the project's
own checks: the scan flush through all 17 chains, the equivalence of the final netlist with the
RTL, the four-state reset check, and the floorplan check (62.8% of the L's core routed,
without fill and decap). The coverage was 100% of lines and 99.3% of branches, and 29 of 30
mutants and 16 of 20 control mutants were caught. The five survivors are the ones that R18
describes.

The IR drop on VDD fell from 2.64% to 2.34%, most likely because the M6 and M7 straps add paths
from the mesh down to M5. Its worst point is still on the south row near x = 115 um.
