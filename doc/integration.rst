Monarda-NWP integration notes
=============================

The block ``nwp`` is the NVMe-over-Fabrics write proxy of the bridge chip, one flat level of about 85,000 standard cells and 18 SRAM macros in ASAP7, timed at 1.05 GHz. The chip holds two copies, one per 200 Gb/s fabric port, which share one layout and differ only in the node number tied to their ``ring_id`` strap. The behaviour at the ports is given in the interface specification, and the reasons behind the floorplan and budgets in the implementation plan.

Outline and notch
-----------------

The die is 352.944 x 254.88 um, with its origin at the south-west corner. The block is an L, the rectangle less its north-east quarter. The notch measures 176.472 x 127.44 um and its inner corner lies at the die's centre (x = 176.472 um, y = 127.44 um), which leaves 67,469 um² for the L. The core is inset 1.08 um in x and 2.16 um in y.

The notch is for the fabric transport engine, which abuts both notch edges. It carries nothing of the block: no rows, cells, rails, pins or wires. In the layout the die box is the full rectangle, and the notch is kept empty by a placement blockage and by an obstruction on every routing layer. The obstructions start 0.1 um inside the notch edges to keep the block's rails and pins along those edges at their spacing.

Pins
----

Each signal pin sits on a routing track at the block edge and reaches 0.4 um into the block. Layers alternate pin by pin along each edge. Each output is driven by a buffer placed at its pin. The exact positions are in the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 10 22

   * - Edge
     - Ports, in order
     - Pins
     - Layers
     - Span
   * - West edge (x = 0)
     - ``host_*``, south to north: write data, submissions, doorbells, completions
     - 1,104
     - M4, M6
     - y = 2.16 to 252.72 um
   * - Notch south edge (y = 127.44 um), facing north
     - ``fab_tx_*``
     - 261
     - M3, M7
     - x = 178.47 to 349.86 um
   * - Notch west edge (x = 176.472 um), facing east
     - ``fab_rx_*``
     - 130
     - M4, M6
     - y = 129.44 to 250.72 um
   * - South edge (y = 0), in the pin gap between banks 2 and 3
     - west to east: ``ring_in_*``, ``ring_rst_n``, ``ring_clk``, ``ring_id``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``ring_out_*``
     - 177
     - M3, M7
     - about x = 186 to 206 um
   * - Top of the block
     - ``VDD``, ``VSS``
     - 2
     - M9
     - the supply mesh

The east edge of the south arm and the north edge of the west arm carry no pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 952 ps (1.05 GHz)
     - 10 ns
     - the core, the host and fabric ports, scan chains 0 to 15
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring ports and the ring node, scan chain 16

The two clocks are asynchronous to each other in both modes, and the chip needs no phase relation between them. Inside the block, configuration and status cross by a four-phase handshake through two-flop synchronizers, and the constraints bound each crossing path to one core period. Each clock pin is assumed to be driven by a ``BUFx8_ASAP7_75t_L`` class buffer of the chip's clock tree. The block roots its own tree at the pin. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks.

The resets ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each must be held for at least four cycles of its own clock, with that clock running, and the chip needs no timing relation between a reset and its clock at the pin. Assertion and release both pass a two-flop synchronizer in each domain, so a reset pin that falls between rising edges k - 1 and k of its clock closes every port of its domain just after edge k + 1 (the second rising edge after the pin falls), and the logic behind the ports takes every handshake up to edge k + 1. A pin that rises between edges j - 1 and j releases the domain at edge j + 1. The constraints bound the wire from each reset pin to its synchronizers' first stages to 952 ps. The chip must keep these rules:

- At power-on the chip asserts both resets together for at least four ``ring_clk`` cycles. Only then do the configuration registers, the fence bits, NS_REFUSED, the reset epoch, the count of unanswered capsules, the open-capsule flag and the DROP counters return to their reset values.
- After a core reset alone, the host front end restarts on a command boundary. It offers no write data of a command whose submission was offered before the reset, and it rings the SQ tail doorbells again for the entries it still wants processed, counting from head and tail 0. The host readies stay low until the core has loaded its configuration from the ring node (bit 16 of STATUS), which it does within 100 ns of edge j + 1.
- After a core reset alone, the transport engine keeps answering the capsules sent before it, and the block drops and counts those answers. The first beat offered after the reset may be an abort beat (``tlast`` = 1, ``tuser`` = 10b) for a capsule that the reset cut, which the engine discards and answers once.
- A ring reset alone loses the frames inside the ring node and holds ``ring_out_valid`` low, and the register values are kept.

At power-on the readies and output valids are undefined until just after the second rising edge of their clock with the reset low, so the host front end and the transport engine must stay in reset, or ignore the block's ports, until then. The interface specification (section Resets) gives the full effect.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 12 24 20

   * - Ports
     - Clock
     - Outside
     - Inside
     - Driver assumed
     - Load assumed
   * - ``host_*``
     - ``clk``
     - 430 ps
     - 492 ps
     - ``BUFx4_ASAP7_75t_L``
     - 12 fF
   * - ``fab_*``
     - ``clk``
     - 335 ps
     - 587 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 5.97 ns
     - ``BUFx2_ASAP7_75t_L`` (inputs)
     - 6 fF

Each driver is the weakest of the class that the plan assumes for that interface, so the chip may drive a port with any buffer of that class or a stronger one. The host front end reaches the block through BUFx4-class repeaters, the transport engine drives the notch pins with BUFx4-class buffers, and the neighbouring ring node's BUFx2-class flops drive the ring inputs. The resets, the strap and the scan inputs are timed with a BUFx4.

The outside figure is the input and output delay of the constraints, and the inside figure is what remains of the period after it and the 30 ps of setup uncertainty. Each host port is registered next to its pin, because the front end sits across the chip and leaves the block little of the period. The minimum delay is 0 on all ports. In ``shift`` the functional ports keep the same delays.

The constraints count each budget from the mean clock arrival at the block's registers, not from the edge at the clock pin. Before the clock tree is built that is the ideal edge. Once the tree stands, the flow reads the constraints again, and each delay takes as its reference the register whose arrival lies nearest the mean at every corner. The chip's part of a path, from its launching register to the block pin or from the pin to its capturing register, must therefore fit the outside figure with the chip's clock edge taken at the block's mean register arrival. The port registers sit within 30 ps of that mean (18.0 ps at SS in the release run R33).

Setup is timed at SS (0.63 V, 100 C) with maximum RC and hold at FF with minimum RC, with a 5% OCV derate early and late on cells and nets.

Ring node number
----------------

``ring_id[7:0]`` is the copy's node number on the register ring. A ring frame is served by the node whose number matches its bits 63:56. The two copies must therefore be tied to different constants. The value must be stable while ``ring_rst_n`` is high. The strap has no timing of its own: the constraints bound its wire to 4.0 ns and drop its hold check, and sign-off treats it as static.

Scan
----

Scan is full scan with clock gating. The ports are ``scan_en``, ``scan_in[16:0]`` and ``scan_out[16:0]``. Chains 0 to 15 hold the core's flops on ``clk``, and chain 16 holds the ring node's flops on ``ring_clk``. The chains are stitched by location after placement and reordered clock leaf by clock leaf once the tree is built, so the RTL ties ``scan_out`` low while the hand-off netlist carries the stitched chains.

In ``func`` the chip holds ``scan_en`` at 0, and the scan flops take their functional data. In ``shift`` the tester sets ``scan_en`` to 1 and runs both clocks at 100 MHz, each scan flop takes its scan input, and the clock gates are held open by their test enable. The tester's path through the chip may take 40% of the chain's clock period, which is 4.0 ns in ``shift``. The tester holds both resets off while it shifts. No chain runs through a reset synchronizer or ends on a synchronizer's first stage.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with the block's supply pins on M9. The rails run on M1 and M2 along the rows. M5 straps at a 5.4 um pitch cover the whole core, macros and channels included, and the macros' M4 supply pins meet them. The main mesh is on M8 and M9, with straps 1.6 um wide at a 10.8 um pitch, and the M9 straps run north to south. M6 straps (0.288 um) lie under the M8 straps and M7 straps (0.544 um) under the M9 straps, so that each via joins two adjacent layers. A stacked via from M8 down to M5 would leave an M6 pad taller than the rules allow. The grid stops at the notch.

Sign-off assumes that the chip feeds both rails from a bump array over the block, and the chip must provide it as follows:

- bumps at a 25 um pitch in x and y, with 16 um pads
- the first bump centred 12.5 um from the block's south-west corner in x and y and carrying ``VDD``, with the rails alternating in a checkerboard from there
- no bump over the notch, which belongs to the transport engine

Each bump feeds the block's M9 straps of its rail under its pad, which gives 74 ``VDD`` and 78 ``VSS`` source points. The chip joins a bump to the straps under it by V9 cuts from its Pad layer. The abstract LEF gives every M9 strap as a shape of the ``VDD`` or ``VSS`` pin and blocks M9 everywhere else over the L, 1 um clear of each strap, which is the wide-metal spacing. Nothing of the block lies on V9 or Pad, so a strap can be covered exactly from above. M1 to M8 are blocked over the whole L. The block's static drop limit is 3% on each rail. It is the block's share of the chip's budget and is counted from the bumps down. The drop up to the bumps belongs to the chip. The drop is computed on the simulated power of the workload with 4 mW added for each 256x128 macro and 1.5 mW for each 128x64 macro (67 mW for the 18 macros, an estimate). Sign-off's drop check on the final design (release run R33) gives 2.40% on ``VDD`` (16.8 mV) and 1.55% on ``VSS``, with 164.6 mW at TT.

Routing over the block
----------------------

Signals use M1 to M7 inside the block, and the router takes M2 to M7, with the clock trees on M4 to M7. M8 and M9 carry the block's power mesh, and the grid's M6 and M7 straps take about 7% and 12% of those layers' tracks. No layer is left free over the L, and chip signals should be routed around it. Over the block the chip uses V9 and Pad for its bumps alone. The macros block M1 to M4, and the block's own buses cross them on M5 to M7.

Hand-off views
--------------

The views are built by ``make handoff`` under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the final layout with the standard cells' layouts merged. The two SRAM masters are empty cells, because the kit has no layout for them.
   * - Abstract LEF
     - the footprint, pins and obstructions for placement and routing at the chip level
   * - Liberty, SS and FF
     - port timing of the block, SS for setup and FF for hold
   * - Netlist
     - the final netlist, with scan flops, stitched chains, port buffers and the hold ECO's cells
   * - SPEF, SS and FF
     - parasitics extracted from the routed design, one file a corner. ASAP7 has one set of wire values, so the two differ only in rounding.
   * - SDC, one a mode
     - ``nwp.sdc`` holds the ``func`` constraints and ``nwp_shift.sdc`` the ``shift`` constraints, each as a slow session read them, in ps and fF, with each port delay's reference register written out and without driving cells

Each Liberty view is written in a session that loads its corner alone, because with both corners loaded the fast view took the slow clock-to-output and hid hold misses at the top. The views leave out the 162 constant outputs and 490 unread inputs, which have no arcs. The timing model also leaves out the exceptions that use ``-to``, which are the internal ring-to-core crossings, so no port arc changes.

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram7_128x64``. The kit has no usable simulation model for them, so the project's own macro models stand in, and their timing views are typical only. The constraints derate them by 10%, on delays and on setup and hold checks. Every timing and power figure that rests on them, in these notes and in the Liberty views, is an estimate.

Revisions
---------

Three revisions of the block are built from one repository. The base is the frozen design. The ECO 1 revision applies the first late change to the base's routed database, and the ECO 2 revision the second to ECO 1's. Each revision has the same ports, pins, outline, clock tree and power grid, so the chip sees the same abstract. The late changes behave as the interface specification's section on them says.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Revision
     - Change
     - Standing
   * - base
     - none
     - signed off (release run R33)
   * - ECO 1
     - a local completion leaves the last free CQ entry to remote and error completions
     - awaits the customer's approval of the revised error flow; signed off (release run R33)
   * - ECO 1 and ECO 2
     - CONTROL bit 20 (HOLD_REMOTE) holds every new plain write for remote completion
     - for the next stepping; signed off (release run R33)

``make eco1`` and ``make eco2`` build the revisions, and ``make eco2-handoff`` writes the views of the revision with both changes under ``build/eco2/handoff``. The views of a revision that is not signed off are for trial integration only.

All three revisions are signed off. The release run R33 gave SIGNOFF PASS on each, and the README gives their figures, for the base setup slack of +51.5 ps at SS in ``func`` and hold slack of +7.4 ps at FF in both modes, the SRAM paths being estimates. The base's final design is the routed one after a clock leaf split (one buffer) and a hold ECO that found nothing to repair and put back the buffers behind two inputs. No item of any revision is open.
