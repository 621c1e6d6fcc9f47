R27: a second release run, stopped at the base, and the ECO builds moved beside the base's sign-off
===================================================================================================

R27 was the second release run. A fresh clone of commit 7ceaea3 ran ``make signoff THREADS=8``. The flow and the project's own
checks took 28 minutes, and the base's whole sign-off started at 17:16. A script meant to restart
the ECO steps with more sign-off jobs once the base's verdict appeared matched the verdict line of
the flow's own parasitics run (``SIGNOFF PARTIAL nwp``) instead, and stopped make after 2 h 15 min.
By then 22 of the base's checks had passed, the last being gatesim (24 of 24 items, at 4,606 s), and
none had failed. Only drc, mutants and the timing audit were still running. That script was not
part of the project, and it was not used again.

R27b
----

The clone's build was then used as it stood. The base's whole sign-off ran again on it with eight
jobs (``signoff run signoff/nwp.toml -j 8``) and ended ``SIGNOFF PASS nwp: 29 passed`` after
95 min, against 2 h 10 min for the same run on four jobs in R24. Used memory on the machine peaked
at 28.2 GB (24 GB on four jobs). Every figure equals R21's::

    PASS  parasitics   3 of 3 items passed, 1976 s
    PASS  slack        42 of 42 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 3959 s
    PASS  mutants      2 of 2 items passed, 4075 s
    PASS  sdc          21 of 21 items passed, 5666 s
    SIGNOFF PASS nwp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The timing audit of the ``func`` mode at SS started when extraction ended (33 min) and took 61 min
on one thread. It is the longest path of a whole run, and more jobs do not shorten it.

Both ECO revisions were then built in the clone with the make targets of commit 7ceaea3. Their
final DEFs equal the ones that R26 and R25 signed off, byte for byte (sha256 33f6e2a5... for ECO 1
and 34d908b2... for both ECOs), as the base's equals R21's (461b1bd7...).

ECO 1's whole sign-off then ran on the clone's build with eight jobs (``signoff run
signoff/nwp_eco1.toml -j 8``) and ended ``SIGNOFF PASS nwp_eco1: 30 passed`` after 77 min, with
R26's figures (setup +19.4 ps at SS in ``func``, hold +5.0 ps at FF, 35 cells added and none
moved, 2.32% IR drop, 164.8 mW, mutants 93.3% and 85%). Used memory peaked at 40.5 GB while a
CI run from a fresh clone and the ECO builds below ran beside it. ECO 2's whole run was not made
on the clone, for lack of time in the session.

A fault of the release target
-----------------------------

Building ECO 2 in the clone failed at the parasitics run of ECO 1's final design::

    ERROR parasitics   0 of 1 items passed, 0 s
            error run: design: there is no file build/eco1/design.json

A revision's design description (its patched file list, with paths from the project's root) was
made only by the bench target ``eco1-test``. The working tree always had it from CI, but a fresh
clone running ``make signoff`` has not run that target, so both ECO sign-off runs would have failed
the same way. Each revision's sign-off and parasitics rules now depend on it.

Release target, changed
-----------------------

With R27b's times, the release run as it stood would take about 6 h: the flow 28 min, then three
whole runs of about 95 min each with the ECO builds and checks between them. The target now runs
in this order (commit 5722292):

1. The flow to the base's final database.
2. The base's own checks and whole sign-off, and beside them the builds and own checks of both
   ECO revisions, at four threads and four sign-off jobs.
3. ECO 1's whole sign-off, then ECO 2's, one at a time.

For step 2, each ECO stage now reads a parasitics run of its own start design
(``build/flow/final_signoff`` for ECO 1, ``build/eco1/final_signoff`` for ECO 2), instead of the
folder of its start's whole run, so it need not wait for that run. Such a run took about 20 min and
10 GB beside R27b's base run. Two whole runs side by side stay ruled out (44.7 GB in R26's first
attempt). The content stamps are now written under a temporary name of each shell, because two
makes check the flow's stamps at once. The expected time of the release run is about 5 h 15 min: 28 min of flow and three whole runs of 95 min, with the ECO builds and checks (about 80 min) inside the base's run.

Checked, and not checked
------------------------

The background part of the new target was run alone in the working tree (``make eco1 eco1-checks
build/eco1/design.json eco2 eco2-checks build/eco2/design.json THREADS=4 SIGNOFF_JOBS=4``, 41 min,
beside the ECO 1 run above). Both ECO stages read the new parasitics runs and still gave the
signed-off DEFs byte for byte (33f6e2a5... and 34d908b2...). Both final netlists were proved
equal to their patched RTL (``Verdict: EQUIVALENT (exit 0)``), and the scan flush (17 chains) and
the four-state check passed on both. Used memory peaked at 37.7 GB with ECO 1's whole run on eight
jobs beside it. CI (``.ci/run``) passed on a fresh clone of commit 9db47d9 in 27 min, with the
new stamp rule.

The whole target was not run from a fresh clone after the change, nor the base's whole run
together with the ECO builds. That is the release run still to be made, and ``signoff/pending``
keeps ``release_run``.
