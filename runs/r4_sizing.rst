R4, R5: sizing parameter and the re-sized L
===========================================

At ``NUM_QP`` = 64 the design synthesized to 93,011 cells. Only the queue-state file and the
poster's queue selects scale with ``NUM_QP``, at about 250 cells a queue pair, so we synthesized
across the accepted range:

========= ========
NUM_QP    Cells
========= ========
16        80,340
24        82,259
32        84,315
34        84,813
35        85,301
36        85,513
64        93,011
========= ========

34 comes nearest 85,000 cells and is the block's queue count from here on. The L was re-sized
from its 13,508 um² of standard cells: (13,508 + 23,194) / 0.56 = 65,539 um² of L core, which
gives a core of 350.78 x 250.56 um after snapping (55.7%), and a die of 352.944 x 254.88 um.

R5 placed the re-sized design at SS: WNS +77.4 ps, TNS 0, worst hold +12.4 ps, 61.2% of the L's
core, SLVT 2.3% of cells, drop estimate 1.31% on VDD and 1.24% on VSS from the cells alone.

Placed slack through the queue-state loop and the bank buses, from ``flow/report_paths.tcl``
(path constraints by -from, -through and -to, as in "GPU-accelerated Critical Path Generation with
Path Constraints", Section III):

===================== ========= ======================================================
Constraint            Slack     Worst path
===================== ========= ======================================================
read mux select       +79.5 ps  lane select to the poster's same-queue register
read mux data         +118.9 ps entry field to the poster's same-queue register
entry gate enable     +186.0 ps intake record to an entry clock gate's enable
entry late select     +165.8 ps lane select to an entry flop
poster loop           +81.9 ps  lane select back to a lane select
bank write bus        +222.6 ps write path beat register to a bank input register
bank read bus         +238.4 ps west group register to the capsule output register
===================== ========= ======================================================

The poster loop keeps more than the 40 ps that ECO 1 needs. These are placement estimates with
ideal clocks, and the SRAM figures rest on typical-only views, so all of them are estimates.
