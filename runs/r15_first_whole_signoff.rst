R15: first whole sign-off run, cut off
======================================

The first whole sign-off run went on the routed design of R12 (113,768 cells, before the chain
reorder of R14), with four jobs and the power sources of the chip's bump array. The machine was
stopped 56 minutes in, so the run has no verdict and no report. Its log up to then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finished after
   * - lock, size (84,158 logic cells), placement, structure, design
     - pass
     - 98 s
   * - equiv
     - pass
     - 333 s
   * - crossings
     - pass
     - 346 s
   * - lvs
     - pass
     - 409 s
   * - grid
     - pass
     - 754 s
   * - parasitics, electrical, slack (42 items), corners, coverage
     - pass
     - about 1,630 s
   * - power
     - pass
     - 1,851 s
   * - routing
     - pass
     - 2,258 s
   * - ir
     - pass: 168 mW in all, VDD drop 19.5 mV (2.78%), VSS 1.71%
     - 2,441 s
   * - gatesim
     - pass, 24 items
     - 3,326 s

The antenna, rebuilt and frozen checks had nothing to judge (the kit has no antenna rules, and
the configuration lists no rebuilt view and freezes nothing). Still running or not started when
the machine stopped: drc, bench, mutants, clocks, sdc, constrained, exceptions, goals. Memory
stayed under 23 GB.

The drop of 2.78% on VDD is the first sign-off figure for the grid with the real bumps, and it
leaves 0.22% of the specification's 3% per rail. The flow's own estimate at placement had been
1.31%, without the SRAMs' power and fed from every strap. The run is repeated on the R14 design
in R16.
