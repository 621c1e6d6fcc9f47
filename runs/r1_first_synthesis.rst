R1, R2: first synthesis at full size
====================================

The first synthesis of the whole RTL at 952 ps and ``NUM_QP`` = 64 gave 93,224 cells, against
the plan's 87,000. A block synthesis of the fabric unit alone had shown why: its slot table came
to 46,834 cells, five times the plan's 9,000.

Each of the 128 slots keeps about 75 bits (state, slot record, first block, block count, send
count, a held response status, a queue link and flags). On this library every stored bit costs
about three cells: the only flops with a scan twin have an inverted output, so each flop is
followed by an inverter, and a flop with a load enable gets a hold mux in front.

We put each slot's field groups behind their own clock gate, enabled from registered port
signals, which removes the hold mux from about 9,300 flops. The free-slot FIFO entries and the
capsule skid FIFO got the same treatment.

================== ================ ===============
Unit               Before (cells)   After (cells)
================== ================ ===============
slot table         46,834           28,199
fabric unit        14,402           11,187
================== ================ ===============

Cells per unit after the change, from ``scripts/cells_per_unit`` on the synthesized netlist:

================= ======== ============
Unit              Cells    Plan
================= ======== ============
fabric unit       40,109   15,000
 of it slot table 22,239   9,000
queue-state file  12,902   24,000
write path        11,225   7,000
ring node         8,390    4,000
staging buffer    8,264    9,000
top-level glue    4,858
intake            4,088    9,000
poster            2,859    8,000
command context   308      2,000
total             93,011   87,000
================= ======== ============

What stays open: the slot table and the ring node are still far over the plan. The slot table
keeps per-slot fields that the command context could supply, and the ring node holds four copies
of the 512-bit namespace table (ring registers, transfer copy, core table, read shadow). Both are
candidates for the next size pass. The queue-state file and the poster are well under the plan.
