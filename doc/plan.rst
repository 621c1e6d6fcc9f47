Monarda-NWP implementation plan
===============================

Monarda-NWP is the NVMe-over-Fabrics write proxy of the storage bridge chip. It sits between the host front end and the fabric transport engine, takes host write commands and their data, keeps the data in a 64 KB staging buffer, forwards each command to the remote target as a capsule, and posts the NVMe completions back to the host. The chip holds two copies, one per 200 Gb/s fabric port, so the block has no instance-specific parameter and anything that differs between the copies (the ring node number) comes in on a strap. What is seen at the ports and registers is specified in the interface specification (``doc/interface.rst``). This document gives the structure, the floorplan, the clocking and the budgets behind it.

The block is built for ASAP7 at 1.05 GHz (952 ps) at the slow corner (SS, 0.63 V, 100 C), as one flat level of about 85,000 standard cells and 18 SRAM macros.

Units
-----

================= ======================================================== ====================================== ========
Unit              Function                                                 Storage                                Cells
================= ======================================================== ====================================== ========
Intake            decode, namespace lookup, rules, fused pairing, slot      free-slot FIFO is in the slot table    9,000
                  allocation, data-order record, SQ head update
Write path        data beats, block allocation and linking, drain, length   data-order FIFO, free-block FIFO       7,000
                  and fence checks at the last beat, chain release          (128 x 7), link table (128 x 7)
Staging buffer    eight banks, collision rule, read pipeline, two-level     16 ``fakeram_256x128``                 9,000
                  read mux
Command context   per-slot command fields                                  2 ``fakeram7_128x64``                  2,000
Slot table        per-slot state, retry and send counts, free-slot FIFO    128 entries in flops                   9,000
Fabric unit       forward and resend queues, overlap guard, capsule         busy table (16 x 64 bits)              15,000
                  builder, response decode, retry, fence, reset epoch
Queue-state file  heads, tails, phase, outstanding count, fence bits,       41 bits x ``NUM_QP``, 16 fence bits    24,000
                  doorbells, three read and two write ports
Completion poster three sources, two lanes a cycle, credit check, CQE       small FIFOs                            8,000
Ring node         frames, registers, configuration and status crossings    shadow registers                       4,000
================= ======================================================== ====================================== ========

The cell column is the estimate before synthesis. The counts of each synthesis run are recorded in ``runs/``. ``NUM_QP`` (64 planned, 16 to 80 accepted) is the sizing parameter. It sets the number of queue pairs and so the size of the queue-state file and the poster's queue selects, at about 250 cells a queue pair. The first synthesis at 64 gave 93,011 cells, mostly because the slot table came to about 22,000 cells, so ``NUM_QP`` is 34, the value nearest 85,000 cells.

Data flow
---------

A submission is registered at the west edge, decoded and checked in the intake, and takes a command slot. Its fields go to the command context, and a data-order record goes to the write path, so that the write path knows the slot, queue, command identifier and length of the data that comes next. The write path takes a free 512-byte block at every 16th beat, links it behind the previous one, and writes each beat into the staging buffer. Beat k of block b is stored in bank k mod 8 at row 2b + k/8, so that a writer or reader steps to the next bank on every beat.

At the last beat a plain write completes locally, and every command that took a slot is handed to the slot table, which queues it for forwarding. The fabric unit forwards the head of that queue once the overlap guard allows it. It reads the header fields from the command context and the data from the buffer by following the block chain, and sends two header beats and the data. Responses come back in any order and are matched to their slot by the capsule tag. A success releases the slot and its blocks. FUA writes and fused pairs then complete with the target's status. A path error is resent from the buffer, and the namespace is fenced after the last resend.

The poster takes completions from three sources (errors from the intake, local completions from the write path and remote completions from the fabric unit) and posts up to two a cycle. For each it reads the queue's CQ tail, CQ head and phase from the queue-state file, checks for a free entry, advances the tail and writes it back, all in one cycle, because one queue can take completions on consecutive cycles.

Latency
-------

Both fixed latencies are counted from the accepting handshake (cycle 0) to ``host_cq_tvalid``, with no contention. The limit is 7 cycles. The table below gives 6. As built, the bench measures 6 on the local path and 7 on the remote path.

===== ======================================= ======================================
Cycle Last data beat to local completion      Remote response to completion
===== ======================================= ======================================
1     input register at the west edge         input register, tag decoded
2     bank input register                     command context read
3     macro write, completion request          context data, completion request
4     poster loop (read, credit, update)       poster loop
5     completion entry assembled               completion entry assembled
6     output register, ``tvalid``              output register, ``tvalid``
===== ======================================= ======================================

The local path reads no macro, because the queue and command identifier come with the data-order record.

Throughput
----------

A 4 KB write is 128 data beats from the host and 2 header beats and 128 data beats to the fabric, so the fabric side can reach 128/130 = 98.5%. The writer and the reader each step one bank a beat, so after a collision they stay out of step, and a collision costs the writer one cycle at most once a capsule, which gives 128/129 = 99.2% on the host side. The target for both directions is 94%.

The 64 KB buffer holds sixteen 4 KB writes. A block stays allocated from its first data beat until its command's slot is released after the target's final response. The blocks of a released command then return to the free list one a cycle, far faster than data fills them (one block in 16 beats). Full rate is therefore kept while the round trip of a capsule, from its first beat to its response, stays under about 16 x 128 = 2,048 cycles (2 us). The largest transfer is 32 KB (64 blocks), half the buffer, so that a command always fits once completed ones are released.

Overlap guard
-------------

The busy table has one bit per namespace index and LBA region, with regions of 8 LBAs (4 KB) taken modulo 64, so it is 16 x 64 bits. A 32 KB capsule touches at most 9 regions. Sixteen sequential 4 KB writes in flight cover 16 regions, well under the 64 at which aliasing starts, so sequential writes never wait on each other. A false match only delays a capsule.

Clocks and resets
-----------------

================= ============== ====================================================
Clock             Period         Notes
================= ============== ====================================================
``clk``           952 ps         core, 1.05 GHz, root at the south-edge pin
``ring_clk``      10 ns          register ring, asynchronous to ``clk``
both, ``shift``   10 ns          scan shift mode, both clocks at 100 MHz
================= ============== ====================================================

Each reset is asynchronous at its pin and passes a two-flop synchronizer in its own domain (``nwp_reset_sync``), which takes assertion as well as release at a rising clock edge. Every other flop resets synchronously, so that every functional flop can become a scan flop. The synchronizers' own flops have no reset and stay plain flops outside the scan chains. Each reset also reaches the other domain through a synchronizer that asserts at once and releases after two edges (``nwp_reset_cross``), so that an overlap of the two resets is seen in both domains however short one of them is. State of the power-on class (configuration registers, fence bits, NS_REFUSED, the reset epoch, the count of unanswered capsules, the open-capsule flag, the DROP counters) resets only while both resets are asserted. Every ready and output valid is gated by its domain's synchronized reset, and the records of each handshake are taken from the same reset, so a port and the logic behind it enter reset at the same edge and no handshake is seen by one side alone. A reset pin that falls between rising edges k - 1 and k of its clock closes every port of its domain just after edge k + 1 (the second rising edge after the pin falls), and the logic behind the ports takes every handshake up to edge k + 1. A pin that rises between edges j - 1 and j releases the domain at edge j + 1.

Configuration crosses from the ring to the core by a four-phase request and acknowledge through ``nwp_sync``. The ring node loads a transfer copy of the whole configuration at the start of each handshake and the core captures it on a rising request only, so the captured word is always stable. Core status reaches the ring node as a snapshot taken by the same kind of handshake, running continuously, so a ring read never waits for the core. A handshake round trip is about two ring cycles plus two core cycles each way, under 100 ns.

Scan is full scan with clock gating. The RTL instantiates ``nwp_clock_gate`` (the ICG cell, test enable from ``scan_en``), ``nwp_sync`` and the SRAM wrappers. Flops are swapped to scan flops after the floorplan and stitched by location after global placement into 16 core chains and one ring chain. No chain ends on a synchronizer's first stage. The scan ports stand in the RTL with their outputs tied low.

Timing budgets
--------------

============== ========== ========= ============================================================
Ports          Outside    Inside    Reason
============== ========== ========= ============================================================
``host_*``     430 ps     492 ps    front end across the chip, so each port is registered at its pin
``fab_*``      335 ps     587 ps    transport engine abuts the notch edges
``ring_*``     4.0 ns     5.97 ns   neighbouring ring node
============== ========== ========= ============================================================

The inside column is the period less the outside delay and the 30 ps setup uncertainty. The SRAM views are typical only, so they are derated by 10%: the 256x128 macro's clock-to-output of 218 ps becomes 240 ps and its setup of 50 ps becomes 55 ps. Every figure that rests on them is an estimate. On-chip variation is a 5% derate, early and late, on cells and nets. Setup is checked at SS with maximum RC and hold at FF with minimum RC, with 30 ps and 8 ps of uncertainty.

The drivers and loads assumed at the ports are:

=============== ============================ ===================== =====================================
Interface       Driver assumed               Load assumed          Reason
=============== ============================ ===================== =====================================
``host_*``      ``BUFx4`` class buffer       a repeater input and  the front end sits across the chip and
                                             about 100 um of wire  reaches the block through repeaters
``fab_*``       ``BUFx4`` class buffer       a flop input and a    the transport engine abuts the block
                                             short wire
``ring_*``      ``BUFx2`` class buffer       a flop input and a    the next ring node is nearby
                                             short wire
clocks          ``BUFx8`` class buffer       the tree root         driven by the chip's clock tree
=============== ============================ ===================== =====================================

The values themselves are in the constraints (``constraints/``).

The hardest loop is the poster's read, credit check, tail and phase update and write-back. It spans the read muxes of every queue and the write enables of every entry. Each entry sits behind its own clock gate, whose enable comes only from registered queue numbers and writer valids. The late credit result selects between the old and the new value at the flops, so the gate enable stays off the loop's critical path. The loop must close with at least 40 ps of setup slack at SS in the base design, which is kept for ECO 1.

Floorplan
---------

The outline is an L: a 1.4:1 rectangle with its northeast quarter removed for the transport engine. The first estimate was 346 x 247 um with a 173 x 123.5 um notch, which gives an L of 64,096 um². The outline is sized from synthesis so that standard cells and macros fill 56% of the L's core: at ``NUM_QP`` = 34 the 13,508 um² of cells and 23,194 um² of macros give a core of 350.78 x 250.56 um (55.7%) and a die of 352.944 x 254.88 um, with the notch's corner at the die's centre. The notch carries no rows, cells or wires.

::

   y=247 +--------------------+
         |  [bank 6][bank 7]  |
         |H intake    QSF     |   notch: transport engine
         |O poster    context |F
         |S slot table        |F  fabric ports on both notch edges
   y=124 |T                   +--FFFFFFFFFFFFFFFFFFFFFFFF---+
         |  write path      fabric unit, read mux          |
         |  [bank 0][bank 1][bank 2] pins [bank 3][bank 4][bank 5]
   y=0   +-------------------------------------------------+
        x=0                 x=173                       x=346

================================ ==============================================================
Region                           Contents
================================ ==============================================================
west edge, 40 um deep            host port registers, pins ordered CQ and doorbells (north),
                                 submissions, write data (south)
south edge, flush                banks 0 to 5, each a mirrored pair facing a shared 15 um
                                 channel, from x = 40 to the east edge, banks 0 to 2 west of a
                                 15 um pin gap and banks 3 to 5 east of it
north edge of the west arm       banks 6 and 7, x = 40 to 137
south edge centre, pin gap       clocks, resets, ring, strap and scan pins, ring node
west arm interior                intake, queue-state file, poster, slot table, context macros
inner corner, both notch edges   fabric unit, read mux, capsule and response registers
================================ ==============================================================

The 16 buffer macros take 16 x 16.72 x 84 = 22,471 um² and the two context macros 722 um², 23,194 um² in all, so 56% of the L leaves about 12,700 um² for standard cells. Each bank's input registers and hold buffers sit in its 15 um channel. Rows come within 0.5 um of the macros' pin edges, and every channel and gap row gets a tap within 30 um of each cell, placed by the flow's own script where the stock tap command skips a short row. The 256-bit write bus is registered at the west edge and again at each bank. The read data is registered at the bank. Banks 0 to 2, 6 and 7 are joined west of x = 173 and banks 3 to 5 east of it, with the final 2:1 mux at the capsule output, so that only about 800 signals cross into the east arm. Buses cross the macros on M5 to M7, since the macros block only M1 to M4. Macro orientations are R0 and MY only.

Signals route on M1 to M7. M8 and M9 carry power.

Power
-----

Rails are on M1 and M2 and the main mesh on M8 and M9, with M6 and M7 straps under the mesh straps so that every via joins two adjacent layers. M5 straps at a regular pitch cover the whole core, the macros and every channel included, so that channel rows and the macros' M4 pins reach the mesh. The block's supply pins are on M9, where the chip's grid feeds it. The block is one level inside the chip, and its share of the chip's drop budget is the 3% per rail that the specification gives it. The simulated power of the workload is taken with 4 mW added for each 256x128 macro and 1.5 mW for each 128x64 macro.

Late changes
------------

Two ECOs follow the base design, which keeps its own rules. ECO 1 awaits the customer's approval of its revised error flow, and ECO 2 belongs to the next stepping. They are applied in that order, each as a patch in ``eco/`` to a copy of the frozen tree and as a script on the routed database, so the revision with ECO 2 also carries ECO 1. What they change at the ports is specified in the interface specification (section Late changes).

ECO 1 keeps the last free entry of each completion queue for remote and error completions. It changes only the poster's credit check, inside the one-cycle loop. A lane with a local completion also compares CQ tail + 2 with CQ head, and lane 1 on lane 0's queue, where the base design compares tail + 1 and tail + 2, also compares tail + 3 when it carries a local completion. Each compare is a sum of the tail and a constant tested against the head, without a carry chain, as in the base loop. Entries taken, tails and phases do not change, and the loop must still close at SS on the 40 ps of slack that the base design keeps for it. In the design review's case DR-5 (a 16-entry CQ with head 5 and tail 3, a remote completion on lane 0 and a local one on lane 1) lane 0 finds tail + 1 = 4 apart from the head and posts in entry 3, while lane 1 finds tail + 2 = 5 equal to the head and waits.

ECO 2 defines CONTROL bit 20 as HOLD_REMOTE, which the base design leaves reserved. It adds the bit to the ring node's CONTROL register and to the held transfer word, one core capture flop loaded by the existing capture strobe, and an intake term that gives a plain write the completion class of an FUA write when the intake takes it while the core's bit is set. The bit follows the reset rule of the rest of the configuration. It returns to 0 only when both resets are asserted together, and after a reset of either domain alone it reaches the core again with the whole configuration. The host readies stay low after a core reset until that load is done (the design review's case SR-4), so no write is taken before the core has the bit.

Spare cells are placed near the queue-state file, the poster, the intake and the ring node after global placement.
