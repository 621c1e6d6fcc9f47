R24: a release run from a fresh clone, stopped by a time-out in the base's timing audit
========================================================================================

R24 was the first release run. A fresh clone of commit e7f8517 in an empty folder ran ``make
signoff THREADS=8``, which builds the base to GDS, runs its hand-off views and the project's own
checks, and then its whole sign-off, before it goes on to the two ECO revisions. It stopped after
2 h 39 min, at the end of the base's sign-off, with ``SIGNOFF FAIL``::

    ERROR sdc          0 of 1 items passed, 6720 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 6720 s
    ERROR clocks       0 of 1 items passed, 6720 s
    ERROR constrained  0 of 1 items passed, 6720 s
    FAIL  record       13 of 14 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL nwp (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record

The four checks share one run of the layout tool, the audit of the ``func`` mode at SS, and the
record check failed only because that run left its four figures unmeasured. Every other check of
the base passed, and its figures are those of R21 to the last digit (setup +66.0 ps at SS, hold
+5.0 ps at FF, 164.8 mW, 2.32% IR drop on VDD, 0 DRC markers beyond the stock rules).

Cause
-----

The audit times each input port in turn on one thread. Its table showed 836 of the 1,007 ports
done when the time-out struck. It started 38 minutes into the run, while the working tree on the
same machine rebuilt both ECO revisions and ran sign-off's parasitics on the ECO 1 database (load
average up to 10 on 15 cores). R21 and R23a, with the machine otherwise idle, passed the same
checks. The audit is therefore close to the default time-out on this design, and slower on a busy
machine. Sign-off allows a larger design more time with ``patience``, so the three configurations
now set ``patience = 6`` (commit 23e16e8). No check or limit changed.

What the run showed
-------------------

The flow rebuilt from the committed files gave a final DEF byte-identical to the working tree's
(sha256 461b1bd7...). The ECO 1 stage, built from it in the working tree, gave a DEF identical to
the one that R23a signed off (sha256 33f6e2a5...). ``make ci`` on the working tree, from an empty
build folder and beside the release run's flow, passed in 33 min 23 s.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time
   * - base flow to GDS, hand-off views and own checks
     - 29 min
   * - base whole sign-off
     - 2 h 10 min (to the time-out's verdict)

Not run: the ECO stages and the whole sign-off of both ECO revisions in the clone. Those were
signed off from the working tree instead (R25, R26), and the release run is still to be made.
