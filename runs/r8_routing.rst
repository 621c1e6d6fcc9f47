R8 to R12: global and detailed routing
======================================

Global routing (``flow/global_route.tcl``) uses M2 to M7 for signals and M4 to M7 for the clock
trunks, with a quarter of every layer's tracks kept back (``routing_adjustment``). M1 carries only
the cells' pins, and M8 and M9 only the supply mesh. The routes of the first pass are written out
before any repair, and ``scripts/congestion_map`` reads them against the tracks that each layer
offers, less the M2 rails and the M5 straps. It prints the nets that cross the line x = 173 um
between the arms and the mouth of every bank channel, and draws the demand of each 1.14 um bin
over its supply (``build/flow/congestion.png``). Repair at SS and FF follows on the global routes.
``flow/route.tcl`` then checks antennas, fills the rows, routes in detail on 8 threads and saves
``route.odb`` and ``route.def`` before extraction.

R8: first global route
----------------------

The first pass ended with no overflow against the layers' full capacity::

   [INFO GRT-9010] 1910 gcell edges exceed the adjusted capacity by 2142 tracks; all have free tracks.

Setup at SS was +21.0 ps and hold at FF -12.8 ps on the routes, and +21.7 ps and +5.5 ps after
repair. At x = 173 um, 1,677 nets crossed, on 42.5% of the 3,947 horizontal tracks below the
notch. Detailed routing did not start. Fill first stopped on SLVT rows (``DPL-0050 No fillers
found for SLVTN``), so each Vt now gets its own fillers. Then every pin of both context macros
had no access point::

   [ERROR DRT-0073] No access point for u_context.u_sram_lo.u_macro/rd_out[0] (fakeram7_128x64). 276 pins have none

The pair stood at y = 128.79 um, on the row step, where its M4 pins miss the M4 tracks (0.048 um
from y = 0.012). The floorplan now puts its origin on the 2.16 um step that rows and M4 tracks
share (y = 129.60 um).

R9: routed, five markers between bank pairs
-------------------------------------------

With the context on track the design routed in six iterations, but five markers stayed, one
between each two bank pairs that stand side by side::

   violation type: Metal Spacing
       srcs: inst:u_buffer.g_bank\[0\].u_sram_hi.u_macro inst:u_buffer.g_bank\[1\].u_sram_lo.u_macro
       bbox = (88.4860, 2.1600) - (88.5060, 86.1600) on Layer M4

Pairs were stepped by their width rounded up to the site, which left 0.02 um between
neighbouring macros, against 0.072 um for wide M4 (their obstructions reach their edges). The
floorplan now steps pairs by their width plus that spacing (gap 0.074 um). Banks 1, 2 and 7
move east by up to 0.108 um, banks 3 and 4 west by as much, and the pin gap narrows from 20.92 to
20.70 um.

R10: clean route
----------------

The router went from 11,339 violations to 0 in seven iterations (36 s on 8 threads), with no
opens, dead ends or rings (``check_wiring``: 0 faults). Sign-off's timing on it (``--only
slack,electrical,clocks``, stopped in the clock check once R11 replaced it) passed slack and
failed one electrical item::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[13], scan_out[14], scan_out[16]

Ports get their buffers at global placement, and the scan outputs are joined to their chains'
last flops only afterwards. Where such a flop also feeds logic, the port met that logic
directly. ``flow/cts.tcl`` now puts a BUFx2 between every output port and its net unless a buffer
already drives it alone. It found four (``scan_out[1]``, ``[13]``, ``[14]`` and ``[16]``).

R11: buffers at the outputs
---------------------------

R11 routed clean as well, and sign-off's port buffer item passed. Its slew item failed at SS in
both modes, on one net::

   fail slew/func/SS: 1 pins over; worst rebuffer8985/A 0.3345 ns (at most 0.32)

The net is a two-pin wire of 41 fF from an INVx2 (``rebuffer4260``) on a ring input path, which
the global routes' estimate had kept under the limit. The flow's own extraction found it and two
more nets 1 to 5% over. The global route stage now runs ``repair_design`` with a 15% margin on
slew and load before it repairs timing. In R12 that mended 156 nets (164 buffers, 98 cells
resized), and the extracted design has no slew or load violation in the flow.

R12: final run
--------------

============================== ========== ========== ========== ========== ==========
Stage                          R8         R9         R10        R11        R12
============================== ========== ========== ========== ========== ==========
edges over adjusted capacity   1,910      2,133      1,483      1,437      1,437
overflow                       0          0          0          0          0
nets across x = 173 um         1,677      1,808      1,323      1,314      1,314
share of tracks there          42.5%      45.8%      33.5%      33.3%      33.3%
setup at SS, global routes     +21.7 ps   +46.0 ps   +53.6 ps   +24.6 ps   +24.6 ps
hold at FF, global routes      +5.5 ps    +4.2 ps    +4.3 ps    +5.9 ps    +5.9 ps
router violations              not routed 5          0          0          0
setup at SS, extracted         n/a        +50.8 ps   +55.0 ps   +41.5 ps   +38.4 ps
hold at FF, extracted          n/a        +2.9 ps    +3.7 ps    +2.5 ps    +2.5 ps
============================== ========== ========== ========== ========== ==========

The slacks of the routes are after their repair. In R12, wire is 1.22 m with 1.29 million vias,
most of it on M5 and M6. The L's core is 64.2% full before fill (61.2% placed, 64.0% after the
tree), and of its 113,768 standard cells 20,057 are hold buffers and 1,562 clock buffers. The
whole flow from the floorplan to the GDS takes 2 min 34 s on 8 threads, of which detailed
routing takes 36 s.

Congestion at the line between the arms, R11 and R12 (horizontal layers; M2 and M4 are blocked
over bank 2 from y = 2.2 to 86.2 um):

======= ====== ======= =======
Layer   Nets   Tracks  Used
======= ====== ======= =======
M2      128    1,048   12.2%
M4      345    907     38.0%
M6      867    1,992   43.5%
all     1,314  3,947   33.3%
======= ====== ======= =======

The plan expected about 800 signals there. The bank buses account for about that many, but the
slot table spreads over both arms at placement, and in R9 491 nets inside it and 189 between it
and the rest of the fabric unit crossed the line. How far it spreads changes from run to run
(1,314 to 1,808 nets), and the line keeps over half its tracks free in every case.

Bank channel mouths, R11 and R12 (vertical wires across the edge of the pair that faces the core,
946 vertical tracks on M3, M5 and M7 in each 15 um channel):

============= =========== ======= ======= ======
Pair          x (um)      Mouth   Nets    Used
============= =========== ======= ======= ======
bank 0        56.7-71.8   86.2    410     43.3%
bank 1        105.3-120.3 86.2    388     41.0%
bank 2        153.8-168.9 86.2    185     19.6%
bank 3        223.0-238.0 86.2    153     16.2%
bank 4        271.5-286.6 86.2    158     16.7%
bank 5        320.1-335.1 86.2    92      9.7%
bank 6        56.7-71.8   168.7   289     30.6%
bank 7        105.3-120.3 168.7   435     46.0%
context       124.7-139.8 129.6   251     26.5%
============= =========== ======= ======= ======

The map's hottest bins (up to 128% of their share, 64 bins over 90%) lie along the macros' edges,
where a bin is counted as fully covered, and in the channel of bank 1 near the south edge, where
the write bus comes down from the west strip.

GDS and sign-off timing
-----------------------

``make gds`` streams ``route.def`` through the platform's KLayout technology and layer map, with
the LVT and SLVT cell layouts, cells kept as instances (205 cells, 183 MB). The SRAMs have no
layout and stay empty, as the platform allows. Pin shapes land on datatype 251 and their labels
on datatype 2 of each metal, as that layer map puts them. The notch's routing blockages have no
entry in the map and are dropped with a warning, which leaves no shape there.

Sign-off's timing on R12 (``signoff run signoff/nwp.toml -j 6 --only slack,electrical,clocks
--out build/signoff/route_timing``, extracted afresh, one session a mode and corner) gave
``SIGNOFF PARTIAL``, with slack (42 of 42 items), electrical (13 of 13) and clocks (16 of 16)
passed, in 46 minutes, most of them in the clock check. The worst slack of each clock, in ps:

======= ====== ============ =========== ================ ===============
Mode    Corner clk setup    clk hold    ring_clk setup   ring_clk hold
======= ====== ============ =========== ================ ===============
func    SS     +50.8        +9.9        +4,626.5         +23.9
func    TT     +207.9       +9.9        +4,994.3         +14.2
func    FF     +275.7       +3.5        +5,207.4         +7.8
shift   SS     +5,568.3     +9.9        +4,626.5         +23.9
shift   TT     +5,675.7     +9.9        +4,994.3         +14.2
shift   FF     +5,728.3     +3.5        +5,207.4         +7.8
======= ====== ============ =========== ================ ===============

The flow read +38.4 ps of setup at SS and +2.5 ps of hold at FF on its own extraction, so it
stays 12 ps and 1 ps on the safe side. The bounded crossings (``set_max_delay`` of one core
period) keep +296 ps. Figures that touch the SRAMs are estimates, since their views are typical
only.

Its clock figures: mean arrival of ``clk`` 275.0 ps at SS, 208.3 ps at TT and 172.1 ps at FF
(``ring_clk`` 187.5, 144.3 and 120.6 ps), clock skew 35.7 ps, port skew 14.1 ps against the 30 ps
allowed, and 42.7 ps of clock slew at TT against 60 ps. R11 gave the same within 1 ps.

Unchecked: DRC, LVS, antennas and IR drop were not run on the routed design, and the flow does
not yet stop on router violations or negative slack.
