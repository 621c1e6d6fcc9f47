R33: the release run of the mended RTL
======================================

The three RTL faults were mended in commit c184512 and the base was laid out again (R30c). The base
and ECO 1 then passed their whole sign-offs (R30c, R31), and the revision with both ECOs failed only
the frozen check on a stale list of allowed changes (R32). With that list corrected and
``signoff/pending`` emptied (commit 3aed6bd), R33 is the release run of that commit: a fresh clone
in ``/work`` ran ``make signoff THREADS=8`` with an empty build folder and sign-off's release bars,
from 07:09 to 12:10, in 5 h 1 min of wall time, and exited 0. The verdict lines::

    SIGNOFF PASS nwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nwp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - flow to the base's final database, hand-off views and own checks
     - 07:09 to 07:27
     - final DEF sha256 a4a74b81..., as R30c; router markers 0; floorplan check, scan flush,
       four-state check and equivalence pass
   * - ECO 1 and ECO 2 builds and checks, beside the base's whole run
     - 07:27 to 08:09
     - DEFs sha256 d8b7ab7b... and 67411a14..., as R31 and R32, both EQUIVALENT, 17 chains flushed
       on each
   * - base whole sign-off, ``--release``, eight jobs
     - 07:27 to 09:05
     - SIGNOFF PASS nwp: 29 passed
   * - ECO 1 whole sign-off, ``--release``
     - 09:05 to 10:35
     - SIGNOFF PASS nwp_eco1: 30 passed
   * - ECO 2 whole sign-off, ``--release``
     - 10:35 to 12:10
     - SIGNOFF PASS nwp_eco2: 30 passed, frozen 6 of 6 items with 0 changes outside the list

Each ``report.json`` marks the run as a release (``"release": true``). The three DEFs are the
files of R30c, R31 and R32 byte for byte, so the figures are theirs, and they match
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - Both ECOs
   * - setup WNS ``func`` at SS / TT / FF
     - +51.5 / +210.7 / +284.1 ps
     - +13.9 / +208.9 / +284.1 ps
     - +13.9 / +205.1 / +266.5 ps
   * - hold WNS at SS / FF
     - +21.6 / +7.4 ps
     - +21.0 / +7.4 ps
     - +21.5 / +7.6 ps
   * - cells after synthesis
     - 85,360
     - 84,941
     - 84,995
   * - ECO cells added, moved, and frozen changes
     - n/a
     - 33, 0, 0
     - 140 (3 flops), 0, 0
   * - static IR drop VDD, power at TT
     - 2.40%, 164.6 mW
     - 2.40%, 164.6 mW
     - 2.41%, 164.7 mW
   * - mutants caught, all and control
     - 96.7%, 85%
     - 93.3%, 85%
     - 93.3%, 85%

The release target builds the base's hand-off views on the way (``build/flow/handoff``). The views
of the revision with both ECOs were built afterwards in the same clone (``make eco2-handoff``, 68 s),
and the abstract check passed (65 supply shapes on M9 open from above).

The mutant figures of both ECO revisions are those of the bench at commit 3aed6bd. Commit ef83607
then added a check to the ECO 1 bench's credit run, which catches survivors 19 and 22, so each ECO
draw catches 30 of 30 and 17 of 20 (``runs/mutant_survivors.rst``). That change is to the bench
alone, but it is part of both ECO trees, so the ECO builds depend on it. On ef83607 the working
tree's build rebuilt both ECO revisions (``make eco1 eco2``) to the same DEFs, d8b7ab7b... and
67411a14..., and ``make eco1-checks eco2-checks`` passed: both netlists EQUIVALENT, 17 chains
flushed on each, and the four-state check. Sign-off's design, bench, coverage and mutants checks
passed on both trees of that commit. The whole release run was not repeated on ef83607.

Not checked
-----------

- Peak memory was not recorded in this run.
- DRC ran on sign-off's default draw of 188 of the 936 windows for each revision.
