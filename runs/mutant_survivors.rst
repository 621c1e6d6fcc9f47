The five mutant survivors, one caught by a new test and four proved at a unit
=============================================================================

Sign-off's mutant draw on the frozen RTL left five survivors: 29, 91, 94, 98 and 103. R18 read
them as changes to the slot state that nothing reads. We wrote each one into the RTL as a patch
(``tests/cases/mutants/NUMBER.patch``, taken from the draw's ``mutated.v``), ran the bench on it,
and tried to prove it equal to the RTL from reset with the equivalence checker
(``tools/mutant_equiv``), at the top and at a unit's ports. Mutant 94 does something other than
R18 read, and a new test now catches it. The other four can differ from the RTL only where a slot
breaks an invariant of its life that no single unit keeps. A checker in the bench now tests those
invariants inside the RTL in each of the bench's runs (``make slot-invariants``), and each of the
four is proved equal to the RTL at its unit's ports with the invariants assumed. In the commands
below, DIR is any build folder outside the tree.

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

Mutants 91, 98 and 103
----------------------

Each one loses the done step's state write for one slot (63, 99 and 118). Mutant 103 sticks the
reset term of that write's enable at 0, which turns the write off as well. The slot then stays
TAKEN where it would turn HELD, QUEUED or FINISH, until the send writes SENT or the release writes
FREE, and none of these codes is read. This holds as long as a done never arrives for a slot
that is SENT or REPLIED. Then the original would leave that state and the mutant would keep it.

At the slot table's ports that input is free, and the equivalence checker finds it at once: it
sends slot 63, then gives a done for slot 63, and ``lookup_waiting`` differs a few cycles later.
In the design a done comes once for each take, before the slot's first send, because the free-slot
FIFO hands out each slot once until its release and the forward queue and resend set only hold
slots whose done has passed. That is an invariant over the intake, the write path, the slot table
and the fabric unit together, and the checker found no relation at the top within its budget.

Mutant 29
---------

It inverts bit 0 of ``stage_kind`` in the compare that decides ``reply_hold`` alone, so that
KIND_PLAIN reads as KIND_DRAIN there. A plain write's response then writes REPLIED in place of
FINISH or QUEUED whenever ``read_replied`` happens to be 0, and a KIND_DRAIN response would lose
its hold. Slot records never hold KIND_DRAIN, since the intake takes no slot for a dropped or
rejected command. REPLIED is read, but only through ``read_replied`` while a fused half's response
is staged, and then the read address is that half's partner, which is always the other half of the
pair. The mutant is equal at the ports only by that invariant on the partner fields, written by the
intake a cycle apart. At the fabric unit's ports the partner fields come from a free input, and the
checker gave no answer there (exit 2 after 689 s on one thread), nor at the top. A proof at the
fabric unit also needs that the intake takes only a FREE slot and that a decided response's slot
is SENT. Without them, a take could rewrite the kind of a slot whose plain response is being
decided, and the mutant's REPLIED would then belong to a fused half.

Slot invariants in the bench
----------------------------

The checker ``tb/nwp_slot_checker.sv`` is bound into ``nwp_fabric`` and reads the slot states of
its slot table. A broken invariant goes through the bench's own ``fail``, so the run ends with
BENCH FAIL, and each run prints its counts before the verdict::

    NOTE cycle 18444: slot invariants: 204 takes, 204 dones, 212 response decisions, 52 partner reads checked

=================================================================== ========================= ===========
Invariant                                                           Checked at                Proof of
=================================================================== ========================= ===========
The intake takes only a FREE slot                                   every take                29
No done arrives for a slot that is SENT or REPLIED                  every done                91, 98, 103
A decided response is PLAIN, FUA, COMPARE or FUSED_WRITE, and its   every staged response     29
slot is SENT
A fused half reads its partner, which is the other half of the      every staged fused half   29
pair and names this slot as its partner
=================================================================== ========================= ===========

The last two are also checked in the first cycle of a core reset, where the slot table still
writes the decision's outcome.

Sign-off's design check does not take a bench that reaches inside the design. With the checker
among design.json's bench files it fails::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/nwp_slot_checker.sv:71 bind nwp_fabric

So the checker is listed in ``tb/files.f`` alone, and ``make slot-invariants`` runs every run of
design.json's bench with it, in the simulator and in Verilator. It fails on a run without its pass
line or without its counts. Sign-off's own runs are the twelve they were, and they do not check
the invariants.

All 24 runs pass, twelve in the simulator and twelve in Verilator, with the same counts but for
one decision more in Verilator's reset run (72 against 71):

==================================  =======  =======  ==========  ==============
Run                                 Takes    Dones    Decisions   Partner reads
==================================  =======  =======  ==========  ==============
test=workload,seed=1                96       96       96          0
test=latency,seed=2                 24       24       24          8
test=fused,seed=3,then=duplicates   204      204      212         52
test=retry,seed=4                   56       56       56          2
test=reject,seed=5                  16       16       13          0
test=limits,seed=6                  463      463      463         6
test=reset,seed=7                   93       83       71 (72)     0
test=config,seed=8                  326      326      326         0
test=random,seed=9                  151      151      171         28
test=random,seed=10                 149      149      150         24
test=random,seed=13                 158      158      172         34
test=slots,seed=11                  2848     2848     2849        0
==================================  =======  =======  ==========  ==============

Over the twelve runs that is 4,584 takes, 4,574 dones, 4,603 decisions and 154 partner reads checked.

Each check was seen to fail once, in a copy of the tree with a fault written into its RTL by hand
(not kept), on ``+test=fused +seed=3 +then=duplicates`` in the simulator:

======================================================== ==================================================================
Fault in the copy                                        First error
======================================================== ==================================================================
a release writes FINISH in place of FREE                 ``slot 0: taken by the intake while its state is 6``
a take writes SENT in place of TAKEN                     ``slot 0: done of the write path while the slot's state is 4``
``stage_kind`` registered as KIND_DRAIN                  ``slot 0: response decided for a slot of kind 0``
a response matched without ``lookup_waiting``            ``slot 0: response decided while the slot's state is 6``
``stage_partner`` registered with bit 0 inverted         ``slot 8: partner slot 6 holds kind 1 with partner 0``
======================================================== ==================================================================

The partner fault also fails the same run in Verilator::

    BENCH FAIL 5 error(s); first: cycle 4963 (4725.252 ns): slot 8: partner slot 6 holds kind 1 with partner 0

Proofs at the unit's ports
--------------------------

``scripts/mutant_proof NUMBER DIR`` proves one mutant, and ``make -j 4 mutant-proofs`` all four,
one thread each, outside CI. The equivalence checker was seen not to answer here, so an open
formal tool stands in: Yosys builds a miter of the unit's RTL and the mutant's copy of it
(``tests/mutants/miter.ys``), and SymbiYosys proves it by k-induction at depth 2
(``tests/mutants/mutant_proof.sby``, smtbmc with Yices). A failed, undecided or timed-out proof
fails the script. The unit is the slot table for 91, 98 and 103. Mutant 29 sits in the fabric
unit's response decision, so its unit is the fabric unit with its slot table.

* Both copies start from zeros with reset asserted in the first cycle and ``scan_en`` held low.
  After that every input, reset included, is free but for the assumptions.
* The assumptions are the invariants of the table above, written as the checker tests them and
  bound into the original copy alone (``tests/mutants/slot_table_assumptions.sv`` and
  ``fabric_assumptions.sv``).
* Equal ports alone are not inductive, so the proof claims more. Every register of the two copies
  is equal in every cycle except the slot states, and of those only the classes that logic reads
  are compared (``tests/mutants/slot_classes.sv``): SENT and REPLIED at the slot table, and SENT
  and REPLIED of a fused half at the fabric unit, since there mutant 29 may leave a plain write
  REPLIED where the RTL has FINISH or QUEUED.
* Clock gates become enables on one clock. A read past the end of an array reads 0 in both
  copies, because the skid FIFO's read pointer could otherwise point past its six entries in a
  state that no run reaches and give a false difference. The fabric unit's own assertion on the
  staging buffer's read timing is left out, since that input is free here.

Note that an assumption at the unit is the invariant that the checker tests in simulation. It is
not proved at the top.

Each proof ran on one thread:

========= ================= ============== ================================================ =========
Mutant    Unit              Invariants     Result                                           Run time
========= ================= ============== ================================================ =========
91        slot table        assumed        PASS, k-induction at depth 2                     76 s
98        slot table        assumed        PASS                                             77 s
103       slot table        assumed        PASS                                             70 s
29        fabric unit       assumed        PASS                                             1,196 s
91        slot table        left out       FAIL at depth 4                                  62 s
29        fabric unit       left out       UNKNOWN, the induction step fails                80 s
========= ================= ============== ================================================ =========

With its invariant left out (``DEPTH=4 scripts/mutant_proof 91 DIR free``) the proof of mutant 91
fails as the equivalence checker did. The counterexample sends a pair whose partner is slot 63,
gives a done for slot 63 in the next cycle, and slot 63 is SENT in the mutant alone a cycle later.
With the fabric unit's invariants left out, the induction step of mutant 29 fails on the slot
classes and on the resend set, and the proof ends undecided, which the script counts as a failure.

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
     - equal at the slot table's ports with the done invariant assumed
     - ``scripts/mutant_proof 91 DIR``
     - 76 s
     - ``u_fabric.u_slot_table.state[63][2:0]``: TAKEN in place of HELD, QUEUED or FINISH, a
       label of the slot's step that no logic reads
   * - 98
     - done write of slot 99 lost
     - as 91
     - ``scripts/mutant_proof 98 DIR``
     - 77 s
     - ``u_fabric.u_slot_table.state[99][2:0]``, as 91
   * - 103
     - reset term of slot 118's done write stuck at 0
     - as 91
     - ``scripts/mutant_proof 103 DIR``
     - 70 s
     - ``u_fabric.u_slot_table.state[118][2:0]``, as 91
   * - 29
     - ``stage_kind[0]`` inverted in the ``reply_hold`` decode
     - equal at the fabric unit's ports with the take, decision and partner invariants assumed
     - ``scripts/mutant_proof 29 DIR``
     - 1,196 s
     - none: REPLIED is read, for a fused half's partner

Earlier runs of the equivalence checker took 3 threads. At the top each one ended with no answer
(exit 2) when its search for a relation between the two designs' registers had used its share of
the 1,800 s budget, about 1,170 s. A first run for mutant 91 with a budget of 3,600 s (2 threads)
gave up the same way after 2,256 s. A look at what stayed open for mutant 91 showed 117,717 of
117,720 goals proved under the checker's relation, and the three left were the next state of
``state[63]``, which fail only in states that the relation allows but that the checker could not
show to be unreachable. The proofs above give the prover that relation by hand.

What stays open
---------------

The four proofs rest on the invariants, which hold in every run of the bench but are not proved
at the top. Sign-off's draw still counts 29, 91, 98 and 103 as survivors, 29 of 30 and 17 of 20
caught, within its bars. Its own bench runs do not check the invariants, because the checker may
not stand in design.json's bench. The proofs start from zeros with reset asserted, as sign-off's
draw does, and read x as 0. The Verilator build of ``make slot-invariants`` took 890 s on two
threads, so it stays outside CI, and the proof of mutant 29 needs 20 of its 30 minutes.

The RTL is frozen, so we changed nothing in it. We did not run the whole sign-off, nor its
mutants and coverage checks, whose bench is unchanged but for the counters that the checker
fills. ``signoff run signoff/nwp.toml --only lock,design,bench`` passes on the tree with the
changes, the bench with 16 of 16 items in 131 s. The ECO bench patches still apply, and
``make eco1-test`` and ``make eco2-test`` each pass 16 of 16 bench items, in 134 s and 154 s.

Survivors of the ECO 1 revision
-------------------------------

Sign-off's draw on the ECO 1 revision's RTL (R31 and, before the mend, R26) caught 28 of 30 and
17 of 20, within its bars. Besides 91, 98 and 103 above, two survivors lie in ECO 1's change to
the poster's credit check, ``nwp_poster.sv`` in the patched tree:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect, read from the RTL and not simulated
   * - 19
     - ``!mask[i] || (a[i] ^ b[i] ^ carry[i]) == c[i]`` stuck at 1 in ``sum_equals``, in the logic of
       ``cq_second_full``
     - the second CQ entry is taken as full in some states where it is free, so a completion is held
       back
   * - 22
     - ``cq_second_full[1]`` stuck at 1 in ``lane_same && cq_second_full[1]``
     - lane 1 never posts on lane 0's queue in the same beat, so its completion goes a beat later

Mutant 19 ignores bit 1 of that comparison for lane 1, so in a 4-entry CQ lane 1 sees one free
entry whenever CQ tail and head have the same parity, the empty CQ included. Both mutants hold a
completion back by one beat, and the poster then posts it on lane 0. The credit run counted the
beats in which both completions of queue 3 went out together but did not check them, so a beat's
delay passed.

The credit run now checks the example of the interface specification (Late changes, ECO 1): with
three free entries, a local completion and a remote or error completion of one queue that arrive
together go out in one beat, the other one on lane 0 and the local one on lane 1. On the ECO 1
tree with the new check, ``signoff run signoff/nwp_eco1.toml --only design,bench,mutants -j 3``
passes, the bench 16 of 16 in 322 s and the mutants in 916 s. The draw is the same, and the credit
run catches both::

    19,all,caught,"test=credit,seed=12",...nwp_poster.sv:75: '!mask[i] || (a[i] ^ b[i] ^ carry[i]) == c[i]' stuck at 1 ...
    22,all,caught,"test=credit,seed=12",...nwp_poster.sv:191: u_poster.cq_second_full[1] stuck at 1 ...

Mutant 19's run fails with::

    BENCH FAIL 1 error(s); first: cycle 11867 (11297.860 ns): remote completion of command 79 (queue 3, ...)
        and local completion of command 78 (queue 3, ...) arrived together on a CQ with 3 free entries
        and went out on lane 0 at cycle 11781 and lane 0 at cycle 11782, expected one beat with the
        remote one on lane 0

The ECO 1 draw now catches 30 of 30 and 17 of 20, and its survivors are 91, 98 and 103 above.
On the tree with both ECOs, ``signoff run signoff/nwp_eco2.toml --only design,bench,mutants,coverage
-j 3`` passes with the same result (bench 16 of 16, coverage 100% of lines and 99.3% of branches,
mutants 30 of 30 and 17 of 20, 19 and 22 caught by the credit run). The check is in the bench
alone. The release run R33 ran at commit 3aed6bd, before it was added.
