R25 and R26: both ECO revisions through the whole sign-off
==========================================================

After R23b's three fixes and R24's longer time-out, the working tree rebuilt the base, ECO 1 and
ECO 2 from the committed files (commit e7f8517 for every build input), and sign-off ran on each ECO
revision with the settings of commit 23e16e8. The base DEF (sha256 461b1bd7...) is the one that
R24 rebuilt in its fresh clone, and ECO 1's (sha256 33f6e2a5...) the one of R23a.

R25 is the revision with both ECOs (``signoff run signoff/nwp_eco2.toml -j 4 --record``,
129 min). It ended ``SIGNOFF PASS nwp_eco2: 29 passed``, with frozen, equiv and goals among them::

    PASS  frozen       6 of 6 items passed, 526 s
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 1718 s
    PASS  electrical   13 of 13 items passed, 2073 s
    PASS  slack        42 of 42 items passed, 2081 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS nwp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The three exceptions of the clock tree are the new flops on their leaves, and the twelve of the
placement are the start cells that the patch left driving nothing and removed. The worst slew is
now 271 ps at ``eco2_286/C1`` against 320 ps, and no input port meets logic beside its buffer.

R26 is the ECO 1 revision (``signoff run signoff/nwp_eco1.toml -j 4 --record``). A first attempt
ran beside R25 and was stopped after 39 minutes, when the two runs together left less than 3 GB of
memory free (peak 44.7 GB of 47). R26 was then started again while R25 finished its last checks, and ended ``SIGNOFF PASS nwp_eco1: 29 passed`` after 128 min, its gate simulation passing 24 of 24 items with the bench fix of R23.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R21)
     - ECO 1 revision (R26)
     - Both ECOs (R25)
   * - cells added, moved, removed (goal: added plus moved <= 200)
     - n/a
     - 35, 0, 0
     - 165 (3 flops), 0, 12
   * - spares used
     - n/a
     - none
     - none
   * - nets routed again
     - n/a
     - 71 (sign-off's count; 70 by the stage)
     - 352 (against the base)
   * - setup WNS ``func``, SS / TT / FF
     - +66.0 / +223.3 / +287.0 ps
     - +19.4 / +223.0 / +287.6 ps
     - +19.4 / +220.8 / +288.0 ps
   * - setup WNS ``shift``, SS / TT / FF
     - +313.3 / +509.2 / +611.8 ps
     - +313.3 / +509.2 / +611.8 ps
     - +312.9 / +509.1 / +611.7 ps
   * - hold WNS, both modes, SS / TT / FF
     - +16.6 / +11.9 / +5.0 ps
     - +16.6 / +11.9 / +5.0 ps
     - +16.6 / +11.9 / +5.0 ps
   * - poster loop at SS, sign-off's SPEF (``make loop``)
     - +76.9 ps
     - +19.3 ps
     - +19.3 ps
   * - static IR drop VDD, power at TT
     - 2.32%, 164.8 mW
     - 2.32%, 164.8 mW
     - 2.32%, 164.8 mW
   * - bench: throughput, local and remote latency
     - 98.5%, 6, 7 cycles
     - 98.5%, 6, 7 cycles
     - 98.5%, 6, 7 cycles
   * - mutants caught, all and control
     - 96.7%, 85%
     - 93.3%, 85%
     - 93.3%, 85%
   * - final netlist against the patched RTL (``make eco1-checks``, ``make eco2-checks``)
     - n/a
     - equal (R23)
     - equal (1 min)
   * - scan flush, four-state reset check
     - pass, pass
     - pass, pass (R23)
     - pass (17 chains, 1,658 to 1,818 flops), pass
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The ECO 2 figures of setup and hold equal ECO 1's to within a picosecond, because the new logic of
ECO 2 sits in the ring node and the intake, away from the poster loop. The mutant draw runs on each
revision's patched RTL and bench, so its figures differ a little from the base's.

Not run: the release run (``make signoff`` from a fresh clone through all three revisions), which
takes about six hours on this machine.
