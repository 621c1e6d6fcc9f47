Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with the SDC of the
``func`` mode, ideal clocks and placement estimates of the wires, so every slack here is an
estimate until the clock tree and extraction exist. Area is the standard-cell area of the netlist
or placement (the 18 macros add 23,194 um²). No run has reached global routing yet, so overflow
and DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - R1
     - first synthesis, NUM_QP = 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 93,224 cells, 14,577 um²
   * - R2
     - slot table behind per-slot clock gates
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fabric unit 61,236 to 40,032 cells
   * - R3
     - first placement, NUM_QP = 64
     - placement
     - +71.0
     - 0
     - +8.6
     - n/a
     - n/a
     - 61.7% of the L's core
   * - R4
     - sizing trials, NUM_QP = 16 to 36
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 80,340 to 85,513 cells
   * - R5
     - placement, NUM_QP = 34, re-sized L
     - placement
     - +77.4
     - 0
     - +12.4
     - n/a
     - n/a
     - 84,813 cells, 13,508 um², 61.2% of the L's core

Records: ``r1_first_synthesis.rst`` (R1, R2), ``r3_first_placement.rst`` (R3), ``r4_sizing.rst``
(R4, R5).
