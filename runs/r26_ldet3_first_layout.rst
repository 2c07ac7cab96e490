r26: the first layout of ldet3
==============================

r26 is the first synthesis, outline, placement and routed layout of ``ldet3``, the
three-engine block, and its first whole sign-off run. It also rebuilt the four-engine layout
with the shared flow scripts and compared it with release 2.1's. Every figure below comes from
the commits of this record (``b52264a`` to ``7adcde2``) and the build folders they made.

Synthesis and outline
---------------------

Synthesis of the frozen RTL with ``rtl/ldet3.sv`` as the top, for its own 1.111 ns clock
(``constraints/ldet3_synthesis.sdc``, the recursions bounded at 1,000 ps):

==================================== ================== ==================
figure                               trial (plan)       r26
==================================== ================== ==================
cells                                35,878             35,312
registers                                               7,347
area with the five SRAMs             6,311 um2          6,257.0 um2
==================================== ================== ==================

The netlist is 0.9% smaller than the trial's, as expected from the four-engine block's 1.6%
between trial and freeze. The outline rule asks for a die that is 5:1 to within one row of
height, whose core inside the 2.16 um margin holds the netlist at 52%, of whole rows and sites.
For each row count, the fewest sites that keep the netlist at or under 52% give:

====== ======= ===================== ===================== ========== =================
rows   sites   core (um)             die (um)              die ratio  die width / 5 - height
====== ======= ===================== ===================== ========== =================
174    4,744   256.176 x 46.98       260.496 x 51.30       5.078      +0.80 um
175    4,716   254.664 x 47.25       258.984 x 51.57       5.022      +0.23 um
176    4,690   253.26 x 47.52        257.58 x 51.84        4.969      -0.32 um
====== ======= ===================== ===================== ========== =================

Only 175 rows keep the die within a row (0.27 um) of 5:1. The die is 258.984 by 51.57 um,
13,355.8 um2, under the ceiling of 13,465 um2, and the core is 12,032.9 um2 at 51.999%. The
synthesis area counts each SRAM at its Liberty area of 229.3 um2. Its LEF footprint is
234.1 um2, so the flow's outline step reads 52.2% for the same core.

Floorplan
---------

``flow/floorplan.tcl`` lays the slices out from the settings in ``flow/ldet3.mk``. The engines
share what the APB slice (10 um), the centre slice (25 um) and the two sample-SRAM slots
(12.36 um each, the SRAM and its halos) leave:

========= ==================== ========
slice     x (um)               width
========= ==================== ========
APB       2.16 to 12.16        10.00
engine 0  12.16 to 77.14       64.98
sample 0  77.14 to 89.50       12.36
engine 1  89.50 to 154.48      64.98
centre    154.48 to 179.48     25.00
sample 1  179.48 to 191.84     12.36
engine 2  191.84 to 256.82     64.98
========= ==================== ========

Engine 0's LLR region ends at x = 59.1 um and the centre slice begins at 154.5 um, so the
lane from engine 0 runs about 95 um, and the transport register feeds engine 0's units from
x = 12 to 77 um. With the stage midway (a 4 by 10 um region at x = 104.8 to 108.8 um, mid
height, holding the 33 transport and 8 lane registers of engine 0) each hop is about 50 um.
The centre region holds 2,414 output-stage cells at 40% of its area, each LLR region about
1,410 cells at 50%. The rows above each SRAM and its halo are 17.25 um high (63 rows).

Placement and the transport and lane paths
------------------------------------------

The first placement had no midpoint stage. Its transport and lane slacks, and those after the
midpoint region was added, at SS with ideal clocks on placement estimates
(``make path-classes``, ``constraints/ldet_func.sdc``):

=============================== ============== ==============
path of engine 0                first placed   with midpoint
=============================== ============== ==============
input register to transport     +628.1 ps      +620.2 ps
transport to engine 0's units   +695.3 ps      +645.7 ps
LLR unit to lane                +829.9 ps      +836.4 ps
lane to the output stage        +426.8 ps      +300.3 ps
worst setup of the block        -2.5 ps        +8.6 ps
=============================== ============== ==============

Every hop keeps over 300 ps, so no further register stage is needed and the latency stays at
90 cycles. Without the region the placer put engine 0's transport registers at x = 75 um,
beside the pair-0 SRAM, and the lanes at the west edge of the centre slice. The placed
utilization is 58.0%.

Routing
-------

Global routing ended with 2 tracks of overflow on 2 gcell edges, at the pin edges of engine 1's
forward-metric SRAM (x = 125.4 um) and of the pair-1 sample SRAM (x = 181.3 um), and detailed
routing with no violation. ``make congestion-map`` counts the global route's nets per gcell on
the horizontal layers M2, M4 and M6 against their 34 tracks per 0.57 um gcell
(``runs/r26_congestion.png``)::

    core: mean 27.7%, peak 94.1% of the horizontal tracks
    above engine 0's forward SRAM (x 40.4, 17.3 um of rows): mean 41.3%, peak 85.3%; 10 um to its west: mean 36.0%, peak 76.5%
    above the pair-0 sample SRAM (x 79.2): mean 33.4%, peak 82.4%; 10 um to its west: mean 28.1%, peak 67.6%
    above engine 1's forward SRAM (x 117.8): mean 38.5%, peak 94.1%; 10 um to its west: mean 40.9%, peak 76.5%
    above the pair-1 sample SRAM (x 181.5): mean 32.3%, peak 73.5%; 10 um to its west: mean 35.8%, peak 76.5%
    above engine 2's forward SRAM (x 220.2): mean 39.3%, peak 79.4%; 10 um to its west: mean 41.3%, peak 82.4%

The band above the SRAMs carries more than the core's mean but no more than the rows beside
it, and no overflow lies there. The map counts demand against the full track count, without
the grid's straps or the router's layer adjustments, so it ranks places and is no capacity
figure. Synthesis, layout and GDS took about three minutes at eight threads.

Sign-off
--------

The first whole run of ``signoff/ldet3.toml`` passed 27 checks, the timing, layout, drop,
bench, gate-level and coverage checks among them, and failed three: ``crossings`` found the
DROPPED flag's path into the ``pclk`` status synchronizer unlisted (with three engines it is a
register, with four a constant), ``rebuilt`` found no committed views, and ``record`` no row in
``runs/signoff.csv``. The crossing is now listed, the views are committed, and the record
comes from the release build.

================================= =====================
figure                            r26, 900 MHz
================================= =====================
setup WNS, func SS                +23.4 ps
setup WNS, shift SS               +3.56 ns
hold WNS, FF (both modes)         +9.8 ps
port skew, core_clk at SS         12.1 ps
static drop, VDD and VSS          1.53%, 1.37%
power at TT                       57.0 mW
placed cells, utilization         41,191, 62.7%
synthesized cells                 35,307
DRC, router markers               0, 0
coverage, lines and branches      100.0%, 100.0%
mutants, all and control          27 of 30, 16 of 20
================================= =====================

The mutants passed their bars, but left survivors 9, 13 and 21 over all modules and 96, 98,
99 and 100 in control logic. The draw at three engines is not the four-engine one, and none of
these was drawn there. Their answers are in the record of the release build.

Own checks on the routed layout:

========================================= ==========================================
check                                     result
========================================= ==========================================
SLVT share (``make check-slvt``)          8.31% of cells
scan shift (``make check-scan``)          8 chains, 7,603 bits, none lost
clock tree (``make check-clocks``)        core_clk skew 45.0 ps over 7,154 flip-flops
hold (``make check-hold``)                +9.8 ps at FF, router's extraction at most
                                          4.8 ps above sign-off's
four-state reset (``make xcheck``)        pass
bench at 1.111 and 1.0 ns                 every run passes
floorplan (``make check-floorplan``)      all pass
========================================= ==========================================

Worst add-compare-select loop slack at 1.111 ns from ``make check-loops`` (ps, flow
extraction):

======  =======  ==========  ==========
engine  forward  backward0   backward1
======  =======  ==========  ==========
0       83.3     83.1        90.2
1       15.0     86.5        67.0
2       80.0     75.7        83.8
======  =======  ==========  ==========

The four-engine layout from the shared scripts
----------------------------------------------

The flow scripts now take the engine count, the outline, the slices and the hierarchy prefix
from ``flow/ldet.mk`` or ``flow/ldet3.mk``. ``make final`` and ``make floorplan`` on the
four-engine block, from these scripts, were compared with a clean checkout of release 2.1
(commit ``9f23272``) built the same way:

======================================== ============================================
file                                     comparison with release 2.1
======================================== ============================================
``build/layout/floorplan.def``           identical, byte for byte
``build/layout/final.def``               identical, byte for byte
``build/layout/final.v``                 identical, byte for byte
``build/layout/final.gds``               equal by ``strmcmp`` (only the GDS header's
                                         time stamp differs)
hand-off abstract, timing views, SDCs    identical to ``views/``
======================================== ============================================

The die, rows, macro origins and orientations, pins, straps, cells and nets are all in the
DEF, so the four-engine layout is release 2.1's and both of its grades keep their sign-off.
