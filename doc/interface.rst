Monarda-NWP interface specification
===================================

Monarda-NWP takes NVMe write commands from the host front end, holds their data in a 64 KB staging buffer, forwards each command to the remote target as a capsule through the fabric transport engine, and posts NVMe completions back to the host. Plain writes complete as soon as their data is buffered. FUA writes and fused compare-and-write pairs complete when the target answers. This document gives everything that can be seen at the ports and registers, and is written so that a testbench can be built from it alone.

All multi-byte fields are little-endian: byte 0 of a data word is bits 7:0. "Dword n" of a 64-byte entry is bits 32n+31:32n. Every AXI4-Stream port transfers a beat in a cycle where both valid and ready are high (the accepting handshake). Valid never depends on ready. A beat offered with valid high is held, unchanged, until it is accepted, except when the block enters reset.

Clocks and resets
-----------------

========== ========= ===========================================================
Port       Direction Description
========== ========= ===========================================================
clk        in        core clock, 1.05 GHz (952 ps)
rst_n      in        core reset, active low, synchronized to ``clk`` inside the block
ring_clk   in        register ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n in        ring reset, active low, synchronized to ``ring_clk`` inside the block
========== ========= ===========================================================

Every port except ``ring_*`` belongs to ``clk``. Each reset pin may change at any time, with no timing relation to its clock. The block takes assertion and release alike at a rising edge of the domain's clock (see Resets). Each reset must be held for at least four cycles of its own clock, with that clock running.

Host side
---------

Submissions
~~~~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
host_sq_tvalid      in        a submission entry is offered
host_sq_tready      out       the block accepts it
host_sq_tdata[511]  in        the 64-byte NVMe submission entry
host_sq_tuser[6:0]  in        queue number (submission queue = completion queue)
=================== ========= ==================================================

One 64-byte submission entry is taken a beat. The fields read by the block are:

=========================== ============ =======================================
Field                       Bits         Use
=========================== ============ =======================================
opcode                      7:0          01h write, 05h compare
FUSE                        9:8          00b plain, 01b first half, 10b second
CID                         31:16        returned in the completion
NSID                        63:32        looked up in the namespace table
SLBA                        383:320      starting LBA
NLB                         399:384      number of 512-byte LBAs, minus one
FUA                         414          force unit access
=========================== ============ =======================================

Other fields are ignored. The LBA size is 512 bytes. A command carries (NLB + 1) x 16 data beats on the write data port.

The front end offers a submission only after it has rung that queue's SQ tail doorbell for it. Accepted entries enter a four-entry queue inside the block and are taken from it in order. ``host_sq_tready`` falls when the four-entry queue is full, so an accepted handshake says only that the entry is inside the block. The entry at the head waits:

- while its SQ is empty by the block's own count (SQ head equals SQ tail), which also covers the race between a doorbell and its submission on the two ports,
- while its queue already holds its slot limit of commands (see CONTROL),
- while no command slot is free,
- while ten entries taken before it, dropped and rejected ones included, have not yet received the last beat of their data,
- while its error completion cannot be queued, because the poster's queue of error completions is full behind a full CQ.

With the first command's data held back, for example, the block accepts 14 entries and takes 10. When an entry of a queue number below ``NUM_QP`` leaves the queue it advances that queue's SQ head by one, and it is handled by the first rule below that applies.

======= ========================================== ============================= ==========
Order   Condition                                  Outcome                       Status
======= ========================================== ============================= ==========
1       queue number >= NUM_QP                     dropped, data drained,        none
                                                   DROP_SQ counted
2       opcode other than 01h (write) and 05h      error completion, data        0001h
        (compare), whatever its FUSE               drained
3       FUSE = 11b, a write with FUSE = 01b, or a  error completion, data        0002h
        compare without FUSE = 01b                 drained
4       FUSE = 10b with no first half waiting      error completion, data        000Ah or
                                                   drained                       0009h
5       NSID not in the namespace table            error completion, data        000Bh
                                                   drained
6       NLB > 63 (over 32 KB)                      error completion, data        0002h
                                                   drained
7       namespace fenced                           error completion, data        4082h
                                                   drained
8       otherwise                                  takes a command slot
======= ========================================== ============================= ==========

The status column is the 15-bit status field of the completion (bits 31:17 of dword 3), written as (DNR << 14) | (SCT << 8) | SC. An error completion is queued when its entry leaves the four-entry queue, before its data is drained. The queue-number rule drops the entry without a completion because no completion queue exists for it, and it does not touch any queue state. If two namespace table entries hold the same NSID, the lower entry is used.

Fused pairs. The two halves of a fused compare-and-write pair must arrive on consecutive accepted beats of one queue: a compare with FUSE = 01b, then its partner, a write with FUSE = 10b on the same queue. Each half is checked against rules 5 to 7 on its own, and the write half is not held to the slot limit, so that a pair can pass with SLOT_LIMIT = 1. The outcomes are:

- A first half that passes rules 5 to 7 is held until the next beat arrives. If that beat is its partner and the partner passes them too, both take slots.
- If the partner of a held first half fails rule 5, 6 or 7, the first half completes with 0009h (command aborted due to failed fused command) and the partner with its own status (000Bh, 0002h or 4082h). The partner's status is decided together with the first half's, and it keeps that status, data drained and never forwarded, even if the fence is cleared before the partner leaves the four-entry queue.
- If the beat after a held first half is not its partner, the first half completes with 000Ah (command aborted due to missing fused command) and its data is drained, and the new beat is handled by the table above.
- A first half that fails rule 5, 6 or 7 completes with its own status at once. If the next beat accepted on the port is its partner, the partner meets rule 4 and completes with 0009h, and its data is drained. Any other beat that meets rule 4 completes with 000Ah.

The front end must offer the entry after a first half without waiting for anything of the block: the first half's data is not taken until that entry has arrived, so a first half left alone holds up all later write data.

Write data
~~~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
host_wd_tvalid      in        a data beat is offered
host_wd_tready      out       the block accepts it
host_wd_tdata[255]  in        32 bytes of write data
host_wd_tlast       in        last beat of a command's data
=================== ========= ==================================================

Data follows the order of accepted submissions, including dropped and rejected ones, with ``host_wd_tlast`` on each command's last beat. The block keeps ``host_wd_tready`` low while the next command's submission has not been accepted yet, while no 512-byte block of the staging buffer is free at a block boundary, and for one cycle when its write meets a buffer read in the same bank. It also falls while the last beat of a command cannot hand its local completion to the poster, whose queue of local completions is full while a completion at its head waits for a full CQ. The port has a two-beat input register, so ``host_wd_tready`` is a registered signal: when a beat needs a block and none is free, up to two beats of that block may already have been accepted, and they wait inside the block until a block is released. A command whose beat count differs from (NLB + 1) x 16 completes with status 0004h (data transfer error), is not forwarded, and its excess beats are drained up to ``tlast``. This status takes precedence over the fence status below. The data of dropped and rejected commands is accepted and discarded up to ``tlast``.

When the last beat of a command that took a slot is accepted, the namespace's fence bit is read again. If the namespace has been fenced meanwhile, the command completes with status 4082h and is not forwarded. Otherwise a plain write completes with success status 0000h, and FUA writes and fused pairs wait for the target. A fused pair is judged at the last beat of its write half, and each half on its own: 0004h for a length mismatch of that half, else 4082h if that half's namespace is fenced. A half that passes while the other fails completes with 0009h. When either half fails, both complete, compare first, and the pair is not forwarded. For example, in a pair with NLB = 1 (32 beats a half), a compare that carries 16 beats gives compare 0004h and write 0009h, and a write half that carries 16 beats gives compare 0009h and write 0004h. A fence on the namespace of both halves gives 4082h to both.

Completions
~~~~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
host_cq_tvalid      out       one or two completion entries are offered
host_cq_tready      in        the front end accepts them
host_cq_tdata[255]  out       lane 0 in bits 127:0, lane 1 in bits 255:128
host_cq_tkeep[1:0]  out       01b lane 0 only, 11b both lanes
host_cq_tuser[29:0] out       lane 0 in bits 14:0, lane 1 in bits 29:15
=================== ========= ==================================================

Each lane carries a 16-byte NVMe completion entry:

=========== ============== ======================================================
Dword       Bits           Content
=========== ============== ======================================================
0, 1        63:0           zero
2           79:64          SQ head of the queue after the entries taken so far
2           95:80          SQ identifier (the queue number)
3           111:96         CID of the command
3           112            phase tag
3           127:113        status field
=========== ============== ======================================================

A lane's ``tuser`` holds the queue number in bits 6:0 and the CQ slot (the entry index in the completion queue) in bits 14:7. The front end writes each lane's entry to that queue's CQ at that slot. Lane 1 is used only together with lane 0.

Each queue's CQ has the size set in CONTROL. A completion is posted only when its CQ has a free entry, that is when CQ tail + 1 differs from CQ head modulo the size, so that the CQ never overflows. The revisions with ECO 1 keep one more entry free against local completions (see Late changes). The phase tag is 1 on the first pass through a CQ and flips each time the tail wraps to 0. When two completions of one queue go out in one beat, lane 0 takes the tail and lane 1 the entry after it, and both must be free. Remote and error completions then take lane 0. The SQ head reported is the value at the time of posting.

Completions of one command source are posted in the order in which they were requested. Between sources, and between queues, the order is free. A completion that finds its CQ full waits, and so do the later completions of its source. The front end must keep updating each CQ head, or the local completions of every queue stop.

Doorbells
~~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
host_db_tvalid      in        a doorbell update is offered
host_db_tready      out       the block accepts it
host_db_tdata[31:0] in        bits 15:0 new value, bits 30:24 queue, bit 31 kind
=================== ========= ==================================================

Kind 0 is an SQ tail update and kind 1 a CQ head update. The value is taken modulo the queue size. A doorbell for a queue number of ``NUM_QP`` or more is ignored and counted in DROP_DB. A doorbell takes effect in the cycle after its handshake: a completion checked for credit in the same cycle as the handshake of a CQ head doorbell of its queue sees the old head. The block keeps ``host_db_tready`` high except in reset and until its configuration has been loaded.

Fabric side
-----------

Capsules
~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
fab_tx_tvalid       out       a capsule beat is offered
fab_tx_tready       in        the transport engine accepts it
fab_tx_tdata[255:0] out       capsule beat
fab_tx_tlast        out       last beat of a capsule
fab_tx_tuser[1:0]   out       bit 0 first beat of a capsule, bit 1 abort
=================== ========= ==================================================

A capsule is two header beats and then the command's data, (NLB + 1) x 16 beats. The header is a 64-byte NVMe submission entry, bits 255:0 in the first beat and bits 511:256 in the second. It copies opcode, FUSE, NSID, SLBA, NLB and FUA from the host's entry, carries the capsule tag in the CID field, and is zero elsewhere. The capsule tag is:

=========== ================================================================
Bits        Field
=========== ================================================================
6:0         command slot
9:7         send count (0 on the first send, +1 for each resend)
11:10       reset epoch
15:12       zero
=========== ================================================================

Commands are forwarded in the order in which their data completed. The fabric unit takes a unit (a command, or both halves of a pair) from the head of the forwarding order while at most two units taken before it have not yet offered their first beat at the port, so up to three taken units can go before a resend decided while they wait. The fence and the overlap guard are checked when a unit is taken, and a resend goes ahead of every unit not yet taken. A resend does not wait on the overlap guard, because its regions are still busy on its own account. The two capsules of a fused pair are sent back to back, compare first.

Overlap guard. The LBA space of each namespace is divided into regions of 8 LBAs (4 KB), and regions are taken modulo 64. A capsule is held while any region that its LBA range touches is busy in its namespace. The regions of a capsule (of a pair, the write's range) become busy when its first header beat is accepted, and stay busy through its resends until its final response. A fence does not clear them, because a capsule of the fenced namespace can still be outstanding at the target. Aliasing modulo 64 can only delay a capsule. Sequential 4 KB writes never wait on each other.

A unit taken before its namespace was fenced is sent. A command whose namespace is fenced when its unit is taken is not forwarded. A plain write is then released (the host has already seen success, and the fence reports the loss), and an FUA write or a fused pair completes with 4082h.

Abort beat. A core reset can cut a capsule after its first beat. The first beat that the block offers after a core reset is a single abort beat (``tlast`` = 1, ``tuser`` = 10b, data zero) exactly when a capsule is open at the port after the handshakes of edge k + 1 of that reset (see Resets), that is when its first header beat has been accepted and its last beat has not. Otherwise no abort beat is sent. The transport engine discards the cut capsule and answers it once, as for any capsule.

Responses
~~~~~~~~~

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
fab_rx_tvalid       in        a response is offered
fab_rx_tready       out       the block accepts it
fab_rx_tdata[127:0] in        16-byte NVMe completion entry from the target
=================== ========= ==================================================

The transport engine returns exactly one response for every capsule whose first beat it accepted, in any order. It answers a capsule only after its last beat, or its abort beat, has been accepted. The block reads the CID (bits 111:96) as the capsule tag and the status field (bits 127:113). ``fab_rx_tready`` is high except in reset and while the block's queue of remote completions is full, which happens only while host completion queues stay full.

A response is dropped and counted in DROP_RSP when its epoch differs from the current one, its slot is not waiting for a response, or its send count differs from the slot's. Otherwise the status decides:

============================= ==================================================
Status                        Meaning
============================= ==================================================
0000h                         success
SCT = 3, DNR = 0              path error: the target did not run the command, so it
                              may be sent again
anything else                 final
============================= ==================================================

============ =================================================================================
Command      Outcome of its response
============ =================================================================================
plain write  success: released. Path error: resent while resends remain. A final status or
             a path error after the last resend fences the namespace and releases the slot
             (the host has already seen success).
FUA write    success: completes with 0000h. Path error: resent while resends remain, else the
             namespace is fenced and the command completes with that status. Final status:
             completes with that status, no fence.
fused pair   waits for both responses. Both path errors: the pair is resent while resends
             remain, else the namespace is fenced and both complete with their statuses.
             Otherwise each half completes with its own status (for example compare failure
             0285h), with no resend and no fence. The two completions may come in
             either order.
============ =================================================================================

The resend limit is RETRY_LIMIT in CONTROL. A path error is resent only while resends remain and the namespace is not fenced. Otherwise it is handled as after the last resend. A resend whose namespace is fenced when it is taken is dropped there like a new command. A resend reads the data again from the staging buffer. A transport engine that cannot tell whether the target ran a command must report a status with DNR set, so that a fused pair is never run twice.

A fence set by a response is seen by every check made 16 or more cycles after the response's handshake. The intake checks when an entry leaves its four-entry queue, the fabric unit checks when it takes a unit, and a resend is decided within 10 cycles of its response. The last-beat check reads the fence bit within 4 cycles of the last beat's handshake. When that beat waits in the port's input register because the poster's queue of local completions is full, the check reads the bit later, but before the command completes or is forwarded.

Reset epoch. The epoch advances by one at every core reset and is cleared only by a power-on reset (both resets asserted together). The block counts capsules whose first beat was accepted and whose response has not arrived, across core resets. After a core reset it forwards nothing new until that count is zero, so that a capsule sent before the reset can never overtake a later write to the same LBAs.

Register ring
-------------

=================== ========= ==================================================
Port                Direction Description
=================== ========= ==================================================
ring_in_valid       in        a frame arrives
ring_in_data[63:0]  in        the frame
ring_out_valid      out       a frame leaves
ring_out_data[63:0] out       the frame
ring_id[7:0]        in        this node's number, tied at the chip level
=================== ========= ==================================================

The ring has no back-pressure. Every frame that arrives leaves exactly one ``ring_clk`` cycle later. A frame is:

=========== ================================================================
Bits        Field
=========== ================================================================
31:0        data
47:32       register address
52:48       reserved, passed unchanged
53          error: the addressed node has no such register
54          done: the addressed node has served the frame
55          write (1) or read (0)
63:56       node number
=========== ================================================================

A frame whose node number equals ``ring_id`` and whose done bit is clear is served: a write stores its data, a read replaces the data with the register's value, and done is set (with error too for an address not listed below, when the data is left unchanged). Any other frame passes unchanged. ``ring_id`` must be stable while ``ring_rst_n`` is high.

Registers
~~~~~~~~~

======= ============== ====== ========= ==============================================
Address Name           Access Reset     Description
======= ============== ====== ========= ==============================================
0000h   ID             RO     4E575001h block identifier
0001h   CONTROL        RW     00003838h bits 3:0 QSIZE_LOG2, 6:4 RETRY_LIMIT, 14:8 SLOT_LIMIT,
                                        bits 7 and 19:15 zero, 31:20 reserved (read 0)
0001h   CONTROL, ECO 2 RW     00003838h in the revision with ECO 2 only: as above, and bit 20
                                        HOLD_REMOTE (reset value 0), with 31:21 reserved (read 0)
0002h   FENCE          RW1C   0         read: fence bit of each namespace, bits 15:0.
                                        write 1: clear that namespace's fence
0003h   NS_BUSY        RO     0         bit n: a command slot holds namespace entry n
0004h   DROP_SQ        RO     0         submissions dropped for their queue number
0005h   DROP_DB        RO     0         doorbells dropped for their queue number
0006h   DROP_RSP       RO     0         responses dropped for epoch, slot or send count
0007h   NS_REFUSED     RO     0         bit n: the last write of NSID n was refused
0008h   STATUS         RO     0         bits 7:0 free command slots, 15:8 free buffer
                                        blocks, bit 16 configuration loaded
0010h+n NSID n         RW     0         namespace table entry n (n = 0 to 15), NSID value;
                                        0 is an unused entry
======= ============== ====== ========= ==============================================

QSIZE_LOG2 sets the size of every SQ and CQ to 2^QSIZE_LOG2 entries, from 4 to 256. Values below 2 are taken as 2 and above 8 as 8. RETRY_LIMIT is the number of resends allowed (0 to 7). SLOT_LIMIT is the most command slots one queue may hold, from 1 to 127. 0 is taken as 1. Reads of CONTROL return the value written, before the clamps. The reset value of CONTROL gives 256-entry queues, 3 resends and 56 slots a queue. Change QSIZE_LOG2 only while the block holds no commands, and then reset the core, so that every queue starts from head and tail 0 at the new size. The counters are 16 bits wide and stop at FFFFh.

Reads return the core's values, copied into the ring node by a snapshot that runs continuously, so a read never waits for the core and returns a value at most 100 ns old. A released command's slot is counted free at once, and its blocks return to the free list one a cycle, behind those of commands released before it. The count of free blocks can therefore reach 128 up to about 130 cycles after the count of free slots does. For example, the 116 blocks of a fused pair with NLB = 57 in both halves take 116 cycles. Writes to CONTROL, FENCE and NSID reach the core by a handshake within 100 ns. Writes from the ring and events in the core are therefore ordered only through that delay: for example a FENCE write that meets a new fence of the same namespace may clear it or not, and a read of NSID n just after a write may still return the old entry.

A namespace table entry can be rewritten only while it is unused (0), or while its namespace is fenced and no command slot holds it. The core refuses any other change of a valid entry, keeps the old one, and sets bit n of NS_REFUSED. A write of an entry's own value is accepted. An accepted write of entry n clears that bit. A rewritten entry keeps its fence bit until a FENCE write clears it.

Resets
------

=============================== ================================================================
Event                           Effect
=============================== ================================================================
both resets together (power-on) every register and state returns to its reset value
core reset alone                every command in flight is abandoned without a completion.
                                Plain writes that have completed to the host but are not yet
                                acknowledged by the target are lost too, and no fence reports
                                them. The queue state (heads, tails, phases, counts) returns to
                                its reset value and the epoch advances. Fence bits, NS_REFUSED,
                                the DROP counters and the count of unanswered capsules are kept.
                                After the reset the core loads its whole configuration from the
                                ring node again.
ring reset alone                frames in the ring node are lost and ``ring_out_valid`` is low,
                                register values are kept, and the ring node sends its whole
                                configuration to the core again when the reset ends
=============================== ================================================================

A power-on reset holds both resets asserted together for at least four ``ring_clk`` cycles. No port accepts a transfer while the logic behind it is in reset. Each reset pin passes a two-flop synchronizer of its own domain for assertion as well as release, so a domain enters and leaves reset only at a rising edge of its clock, and its ports and all the logic behind them change at the same edge. The core domain (``clk``) holds every ``host_*`` and ``fab_*`` port, and the ring domain (``ring_clk``) the ``ring_*`` ports and the ring node's frame service.

====================================== ========================================================
Reset pin                              Effect, in rising edges of the domain's clock
====================================== ========================================================
falls between edges k - 1 and k        the first synchronizer stage takes it at edge k, the
                                       second at edge k + 1
handshake at edge k or k + 1           accepted and taken by the logic behind the port, the
                                       state that a core reset keeps included (count of
                                       unanswered capsules, open capsule, DROP_RSP), and a
                                       response is checked against the epoch before the reset
just after edge k + 1                  every ready and output valid of the domain is low, and
                                       stays low while the reset is held
edge k + 2                             the logic of the domain is reset
rises between edges j - 1 and j        the domain leaves reset at edge j + 1
just after edge j + 1                  ``fab_rx_tready`` rises, so the first response can be
                                       accepted at edge j + 2, and ring frames taken from edge
                                       j + 2 on are served and passed on
just after edge j + 2, at the earliest ``fab_tx_tvalid`` may rise, with the abort beat first if
                                       one is due
====================================== ========================================================

A port therefore closes at the second rising edge after its reset pin falls, and its domain leaves reset at the second rising edge after the pin rises. A pin that changes too close to an edge may be taken only at the next edge, and every figure then moves one edge later. In a simulation without delays, a pin that changes in the same time step just before edge k counts as changing between edges k - 1 and k. At power-on, with the pins low from the start, the readies and output valids are undefined until just after the second rising edge of their clock. A ring write frame is either served whole or not at all.

After a core reset the host readies (``host_sq_tready``, ``host_wd_tready``, ``host_db_tready``) rise only once the core has loaded its configuration (bit 16 of STATUS), which it does within 100 ns of edge j + 1.

After a core reset the front end must start again on a command boundary: it offers no write data of a command whose submission was offered before the reset, and it sends doorbells again for the SQ entries that it still wants processed, starting from head and tail 0. The transport engine keeps answering capsules sent before the reset, and those answers are dropped and counted.

Scan
----

============== ========= =======================================================
Port           Direction Description
============== ========= =======================================================
scan_en        in        shift enable, 0 in functional mode
scan_in[16:0]  in        chain inputs, 16 core chains and one ring chain (bit 16)
scan_out[16:0] out       chain outputs, driven low until the chains are stitched
============== ========= =======================================================

Late changes
------------

Two late changes are specified for later revisions of the block, and the base design keeps every rule above. ECO 1 awaits the customer's approval of its revised error flow. ECO 2 belongs to the next stepping. They are applied in that order, so the revision with ECO 2 also carries ECO 1.

ECO 1: credit for local completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revisions with ECO 1 the last free entry of every CQ is kept for remote and error completions, so that in their own CQ these never wait behind local ones. A local completion is one posted at a command's last data beat, of any kind and status. A remote completion is posted on a target response, and an error completion for a rejected submission. With F = (CQ head - CQ tail - 1) modulo the size, the number of free entries, a completion is posted only when:

====== ========================================== =========== ==============
Lane   Completion                                 Base design ECO 1 revision
====== ========================================== =========== ==============
0 or 1 remote or error                            F >= 1      F >= 1
0 or 1 local                                      F >= 1      F >= 2
1      local, with lane 0 holding any             F >= 2      F >= 3
       completion of the same queue
====== ========================================== =========== ==============

When both lanes carry one queue, lane 1 counts lane 0's entry as taken, so the last row asks that CQ tail + 1, tail + 2 and tail + 3 all differ from CQ head modulo the size. A remote or error completion still takes lane 0 in that case (the design review's case DR-5). Lanes on different queues each apply the rule of their own queue. Entries taken, phases, ordering and latencies are as in the base design.

For example, a 16-entry CQ with head 5 and tail 3 has F = 1. A remote completion takes entry 3, and a local completion waits until the host moves the head, whichever of the two arrives first. In the base design a local completion arriving first would take entry 3 and leave the remote one waiting for the host. If both arrive together, lane 0 posts the remote completion in entry 3 and the local one waits, because CQ tail + 2 (entry 5) equals the head. With head 7 (F = 3) both go out in one beat, in entries 3 and 4, and entry 5 stays free.

A local completion that finds too few free entries stays queued in the poster with the local completions behind it, and the lanes may turn to other sources in the next beat, as for a full CQ in the base design. The rule above for ``host_wd_tready``, which falls while the queue of local completions is full behind a full CQ, then also covers a local completion waiting for its second free entry. A CQ that the host does not release takes at most size - 2 local completions (6 in an 8-entry CQ), and its last entry only by a remote or error completion.

A held CQ still reaches other queues. Its waiting local completion stops the local completions of every queue behind it, then ``host_wd_tready``, and then the intake, which waits for the data of the entries it has taken. Error completions of rejected entries of other queues then wait until the host releases that CQ. For example, with QSIZE_LOG2 = 2 and queue 0's CQ not released, take three writes on queue 0, three on each of queues 1 to 12, and then an entry with an unknown opcode on queue 13. Its error completion comes only after the host releases queue 0's CQ.

ECO 2: HOLD_REMOTE
~~~~~~~~~~~~~~~~~~

The revision with ECO 2 defines CONTROL bit 20, which the base design leaves reserved, as HOLD_REMOTE (read-write, reset value 0). While the core's copy of the bit is set, every plain write that the intake takes from its four-entry submission queue is held for remote completion as an FUA write is. Its data is buffered and forwarded as usual, and it completes only on the target's response with that response's status, after resends and fence as in the FUA row of the response table. A final status therefore completes it without a fence, and a held write whose namespace is fenced before it is forwarded completes with 4082h. The capsule is the same as without the bit, and its FUA bit stays as the host set it. FUA writes, fused pairs and rejected submissions are not affected.

A write keeps the class that it was given when the intake took it. A plain write taken before the bit was set completes locally even if its last data beat comes later, and one taken while the bit was set stays held after the bit is cleared. A CONTROL write reaches the core within 100 ns, so a plain write taken in that time may be of either class. Reads of CONTROL return the bit like the other fields.

The bit is part of the configuration and follows its reset rule:

=============================== ================================================================
Event                           HOLD_REMOTE
=============================== ================================================================
both resets together (power-on) returns to 0
core reset alone                the ring node keeps it, and the core loads it again with the
                                whole configuration
ring reset alone                kept, and sent to the core again with the whole configuration
=============================== ================================================================

After a core reset the host readies stay low until the core has loaded its configuration (bit 16 of STATUS), as in the base design, so the first write after the reset already sees the bit (the design review's case SR-4).
