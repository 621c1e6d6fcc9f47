Design review
=============

The plan was reviewed before design work by readers who took no part in it and had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan added four cases (SR-1 to SR-4), a reading of the signed-off base three more (CR-1 to CR-3), and a reading of the change that takes each reset at a clock edge three more (RR-1 to RR-3). Each row gives the failing case, its severity, the fix now in the plan and specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs, and flow runs by their row in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A plain write completes locally, the host rewrites the same LBA, and the target runs the second write first, or resends the first after the second succeeded. A fused pair resent as its write half alone writes without its compare.
     - Overlap guard: a capsule waits while an earlier unacknowledged write to an overlapping region of its namespace is outstanding. A resend keeps its regions busy, and a fused pair is forwarded and resent as one unit.
     - message model; ``test=retry`` (overlap with a resend, out-of-order answers, target data checked); ``test=random``
   * - DR-2
     - serious
     - A ring reset alone clears a toggle-based crossing and the core captures defaults. A core reset alone after an even number of writes sees no edge.
     - Configuration resets only with both resets. Four-phase handshake with capture on a rising request. The core asks for the whole configuration after its own reset, and the ring node sends it after its own reset.
     - ``test=config``
   * - DR-3
     - serious
     - After a core reset alone an old response completes a new command in the same slot, and resumed write data is taken as the next command's.
     - Capsule tags carry a two-bit reset epoch and a send count, and stale responses are dropped and counted. The front end restarts write data on a command boundary.
     - message model; ``test=reset``
   * - DR-4
     - serious
     - A queue number at or above ``NUM_QP`` has no completion queue, so its error completion aliases onto another queue.
     - Such submissions are dropped with their data drained, such doorbells are ignored, and both are counted on the ring.
     - ``test=reject``
   * - DR-5
     - serious
     - With ECO 1, both lanes on one nearly full CQ: the remote completion waits behind the local one, or lane 1 takes the last entry and hides unread entries.
     - When both lanes hit one queue, a remote or error completion takes lane 0, and the base loop keeps 40 ps of setup slack at SS for ECO 1.
     - ``test=limits``; placed poster loop slack, +81.9 ps (R5)
   * - DR-6
     - serious
     - Bank channel rows are too short for the stock tap command, and bank 0 sat inside the host strip.
     - Rows come within 0.5 um of the macros' pin edges, the flow places taps in short rows itself, and the south row starts at x = 40.
     - floorplan check; sign-off's early tap rule
   * - DR-7
     - moderate
     - Queue-state writers did not match the ports, and nothing decremented the outstanding count.
     - Ports assigned by field. The outstanding count is one merged term per entry, +1 from the intake and -1 from slot release.
     - pipeline model; ``test=limits``
   * - DR-8
     - moderate
     - A plain write completes with success after its namespace was fenced while its data arrived.
     - The data-order record carries the namespace, and the fence bit is read again at the last beat.
     - ``test=retry``
   * - DR-9
     - moderate
     - Rewriting a namespace table entry retargets accepted commands.
     - An entry can be rewritten only while unused, or fenced with no slot holding it. NS_BUSY and NS_REFUSED are readable on the ring.
     - ``test=retry``
   * - DR-10
     - moderate
     - Channel rows reach the supply only through M9.
     - M5 straps at a regular pitch over the whole core, channels included.
     - floorplan check
   * - DR-11
     - moderate
     - One read mux at the inner corner crowds the only way into the east arm (about 1,820 signals against 2,060 tracks).
     - Two-level read mux, west banks joined west of x = 173 and east banks east of it.
     - global-route congestion at x = 173 um: 1,314 nets on 33.3% of 3,947 tracks, over the plan's 800 because the slot table spans both arms (R12)
   * - DR-12
     - moderate
     - Per-entry clock gates put the gate enable at the end of the queue-state loop (about 73 ps).
     - The gate enable comes only from registered queue numbers and writer valids, and the late credit result selects old or new value.
     - placed slack into the entry gate enables, +186.0 ps (R5)
   * - DR-13
     - moderate
     - A port accepts a transfer in the first cycle of reset.
     - Every ready and output valid is gated by the synchronized reset, which takes the pin at a clock edge for assertion as well as release, so a port and the logic behind it enter reset at the same edge.
     - ``test=reset``; ``test=config``; a port monitor in every run
   * - SR-1
     - serious
     - A fused pair that the target ran is resent after a transport failure and returns a false compare failure, and a normal compare mismatch fences the namespace.
     - Only a path error with DNR clear is resent, a fused pair only when both responses are path errors, and a compare failure goes to the host with no resend and no fence.
     - message model; ``test=fused``
   * - SR-2
     - serious
     - After a core reset alone a capsule sent before it runs after a later write to the same LBA, and a capsule cut by the reset leaves the engine without a ``tlast``.
     - The count of unanswered capsules survives a core reset, nothing new is forwarded until it is zero, and a cut capsule is closed with an abort beat.
     - message model; ``test=reset``
   * - SR-3
     - serious
     - Interleaved fused first halves from two queues take every buffer block and hang the block.
     - The halves of a pair must arrive on consecutive beats. A first half whose next beat is not its partner completes with 000Ah and its data is drained without taking blocks.
     - ``test=fused``
   * - SR-4
     - serious
     - After a core reset the host ports open before the configuration (namespace table, held-for-remote bit) is loaded.
     - The host readies stay low after a core reset until the configuration is loaded.
     - ``test=reset``
   * - CR-1
     - moderate
     - The abstract LEF blocks M9 over the whole L, on top of the VDD and VSS straps that are the block's supply pins, so the chip's bumps cannot land on them without breaking the obstruction.
     - M9 is blocked only 1 um clear of each strap, and V9 and Pad stay free over the block.
     - ``scripts/check_abstract`` in ``make handoff`` (R21)
   * - CR-2
     - moderate
     - The constraints drive the host inputs with a BUFx8 and the ring inputs with a BUFx4, stronger than the plan's BUFx4 and BUFx2 classes, so the block is timed easier than a chip that uses the plan's drivers.
     - Each interface is timed with the weakest driver of its class.
     - sign-off's sdc check (R21)
   * - CR-3
     - minor
     - ECO stages repair hold on the layout tool's own extraction, with the tree stage's pre-route SRAM margin still applied, so every ECO adds cells that sign-off does not need.
     - The ECO stages read sign-off's parasitics of their start and keep only the clock's 8 ps of hold uncertainty.
     - hold ECO of R21 (0 cells added)
   * - RR-1
     - serious
     - With each reset taken at a clock edge in both domains, a core reset of four clk cycles inside a ring reset falls between two ring_clk edges. The core sees both resets and clears its power-on state, while the ring node keeps its registers.
     - Each reset reaches the other domain through a synchronizer that asserts at once (``nwp_reset_cross``), so any overlap is a power-on in both domains. Only the own domain's synchronizer takes the pin at an edge.
     - not covered by a bench run
   * - RR-2
     - moderate
     - The plan left the open-capsule flag out of the power-on class. Reset with the other state, it would drop the abort beat after a first header beat accepted at the last edge before the reset.
     - The flag is kept through a core reset alone, as the specification's abort beat needs.
     - ``test=reset`` (first and last beat at the last edge)
   * - RR-3
     - minor
     - With no asynchronous clear, the readies and output valids are unknown at power-on until the second clock edge with the reset low.
     - The integration notes tell the chip to hold its neighbours in reset over those edges.
     - four-state check (``make xcheck``)

The reading of the reset change also raised cases that the design already meets: the queue-state clock gates open while the core is in reset, the ring node starts the configuration transfer from the core's loaded flag and not from the core's reset, forwarding waits for the kept count of unanswered capsules, and the reset pins are bounded by the constraints. Two older cases from it are open and were not worked through: a namespace entry refused by the core and then reloaded after a core reset alone, and a status snapshot taken while the core enters reset.

The readings also recomputed, and found sound, the outline arithmetic (an L core of about 64,100 um², 56% with 23,194 um² of macros), the pin counts on every edge, the I/O budgets, SRAM access with its 10% derate, both latencies at 6 cycles, the 98.5% fabric-side efficiency, the buffer covering about 2,000 cycles of target round trip, and the cell estimate against the sign-off limit of this machine.
