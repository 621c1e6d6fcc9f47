Design review
=============

The plan was reviewed before design work by readers who took no part in it and had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan added four cases (SR-1 to SR-4). Each row gives the failing case, its severity, the fix now in the plan and specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

============ ========== ================================================================= ======================================================================== =====================================
Finding      Severity   Failing case                                                      Fix                                                                      Covered by
============ ========== ================================================================= ======================================================================== =====================================
DR-1         serious    A plain write completes locally, the host rewrites the same LBA,   Overlap guard: a capsule waits while an earlier unacknowledged write to  message model; ``test=overlap``
                        and the target runs the second write first, or retries the first  an overlapping region of its namespace is outstanding. A resend keeps
                        after the second succeeded. A fused pair resent as its write half  its regions busy, and a fused pair is forwarded and resent as one unit.
                        alone writes without its compare.
DR-2         serious    A ring reset alone clears a toggle-based crossing and the core     Configuration resets only with both resets. Four-phase handshake with     ``test=ring_reset``
                        captures defaults. A core reset alone after an even number of      capture on a rising request. The core asks for the whole configuration
                        writes sees no edge.                                               after its own reset, and the ring node sends it after its own reset.
DR-3         serious    After a core reset alone an old response completes a new command   Capsule tags carry a two-bit reset epoch and a send count, and stale      message model; ``test=core_reset``
                        in the same slot, and resumed write data is taken as the next      responses are dropped and counted. The front end restarts write data on
                        command's.                                                         a command boundary.
DR-4         serious    A queue number at or above ``NUM_QP`` has no completion queue, so   Such submissions are dropped with their data drained, such doorbells are  ``test=reject``
                        its error completion aliases onto another queue.                   ignored, and both are counted on the ring.
DR-5         serious    With ECO 1, both lanes on one nearly full CQ: the remote           When both lanes hit one queue, a remote or error completion takes lane   ``test=full``; placed timing of the
                        completion waits behind the local one, or lane 1 takes the last    0, and the base loop keeps 40 ps of setup slack at SS for ECO 1.          poster loop
                        entry and hides unread entries.
DR-6         serious    Bank channel rows are too short for the stock tap command, and     Rows come within 0.5 um of the macros' pin edges, the flow places taps    floorplan check; sign-off placement
                        bank 0 sat inside the host strip.                                  in short rows itself, and the south row starts at x = 40.
DR-7         moderate   Queue-state writers did not match the ports, and nothing           Ports assigned by field. The outstanding count is one merged term per     pipeline model; ``test=full``
                        decremented the outstanding count.                                 entry, +1 from the intake and -1 from slot release.
DR-8         moderate   A plain write completes with success after its namespace was       The data-order record carries the namespace, and the fence bit is read    ``test=retry_fence``
                        fenced while its data arrived.                                     again at the last beat.
DR-9         moderate   Rewriting a namespace table entry retargets accepted commands.     An entry can be rewritten only while unused, or fenced with no slot       ``test=ring_reset``
                                                                                           holding it. NS_BUSY and NS_REFUSED are readable on the ring.
DR-10        moderate   Channel rows reach the supply only through M9.                     M5 straps at a regular pitch over the whole core, channels included.     floorplan check; sign-off grid
DR-11        moderate   One read mux at the inner corner crowds the only way into the     Two-level read mux, west banks joined west of x = 173 and east banks      global-route congestion at x = 173
                        east arm (about 1,820 signals against 2,060 tracks).               east of it.
DR-12        moderate   Per-entry clock gates put the gate enable at the end of the       The gate enable comes only from registered queue numbers and writer       placed timing through the write
                        queue-state loop (about 73 ps).                                    valids, and the late credit result selects old or new value.             enables
DR-13        moderate   A port accepts a transfer in the first cycle of reset.             Every ready and output valid is gated by the synchronized reset.          ``test=core_reset``, ``test=ring_reset``
SR-1         serious    A fused pair that the target ran is resent after a transport       Only a path error with DNR clear is resent, a fused pair only when both   message model; ``test=fua_fused``
                        failure and returns a false compare failure, and a normal          responses are path errors, and a compare failure goes to the host with
                        compare mismatch fences the namespace.                             no resend and no fence.
SR-2         serious    After a core reset alone a capsule sent before it runs after a     The count of unanswered capsules survives a core reset, nothing new is    message model; ``test=core_reset``
                        later write to the same LBA, and a capsule cut by the reset        forwarded until it is zero, and a cut capsule is closed with an abort
                        leaves the engine without a ``tlast``.                             beat.
SR-3         serious    Interleaved fused first halves from two queues take every buffer  The halves of a pair must arrive on consecutive beats. A first half        ``test=fua_fused``
                        block and hang the block.                                          whose next beat is not its partner completes with 000Ah and its data is
                                                                                           drained without taking blocks.
SR-4         serious    After a core reset the host ports open before the configuration   The host readies stay low after a core reset until the configuration      ``test=core_reset``
                        (namespace table, held-for-remote bit) is loaded.                  is loaded.
============ ========== ================================================================= ======================================================================== =====================================

The readings also recomputed, and found sound, the outline arithmetic (an L core of about 64,100 um², 56% with 23,194 um² of macros), the pin counts on every edge, the I/O budgets, SRAM access with its 10% derate, both latencies at 6 cycles, the 98.5% fabric-side efficiency, the buffer covering about 2,000 cycles of target round trip, and the cell estimate against the sign-off limit of this machine.
