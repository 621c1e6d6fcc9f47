R14: hold buffers
=================

R12 routed with 20,057 hold buffers in 113,768 cells (13,986 BUFx2 and 6,071 BUFx4). We traced
each buffer chain in ``route.def`` to the pin at its end:

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Endpoints
     - Buffers
     - Mean chain
   * - SRAM inputs, behind the INVx1 that drives each pin
     - 2,526
     - about 10,900
     - 4.4
   * - scan inputs (SI)
     - 7,064
     - 8,466
     - 1.2
   * - functional flop inputs (D)
     - 323
     - 629
     - 2.0

The SRAMs ask 50 ps of hold, raised to 55 ps by their derate and given 18 ps of uncertainty, and
a BUFx2 gives about 12 ps at FF. The scan inputs told a different story. Of the 28,308 shift
paths, the 15,482 between flops on one leaf net had no buffer at all, while 7,058 of the 12,826
between flops on different leaves needed one. The chains had been stitched by place after global
placement, before any leaf existed, so they crossed from leaf to leaf at random.

Two changes followed. ``flow/scan_reorder.tcl`` runs in the clock tree stage, after the tree and
before timing repair. It keeps each chain's flops, orders them leaf by leaf (leaves in the order
in which the chain first meets them, then the nearest flop left within each leaf), and joins each
QN straight to the next SI. A synchronizer's two stages stay together. The chains then have 2,525
leaf segments. Hold repair may also use the kit's HB delay cells, which the general bar on
``*xp*`` cells had kept out. The bar is lifted only around ``repair_timing -hold``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R14
   * - hold buffers inserted at the clock tree stage
     - 18,246
     - 5,795
   * - hold cells in the routed design
     - 20,057
     - 9,002 (4,669 HB1, 1,049 HB2, 908 HB3, 2,257 HB4, 119 BUF)
   * - of them ahead of SRAM inputs
     - about 10,900
     - 5,197
   * - of them ahead of scan inputs
     - 8,466
     - 2,184
   * - routed cells (no fill, taps or decap)
     - 113,768
     - 102,475
   * - setup at SS, flow's extraction
     - +38.4 ps
     - +37.9 ps
   * - hold at FF, flow's extraction
     - +2.5 ps
     - +3.4 ps
   * - router violations
     - 0
     - 0

The scan flush on the routed netlist passes on all 17 chains, and the routed netlist is proved
equal to the RTL. The scan flush had read the placed netlist until now. It reads the routed one
from this run on, without fill and decap cells.

We also tried to take the SRAM clocks from higher up the tree. Clocked later through two HB4
cells, the SRAM inputs needed more hold repair, not less (12,566 buffers at the clock tree
stage), since a later capture clock asks the data to stay longer. Clocked earlier, from one or
two levels above the nearest register leaf, they needed 4,489 and 3,023, but the long branches
from the upper nets cost 9 to 14 ps of setup elsewhere, and we kept the leaf-level feed.
