R28: the release run, SIGNOFF PASS on all three revisions
=========================================================

R28 is the first release run to finish. A fresh clone of commit b18d17d in ``/work`` ran
``make signoff THREADS=8`` with an empty build folder, from 22:47 to 01:26, in 2 h 39 min of wall
time. It rebuilt the base to GDS, built both ECO revisions from their patches, ran the project's
own checks and the whole sign-off of each revision, and exited 0. The machine had been replaced
since R27, and every step ran about twice as fast with the same tool versions (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - flow to the base's final database and its parasitics runs
     - 22:47 to 22:59
     - final DEF sha256 461b1bd7..., as R21
   * - base: hand-off views and own checks
     - to 22:59
     - router markers 0, setup +56.4 ps at SS and hold +5.3 ps at FF on the layout tool's extraction, scan flush and four-state check pass, floorplan check pass
   * - ECO 1 and ECO 2 builds and checks, beside the base's whole run
     - 22:59 to 23:25
     - DEFs sha256 33f6e2a5... and 34d908b2..., both EQUIVALENT, 17 chains flushed on each, four-state check pass
   * - base whole sign-off, eight jobs
     - 22:59 to 23:46
     - SIGNOFF PASS nwp: 29 passed
   * - ECO 1 whole sign-off
     - 23:46 to 00:35
     - SIGNOFF PASS nwp_eco1: 30 passed
   * - ECO 2 whole sign-off
     - 00:35 to 01:26
     - SIGNOFF PASS nwp_eco2: 30 passed

The three final DEFs are byte-identical to the ones that R21, R26 and R25 signed off, so the
figures agree with those runs to the last digit. The verdict lines::

    SIGNOFF PASS nwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures from the three ``report.json`` files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - Both ECOs
   * - setup WNS, ``func`` at SS / TT / FF (ps)
     - +66.0 / +223.3 / +287.0
     - +19.4 / +223.0 / +287.6
     - +19.4 / +220.8 / +288.0
   * - setup WNS, ``shift`` at SS / TT / FF (ps)
     - +313.3 / +509.2 / +611.8
     - +313.3 / +509.2 / +611.8
     - +312.9 / +509.1 / +611.7
   * - hold WNS, both modes, at SS / TT / FF (ps)
     - +16.6 / +11.9 / +5.0
     - +16.6 / +11.9 / +5.0
     - +16.6 / +11.9 / +5.0
   * - cells after synthesis
     - 84,912
     - 84,939
     - 84,836
   * - ECO cells added (goal <= 200), frozen changes
     - n/a
     - 35, 0
     - 165, 0
   * - power at TT, IR drop VDD / VSS
     - 164.8 mW, 2.32% / 1.55%
     - 164.8 mW, 2.32% / 1.55%
     - 164.8 mW, 2.32% / 1.55%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - bench: throughput, local and remote latency
     - 98.5%, 6, 7
     - 98.5%, 6, 7
     - 98.5%, 6, 7

The timing audit (checks sdc, clocks, constrained and exceptions) is still the longest part of each
whole run, 47 to 51 min in all here. Used memory on the machine, sampled each minute, peaked at
34.2 GB, while the base's whole run and the ECO builds ran together.

What was not run
----------------

The whole runs of R28 used sign-off's ordinary bars, not ``--release``. The command also has
release bars, under which an open item fails, and ``signoff/pending`` still held the row
``release_run`` while R28 ran. That row is removed now that R28 has passed, and ``make signoff``
applies the release bars to its whole runs from the commit after b18d17d on. The run with those
bars is R29 (``r29_release_run.rst``), which passed. R28 also did not write its figures to ``runs/signoff.csv`` (no
``--record``), so the last rows there stay those of R21, R25 and R26.

The listed weaknesses stand as before: the SRAM figures are estimates from typical-only views, the
DRC deck ran on 188 of 936 windows, the ECO stage's own hold figure comes from a two-corner session,
the ECO 2 bench runs 12 seeds, and the slot invariants behind mutants 29, 91, 98 and 103 are checked
in simulation and not proved at the top.
