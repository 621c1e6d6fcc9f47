R3: first placement on the designed floorplan
=============================================

The first full run from synthesis through detailed placement at ``NUM_QP`` = 64 used a die of
356.94 x 257.04 um, sized from R1's 14,563 um² of standard cells so that cells and macros fill 56%
of the L's core. Placed at SS: WNS +71.0 ps, TNS 0, worst hold +8.6 ps, 61.7% of the L's core
after scan flops, taps and repair buffers.

Problems met on the way, and their fixes:

- The routing keep-out over the notch sat exactly on its edge, and the power grid cut the rail
  under it (``PSM-0069 Check connectivity failed on VSS``). The keep-out now starts 0.1 um inside
  the notch, which also cleared ``PPL-0217`` on the notch pins.
- The stock tap command re-cut the channel rows to 11 um with its default halo. With a 0.5 um halo
  it places the end taps itself, and the flow's own channel tap script finds nothing left to add.
- Channel-mouth blockages covered the fixed end taps (``DPL-0004``, 476 cells). They now stop two
  tap widths short of the row ends.
- After stitching, each chain's last flop drove a long wire to its ``scan_out`` pin and took a
  functional path down to -261 ps. A repair after stitching brought the slack back.
- At a 21.6 um M8 and M9 mesh pitch the placement's drop estimate read 4.3%, worst at the bottom
  of bank 5's channel. At 10.8 um it reads 1.9 to 2.1%, without the SRAMs' power.

Pins on the notch edges need ``place_pin`` at explicit points, because the die is the rectangle
and the notch is a keep-out inside it.
