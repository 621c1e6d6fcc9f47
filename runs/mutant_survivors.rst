The five mutant survivors, one caught by a new test and four left open
======================================================================

Sign-off's mutant draw on the frozen RTL left five survivors: 29, 91, 94, 98 and 103. R18 read
them as changes to the slot state that nothing reads. We wrote each one into the RTL as a patch
(``tests/cases/mutants/NUMBER.patch``, taken from the draw's ``mutated.v``), ran the bench on it,
and tried to prove it equal to the RTL from reset with the equivalence checker
(``tools/mutant_equiv``), at the top and at a unit's ports. Mutant 94 does something other than
R18 read, and a new test now catches it. The other four are neither caught nor proved. In the
commands below, DIR is any build folder outside the tree.

The slot state
--------------

Each of the 128 slots has a 3-bit state register in the slot table, held in the flops
``u_fabric.u_slot_table.state[i][2:0]`` (``state[63][0]$_SDFFE_PP0P_`` and so on in the routed
netlist, 384 flops). It takes seven codes, but only two decodes of it are read anywhere:

========== ==== ===================================================================
Code       Bits Read by
========== ==== ===================================================================
FREE       000  nothing
TAKEN      001  nothing
HELD       010  nothing
QUEUED     011  nothing
SENT       100  ``lookup_waiting``: a response matches its slot only in this state
REPLIED    101  ``read_replied``: a fused half decides the pair when its partner is here
FINISH     110  nothing
========== ==== ===================================================================

So FREE, TAKEN, HELD, QUEUED and FINISH are never told apart. They label where a slot is in its
life, which helps in the waves, but no port can see them. Every write of the state sets a fixed
code or the done step's code, never one computed from the old state, and a later write in the
same cycle wins (take, done, send, reply, release, in that order).

Mutant 94, caught by the duplicates test
----------------------------------------

The mutant inverts ``reply_resend`` in the enable of slot 117's FINISH write alone. A resend then
writes FINISH in place of QUEUED, which nothing tells apart, but a final reply writes nothing, so
the slot stays SENT until its release. R18 missed this second half. The interface specification
(Responses) says that a response is dropped and counted in DROP_RSP when its slot is not waiting.
In the few cycles between a final reply and the release, the mutant takes a second copy of that
response as a match. At the slot table's ports the checker shows the difference in 193 s
(``tools/mutant_equiv 94 slot_table DIR``, exit 1, ``lookup_waiting``).

The new test sends every response twice, the copy two cycles after the original, over 144 plain
and FUA writes and 16 fused pairs, so every slot is used. The bench already has the twelve runs that
sign-off allows (a thirteenth fails the design check with ``bench/runs: 13 runs (at most 12)``),
so the test follows the fused test in the same run from a new power-on, with the new plusarg
``+then=duplicates``. ``+test=duplicates`` runs it alone.

On the original RTL, ``signoff run signoff/nwp.toml --only design,bench`` passes (16 of 16
items, 115 s) and the new run drops and counts all 176 copies. On a copy of the tree with the
mutant written in (``scripts/mutant_tree 94 DIR``, then the same command from DIR) the run fails::

    fail run/test=fused,seed=3,then=duplicates: BENCH FAIL 3 error(s); first: cycle 15610 (14861.196 ns):
        unexpected completion on lane 0: queue 3, CID 327, status 0

The sign-off draw's own ``mutated.v``, built with the new bench, gives the same failure with
``+signoff_mutant=94`` and passes without a mutant. Mutants 29, 91, 98 and 103 pass this test.

Sign-off's own checks on the tree with the new test (``--only mutants -j 3`` and
``--only coverage -j 3``) pass, the mutants in 745 s. The draw is the same, and 94 is now
caught by the new run:

=========================== ================ =================
Check                       before (R20)     now
=========================== ================ =================
mutants, all modules        29 of 30 caught  29 of 30 caught
mutants, control logic      16 of 20 caught  17 of 20 caught
survivors                   29, 91, 94, 98,  29, 91, 98, 103
                            103
coverage, lines / branches  100% / 99.3%     100% / 99.3%
=========================== ================ =================

Mutants 91, 98 and 103, not decided
-----------------------------------

Each one loses the done step's state write for one slot (63, 99 and 118). Mutant 103 sticks the
reset term of that write's enable at 0, which turns the write off as well. The slot then stays
TAKEN where it would turn HELD, QUEUED or FINISH, until the send writes SENT or the release writes
FREE, and none of these codes is read. This holds as long as a done never arrives for a slot
that is SENT or REPLIED. Then the original would leave that state and the mutant would keep it.

At the slot table's ports that input is free, and the checker finds it at once: it sends slot 63,
then gives a done for slot 63, and ``lookup_waiting`` differs a few cycles later. So the claim at
the unit's ports is false, and the unit's ports do not carry what matters here, namely that a
done comes once for each take, before the slot's first send. In the design that holds because
the free-slot FIFO hands out each slot once until its release and the forward queue and resend
set only hold slots whose done has passed. That is an invariant over the intake, the write path,
the slot table and the fabric unit together. The checker found no relation at the top within its
budget for any of the three.

As evidence only, we built the twelve runs with a monitor bound into the fabric unit (a scratch
build, not in the project). The done writes that the mutants drop happen 34, 32 and 32 times, and
no done of any slot arrives while its slot is SENT or REPLIED. No test can reach the difference,
since it needs an input of the slot table that the rest of the design never gives it.

Mutant 29, not decided
----------------------

It inverts bit 0 of ``stage_kind`` in the compare that decides ``reply_hold`` alone, so that
KIND_PLAIN reads as KIND_DRAIN there. A plain write's response then writes REPLIED in place of
FINISH or QUEUED whenever ``read_replied`` happens to be 0, and a KIND_DRAIN response would lose
its hold. Slot records never hold KIND_DRAIN, since the intake takes no slot for a dropped or
rejected command. REPLIED is read, but only through ``read_replied`` while a fused half's response
is staged, and then the read address is that half's partner, which is always the other half of the
pair. The mutant is equal at the ports only by that invariant on the partner fields, written by the
intake a cycle apart. At the fabric unit's ports the partner fields come from a free input, and the
checker gave no answer there (exit 2 after 689 s on one thread), nor at the top. In the monitored
runs the mutant's change is taken 3,942 times, and all 154 partner reads land on a fused half.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
     - Decided by
     - Run time
     - Flops of the value never read, and their function
   * - 94
     - FINISH write of slot 117 takes ``reply_resend`` inverted
     - killed by test duplicates (``+test=fused +seed=3 +then=duplicates``)
     - ``signoff run signoff/nwp.toml --only design,bench`` in the tree from
       ``scripts/mutant_tree 94``
     - 116 s (the whole bench)
     - none: the mutant keeps SENT, which is read
   * - 91
     - done write of slot 63 lost
     - not decided: a difference at the slot table's ports, no answer at the top
     - ``tools/mutant_equiv 91 slot_table DIR``, ``tools/mutant_equiv 91 top DIR 1800``
     - 153 s, 1,166 s
     - ``u_fabric.u_slot_table.state[63][2:0]``: TAKEN in place of HELD, QUEUED or FINISH, a
       label of the slot's step that no logic reads
   * - 98
     - done write of slot 99 lost
     - not decided, as 91
     - ``tools/mutant_equiv 98 slot_table DIR``, ``tools/mutant_equiv 98 top DIR 1800``
     - 67 s, 1,176 s
     - ``u_fabric.u_slot_table.state[99][2:0]``, as 91
   * - 103
     - reset term of slot 118's done write stuck at 0
     - not decided, as 91
     - ``tools/mutant_equiv 103 slot_table DIR``, ``tools/mutant_equiv 103 top DIR 1800``
     - 62 s, 1,176 s
     - ``u_fabric.u_slot_table.state[118][2:0]``, as 91
   * - 29
     - ``stage_kind[0]`` inverted in the ``reply_hold`` decode
     - not decided: no answer at the fabric unit's ports nor at the top
     - ``tools/mutant_equiv 29 fabric DIR 900``, ``tools/mutant_equiv 29 top DIR 1800``
     - 689 s (1 thread), 1,181 s
     - none: REPLIED is read, for a fused half's partner

Proof runs took 3 threads. At the top each one ended with no answer (exit 2) when its search for a
relation between the two designs' registers had used its share of the 1,800 s budget, about 1,170
s. A first run for mutant 91 with a budget of 3,600 s (2 threads) gave up the same way after 2,256
s. The method itself works at this size: the RTL against its own gate copy, with the same job, is
proved equal at the top in 14 s. A look at what stayed open for mutant 91 showed 117,717 of 117,720
goals proved under the checker's relation, and the three left were the next state of ``state[63]``,
which fail only in states that the relation allows but that the checker could not show to be
unreachable.

What was not run
----------------

We did not run the whole sign-off, only its design, bench, mutants and coverage checks on the
tree with the new test. The four open mutants stay survivors of the draw, within its bars. Settling
them needs a proof with invariants on a slot's life across the units, which the checker did not
find on its own, and the monitor counts above are no proof. The RTL is frozen, so we changed
nothing in it.
