R18: whole sign-off run on the R17 route
========================================

The whole sign-off run (``signoff run signoff/nwp.toml -j 4 --record``) went on the R17 route,
whose grid has the M6 and M7 straps. It took 73 minutes and ended ``SIGNOFF FAIL``: 27 checks
passed, and only slack failed, on hold at FF in both modes::

    FAIL  slack        40 of 42 items passed, 1248 s
            fail hold/func/FF: -0.00108 ns (at least 0), fab_rx_tvalid to u_fabric.rx_valid$_SDFF_PP0_/D; 2 of 59694 endpoints miss, by 0.001554 ns in all
            fail hold/shift/FF: -0.00108 ns (at least 0), fab_rx_tvalid to u_fabric.rx_valid$_SDFF_PP0_/D; 2 of 59694 endpoints miss, by 0.001501 ns in all

drc passed in the 188 windows that it ran, with 150,128 markers in the 18 rules that stock
blocks break too, so the grid fix of R17 holds. Setup slack was +75.1 ps at SS.

The two endpoints are ``rx_valid`` and ``rx_tag[11]`` of the fabric unit, both behind the
fabric response inputs. The routing stage had read +7.4 ps of hold at FF. It times SS and FF in
one session, and there the port budgets' reference register (the register nearest the clock's
mean arrival) is chosen on both corners' arrivals at once. Timed alone at FF, the same route
read -13.9 ps, with a reference register that arrives 13 ps earlier than the one that sign-off
chose (149.4 ps against 162.8 ps), and 135 endpoints under 2 ps. Internal paths read about 12 ps worse there than in
sign-off too (``u_write_path.link_table[112][0]`` at -8.3 ps against +5.0 ps), so the FF-alone
view is pessimistic against sign-off's. We have not traced that last difference further.

The fix is a scripted ECO stage on the routed database (``flow/eco_hold.tcl``), which loads FF
alone and repairs hold there with 2 ps in hand, so that it errs on the safe side of sign-off.
Its record is R19.

Mutant survivors
----------------

Sign-off's draw left five survivors, one of the 30 drawn over all modules and four of the 20 in
control logic. We read each one's change in ``mutants/mutated.v`` and followed it in the RTL. All
five change only the slot state register of one slot, and only between values that nothing reads.
The slot table reads a slot's state in two places alone, as ``state == STATE_SENT`` for a response
lookup and as ``state == STATE_REPLIED`` for the partner of a fused half. Every write of the state
assigns a fixed value or ``done_state``, never one computed from the old state.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run at the ports can see it
   * - 91, 98, 103
     - the done step's state write is lost for slot 63, 99 and 118
     - the slot stays ``STATE_TAKEN`` in place of ``STATE_QUEUED``, ``STATE_HELD`` or
       ``STATE_FINISH``, until the send writes ``STATE_SENT`` or the release writes
       ``STATE_FREE``; none of those four values is SENT or REPLIED
   * - 94
     - ``reply_resend`` inverted in the reply write of slot 117
     - a final reply leaves ``STATE_QUEUED`` in place of ``STATE_FINISH`` and a resend the
       reverse; neither is SENT or REPLIED, and the resend's send still writes SENT
   * - 29
     - bit 0 of ``stage_kind`` inverted where the fabric unit decodes a plain write for
       ``reply_hold``
     - a plain write's reply leaves ``STATE_REPLIED`` in place of ``STATE_FINISH`` or
       ``STATE_QUEUED``. REPLIED is read only through ``read_replied`` while a fused half's
       reply is staged, and then the read address is that half's partner, never a plain
       write's slot

This is reasoning on the RTL, not a proof: sign-off's own proof gave up on these after its time
limit, and we ran no other. No test was added for them, because no test at the ports can tell
them from the design.
