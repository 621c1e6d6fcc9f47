R29: the release run at sign-off's release bars
===============================================

R28 passed every revision with sign-off's ordinary bars. The command's ``--release`` bars, under
which an open item fails, were then added to ``make signoff``, and ``signoff/pending`` was emptied
(commit e058fa4). R29 is the release run of that commit: a fresh clone in ``/work`` ran
``make signoff THREADS=8`` with an empty build folder, from 01:31 to 04:16, in 2 h 44 min of wall time,
and exited 0. The verdict lines::

    SIGNOFF PASS nwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit e058fa4 is tagged v1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - flow to the base's final database, hand-off views and own checks
     - 01:31 to 01:43
     - final DEF sha256 461b1bd7..., as R21 and R28
   * - ECO 1 and ECO 2 builds and checks, beside the base's whole run
     - 01:43 to 02:07
     - DEFs sha256 33f6e2a5... and 34d908b2..., both EQUIVALENT, 17 chains flushed on each
   * - base whole sign-off, ``--release``, eight jobs
     - 01:43 to 02:31
     - SIGNOFF PASS nwp: 29 passed
   * - ECO 1 whole sign-off, ``--release``
     - 02:31 to 03:23
     - SIGNOFF PASS nwp_eco1: 30 passed
   * - ECO 2 whole sign-off, ``--release``
     - 03:23 to 04:15
     - SIGNOFF PASS nwp_eco2: 30 passed

Each ``report.json`` marks the run as a release (``"release": true``). The figures are R28's to
the last digit, because the three DEFs are the same files: setup +66.0 ps at SS in ``func`` for
the base and +19.4 ps for both ECO revisions, hold +5.0 ps at FF, 35 and 165 ECO cells with no
frozen change, 164.8 mW and 2.32% IR drop. Used memory peaked at 37.4 GB, while the base's run and
the ECO builds went together.

The release target builds the base's hand-off views on the way (``build/flow/handoff``). The views
of the revision with both ECOs are not part of it, so ``make eco2-handoff`` was run afterwards in
the same clone: it wrote the GDS, LEF, netlist, SDC of both modes and Liberty and SPEF at SS and FF
in 36 s, and the abstract check passed (65 supply shapes on M9 open from above).

More DRC windows
----------------

Sign-off's DRC deck runs on 188 of the die's 936 windows, drawn by a seed. Beside R29's ECO runs,
the deck ran again on the base's GDS of R28's clone (built from the same DEF) with other draws, each as its own
``signoff run signoff/nwp.toml --only drc --seed N -j 4``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
   * - default (R29's whole run)
     - 188
     - PASS, 0 markers outside the stock rules
   * - 2
     - 188
     - PASS, 0 markers outside the stock rules (1504 s)
   * - 3
     - 188
     - PASS, 0 markers outside the stock rules (1556 s)
   * - 4
     - 188
     - PASS, 0 markers outside the stock rules (1677 s)
   * - 5
     - 188
     - PASS, 0 markers outside the stock rules (1648 s)

The draws overlap, so together they still cover only part of the die, and the windows that no draw
reached are not checked. The ECO revisions' GDS had only the default draw.
