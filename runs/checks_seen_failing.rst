Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed, as below. The bad
inputs were copies under ``build/``, never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan``
     - a copy of ``place.def`` with bank 0's ``u_sram_lo`` moved from x = 40.014 to 30.0 um
     - ``FAIL macros ... at x = 30.0, in the host strip``, exit 1
   * - ``make xcheck``
     - a copy of the RTL with the reset of the capsule port's valid flop removed
     - ``fab_tx_tvalid`` unknown from 61.9 ns, exit 1
   * - ``make xcheck`` (on the design)
     - the RTL before the reset of the port's ``tlast`` and ``tuser`` flops and the poster's queue numbers
     - three outputs unknown after reset, exit 1 (fixed in the RTL since)
   * - ``make scan-flush``
     - a copy of the placed netlist with one scan input of chain 5 joined past its flop
     - chain 5 alone failed, 1,249 of 2,048 bits wrong
   * - ``scripts/scan_netlist.tcl``
     - a database with one scan input disconnected
     - ``chain 5: net ... leads to 0 scan inputs or outputs``
   * - ``scripts/check_route``
     - a copy of the route log with 3 router markers, and one without its timing line; after the
       hold ECO stage, a copy of the FF timing log with a WNS of -3.0 ps, and a copy of the SS
       timing log without its setup line
     - ``FAIL router markers: 3``, and ``no single extracted timing line``; then ``FAIL hold at
       FF alone on extracted wires: WNS -3.0 ps`` and ``no single line of setup at SS``, exit 1 in
       all four
   * - ``scripts/clock_skew.tcl``
     - the placed database, which has no clock tree
     - ``clk drives 14927 pins straight from its port, so no tree stands at place``
   * - ``make model``
     - the message model with a fence clearing busy regions (``FENCE_CLEARS_BUSY``)
     - a counterexample in which a later write overtakes an unanswered one
   * - ``make model``
     - the pipeline model with lane 1 checking for one free entry instead of two
     - ``posted entries unread`` violated after 4,285 states
   * - ``make equiv``
     - a copy of the routed database with the buffer that drives ``host_cq_tdata[5]`` made an inverter
     - ``Found difference for PO: host_cq_tdata[5]``, ``NOT-EQUIVALENT (exit 1)``, make exit 2
   * - ``make equiv``
     - a copy with an AND2 of the queue-state file made an OR2
     - ``INCONCLUSIVE (exit 2)`` at the end of its 1,200 s budget, which fails the target
   * - ``scripts/cone_compare.py``
     - the first ECO 2 netlist on R30c, whose read-back point lost bit 20 of eight NSID entries, and
       a register name that no netlist holds
     - ``DIFFER u_ring.ring_out_data[20]`` with the leaves of a read of NSID 5, exit 1; ``no register
       u_ring.nothing[3] with a D pin``, exit 2
   * - ``scripts/bench_verdict``
     - an empty log and a log cut short
     - ``holds no pass line``, exit 1

The checks also fail when they can't run: a missing simulator, RTL file or database, and a
time-out, were each seen to stop them with a non-zero exit.
