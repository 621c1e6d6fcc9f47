R20: fused pair latency, RTL change after freeze, and the whole sign-off run again
=================================================================================

The latency test printed a note for a fused pair whose two answers arrive on consecutive cycles:
its completions came 10 and 11 cycles after the later answer, against 6 and 7 for a single
command, and the item stood in ``signoff/pending`` as ``pair_remote_latency``. The
specification fixes the latency from a remote response to its completion at 7 cycles at most, so
we treated it as a miss and changed the RTL (commit 10a44b8).

Cause and fix
-------------

The fabric unit's context read port serves one read a cycle. A response in the lookup stage
reads its own context, and a half of a pair in the response stage reads its partner's. When the
second answer of a pair arrives while the first is in the response stage, the port reads the
partner, and that partner is the arriving answer itself. The read fetched the right data, but it
was not counted as the arriving answer's own read, so one cycle later that answer found no
context of its own, could not complete the pair directly and went through the completion
sequencer, which reads the slot records and both contexts again.

The partner read now counts as the next response's own read when the next response is the
partner (``stage_context`` and ``context_first.own`` in ``rtl/nwp_fabric.sv``). The pair then
completes directly, its later half first. The latency test now puts both orders of consecutive
answers into ``FIGURE remote_latency_cycles``:

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench
     - remote latency figure (cycles)
   * - 599c7c4 (frozen)
     - new test
     - 11, over the goal of 7
   * - 10a44b8
     - new test
     - 7

The old RTL with the new test was run once with ``signoff run --only lock,design,bench``, to
see the test fail. Coverage stayed at 100% of lines and 99.3% of branches, and the mutant draw
left the same five survivors that ``r18_whole_signoff.rst`` describes.

Layout and sign-off
-------------------

The whole flow ran again from synthesis (``make check-route handoff scan-flush xcheck
check-floorplan equiv skew picture THREADS=8``), then ``signoff run signoff/nwp.toml -j 4
--record``, which took 73 minutes and passed::

    PASS  slack        42 of 42 items passed, 1583 s
    PASS  ir           2 of 2 items passed, 2408 s
    PASS  drc          3 of 3 items passed, 4299 s
    PASS  mutants      2 of 2 items passed, 4442 s
    SIGNOFF PASS nwp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The new netlist placed differently, and the worst setup path at SS is now in the fabric unit's
response stage (``stage_valid`` through the reply decision to a slot's state), not touched by the
change. The layout tool's own view of the final design read +34.2 ps there, and sign-off +51.7 ps.
The hold ECO added 413 cells where R19's added 1,116.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - standard cells after synthesis
     - 84,584
     - 84,845
   * - setup WNS at SS, func and shift (ps)
     - +75.1, +299.3
     - +51.7, +283.2
   * - setup WNS at TT, func (ps)
     - +209.2
     - +216.8
   * - setup WNS at FF, func and shift (ps)
     - +270.4, +611.5
     - +281.5, +597.1
   * - hold WNS at SS, TT and FF, both modes (ps)
     - +23.7, +13.4, +7.2
     - +23.9, +13.9, +7.9
   * - TNS, setup and hold
     - 0
     - 0
   * - poster loop, placed setup slack (ps)
     - +78.2
     - +74.2
   * - hold cells added by the ECO stage
     - 1,116
     - 413
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - DRC rules beyond the stock ones
     - 0
     - 0 (146,272 stock markers in 188 of 936 windows)
   * - static IR drop, VDD and VSS
     - 2.34%, 1.78%
     - 2.24%, 1.79%
   * - power at TT (mW)
     - 164.0
     - 163.8
   * - port register skew at SS, ``clk`` (ps)
     - 19.3
     - 15.9
   * - clock slew at TT (ps)
     - 48.4
     - 46.8
   * - clock insertion at SS and FF, ``clk`` (ps)
     - 270.3 to 320.1, 161.0 to 199.6
     - 268.2 to 310.9, 159.9 to 189.0
   * - placed cells, cell area
     - 102,386, 17,869 um²
     - 102,495, 17,842 um²
   * - utilization of the L's core, placed and routed
     - 61.1%, 62.8%
     - 61.2%, 62.7%
   * - SLVT share
     - 2.93%
     - 1.09%
   * - signal wire (m)
     - 1.20
     - 1.19

The project's own checks passed on the final design: the scan flush through all 17 chains, the
four-state reset check, the floorplan check, and the equivalence of the final netlist with the
RTL. The power and IR drop include the specification's SRAM powers (121.0 mW in all), and paths
through the SRAMs rest on typical-only views, so those figures are estimates. ``signoff/pending``
is now empty.
