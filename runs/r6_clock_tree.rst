R6, R7: clock trees and the SRAM clock pins
===========================================

Both trees are built in ``flow/cts.tcl`` from the clock pins in the south gap between banks 2 and
3. The tree buffers are BUFx4f, BUFx6f, BUFx8 and BUFx12f in LVT with a BUFx16f root, no
inverters, a skew bound of 40 ps (port registers must stay within 30 ps of the mean arrival) and
a slew aim of 60 ps at the register clock pins at SS. Clock wires are estimated as M5 (19 ohm/um)
in place of the platform's 51 ohm/um. Setup is then repaired at SS and hold at FF, both corners
in one session, with the SDC read again once ``::clock_tree_built`` is set.

R6: SRAMs on the register leaves
--------------------------------

The SRAM clock pins were taken off before the tree and each put on the nearest ungated register
leaf afterwards. Hold at FF then failed at 5,314 endpoints before repair, 2,347 of them SRAM
inputs:

============================ ========== ==========
Endpoints at FF              Count      Worst
============================ ========== ==========
SRAM ``wd_in``               2,172      -80.9 ps
SRAM ``addr_in``             139        -65.8 ps
SRAM ``ce_in``, ``we_in``    36         -47.1 ps
scan inputs (SI)             2,563      -30.9 ps
data inputs (D)              404        -29.4 ps
============================ ========== ==========

The worst path shows the cause. An SRAM clock pin loads 25 fF, about as much as a leaf of 20
registers, so the leaf that took it slowed down (65 ps of slew at the pin), and the SRAM became
the latest sink of the tree::

     23   41.95   64.96   38.92  207.25 ^ clkbuf_leaf_55_clk/Y (BUFx4f_ASAP7_75t_L)
                  52.60   10.20  217.45 ^ u_buffer.g_bank[1].u_sram_lo.u_macro/clk (fakeram_256x128)

against 161.3 ps at the bank register that launches the data. Hold repair stopped at its
default limit of 20% of the cells (RSZ-0508, 20,795 buffers) with -22.6 ps left on ring inputs.

R7: a leaf buffer for each SRAM
-------------------------------

Each SRAM now gets a BUFx6f of its own, fed from the net that feeds the nearest register leaf,
so that it sits at the leaf level with the registers. The SRAM inputs keep 10 ps of hold margin
on top of the clock's 8 ps (``set_clock_uncertainty -hold 18`` on the SRAM clock pins, in the flow
only), and hold repair may add buffers up to 40% of the cells.

============================== =============== ===============
At the clock tree              R6              R7
============================== =============== ===============
SRAM hold margin               20 ps           10 ps
hold at FF before repair       -80.9 ps        -49.2 ps
hold TNS at FF before repair   -139.8 ns       -68.9 ns
hold buffers                   20,795 (limit)  17,140
hold at FF after repair        -22.6 ps        +2.4 ps
setup at SS after repair       +43.3 ps        +35.4 ps
============================== =============== ===============

The netlist was synthesized again between the two runs (84,813 to 84,602 cells), so the counts
compare closely but not exactly. On the final floorplan (R11, R12) the same script gives
-58.1 ps before repair, 18,396 hold buffers, and +41.4 ps setup and +4.9 ps hold after it. Most
of the hold buffers still sit ahead of the SRAM inputs and on the scan chains' short paths.
Clocking the SRAMs one level early would save most of the first kind, since the SRAM inputs keep
over 500 ps of setup slack at SS in R12, and the paths from their outputs over 400 ps.

Skew and insertion delay
------------------------

``scripts/clock_skew.tcl`` (``make skew``) measures one corner a session. It was seen to fail on
the placed database, which has no tree::

   Error: clock_skew.tcl, 46 clock skew: clk drives 14927 pins straight from its port, so no tree stands at place

Before that check existed it printed 21.5 ns of "insertion" there, from the timer propagating the
clock through one net of 14,927 pins. Figures of R12, without derates, over every register and
SRAM clock pin (clock gates left out), in ps:

========= ====== ============= ========================= ======= ==============
Clock     Corner Stage         Insertion min/mean/max    Spread  Related skew
========= ====== ============= ========================= ======= ==============
clk       SS     clock tree    278.2 / 293.4 / 308.8     30.6    170.7
clk       TT     clock tree    209.1 / 221.5 / 236.7     27.6    132.5
clk       FF     clock tree    171.7 / 182.4 / 197.6     26.0    111.5
clk       SS     global route  291.9 / 313.1 / 335.4     43.5    176.4
clk       TT     global route  223.3 / 239.5 / 259.5     36.2    138.5
clk       FF     global route  184.5 / 199.0 / 218.2     33.7    117.6
clk       SS     routed        266.4 / 282.9 / 303.9     37.6    164.6
clk       TT     routed        198.6 / 213.2 / 227.9     29.3    128.3
clk       FF     routed        161.5 / 175.4 / 189.2     27.8    108.4
ring_clk  SS     clock tree    194.7 / 198.2 / 200.6     5.9     51.8
ring_clk  TT     clock tree    145.9 / 151.3 / 155.1     9.2     48.9
ring_clk  FF     clock tree    118.9 / 125.6 / 130.1     11.3    48.6
ring_clk  SS     global route  226.9 / 232.0 / 239.5     12.6    55.6
ring_clk  TT     global route  175.2 / 180.4 / 189.1     13.8    49.7
ring_clk  FF     global route  146.0 / 152.1 / 161.2     15.2    48.6
ring_clk  SS     routed        182.1 / 188.2 / 191.2     9.2     51.7
ring_clk  TT     routed        137.5 / 143.2 / 146.3     8.8     47.7
ring_clk  FF     routed        112.3 / 118.5 / 122.2     9.9     46.9
========= ====== ============= ========================= ======= ==============

The clock-tree figures use placement estimates, the global-route figures the routes' estimates,
and the routed figures extracted wires. Related skew is the timer's ``report_clock_skew``, with derates, uncertainty and CRPR. For ``clk`` it is
set by the clock gates, whose clock pins come about 145 ps ahead of their registers (CTS-0927),
against registers such as ``u_fabric.skid_write_pointer`` that drive their enables. The spread
between registers stays within the 40 ps bound on extracted wires at every corner. The global
routes' estimate reads 43.5 ps at SS, and the tree builder's own report gives 68.5 ps of slew at
the worst register clock pin at SS, over the 60 ps it aimed at.

The flow times the functional mode alone, whose checks at the SI pins stand in for the scan
chains' hold. Sign-off's shift mode then read the same worst hold (+3.5 ps at FF), and its clock
check passed on R11 and R12 (``r8_routing.rst``). Clocking the SRAMs early was not tried.
