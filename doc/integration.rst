ldet integration
================

The latest release is 4.1. It mends one fault of release 4.0: with both resets applied and
``presetn`` falling after ``core_rst_n``, the core could leave its reset before the APB side
had cleared its request and serve a level set that nobody had loaded (see `Release 4.1`_). It
keeps release 4.0's ports, registers, latency and power. ID reads version ``0x03``, as in
release 4.0. Both blocks are laid out anew inside release 3.1's outlines, with the same pins
and power grid, so the LEF abstracts are unchanged and the top places them as before; the
netlists, SPEF, GDS, timing views and hand-off SDCs are new. Release 4.0 lowered the power of
both blocks at both grades (see `Release 4.0`_). Release 3.2 held the soft-decision port at
zero after a core reset until a level set is in force, as a metal-only ECO on release 3.1's
layouts (see `Release 3.2: a metal-only ECO`_). Release 3.1 put spare cells into both blocks,
for logic fixes made in the metal layers alone (see `Spare cells and metal-only ECOs`_).
Release 3.0 added ``ldet3``, the three-engine block for a 2.7 GS/s drive, described in its own
section below. The rest of these notes describe ``ldet``.

The power, drop, clock and hold figures of release 4.1 are in `Release 4.1`_. Unless a figure
names another source, the other figures here are release 3.2's, which equal release 3.1's.

``ldet`` is delivered as a hardened block for ASAP7, 279.99 um wide and 59.67 um high, with
its signal pins on the west and north edges and its supplies on M9. The top places it as a
macro from the views below, which ``make signoff`` writes from the routed layout. Release 2.1
is release 2.0's layout with release 1.1's function, signed off at two grades of the core clock,
and the top uses one abstract and one set of timing views at either grade, with the SDC of its
grade. Every figure here is from the sign-off runs of r30, release 3.1's build from a clean
checkout (``runs/signoff.csv``), unless it names another source. Release 3.1's layout of
``ldet`` holds the spare cells; the figures of releases 2.0 to 3.0 are in
``runs/r30_release_3_1.rst`` beside the new ones.

Grades
------

The block is signed off at two grades of the core clock:

=============================== ============================= ===================================
item                            900 MHz grade                 1,000 MHz grade
=============================== ============================= ===================================
``core_clk`` period             1.111 ns                      1.0 ns
channel rate, four engines      3.6 GS/s                      4.0 GS/s
sign-off level                  ``ldet``                      ``ldet_1000``
sign-off configuration          ``signoff/ldet.toml``         ``signoff/ldet_1000.toml``
hand-off SDC, function          ``ldet_func.sdc``             ``ldet_1000_func.sdc``
sign-off verdict, release 2.1   SIGNOFF PASS                  SIGNOFF PASS
=============================== ============================= ===================================

The grades differ only in the core period, the functional budget of the ``core_clk`` scan ports
that follows from it, and the power and drop. Outline, pins, clock tree, latency in cycles and
every other port budget are the same.

Release 2.0 signed off the 900 MHz grade only: its locked testbench failed its own drain sweep
at 1.0 ns, with every output matching the model. Release 2.1 runs ``pclk`` free against the
core clock in the testbench and fixes the sweep (``runs/r24_free_pclk.rst``), with the same
RTL and layout, and both grades pass every check, the bench, the gate-level runs on both
netlists, coverage and mutants included.

Releases
--------

Release 1.0 is the first layout. Release 1.1 added the SCALE register (byte address 0x020, bits
1:0, reset to 0, loaded with the levels by LOAD) by an ECO on release 1.0's routed layout.
Release 2.0 has release 1.1's RTL, with SCALE merged into the sources, in a new layout
synthesized and placed for 1.0 ns inside the same outline and with the same pins, so the top
places any release in the same way. ID reads version 0x01 in release 1.0 and 0x02 in releases
1.1, 2.0 and 2.1, which is how software tells whether SCALE is there. Releases 1.1, 2.0 and 2.1
behave alike at every port, and with SCALE at 0 both behave as release 1.0, except that 0x020 is
answered instead of refused (interface description, Registers).

Releases 1.0, 1.1 and 2.0 have views of their own, because each layout differs, and the views
of releases 1.0 and 1.1 stay in their own commits. Releases 2.1 and 3.0 have release 2.0's
layout and views of ``ldet``, and release 3.0 adds the block ``ldet3`` with views of its own:

======== ============ =========================== ========================================
release  commit       grades                      committed views
======== ============ =========================== ========================================
1.0      ``b6574f1``  900 MHz                     ``views/`` of that commit
1.1      ``9188088``  900 MHz                     ``views/1.1/`` of that commit
2.0                   900 MHz                     ``views/``, with an SDC for each grade
2.1                   900 MHz and 1,000 MHz       ``views/``, the same files as 2.0
3.0                   900 MHz and 1,000 MHz;      ``views/``, the same files as 2.0;
                      ``ldet3`` at 900 MHz        ``views/ldet3/`` for ``ldet3``
3.1                   900 MHz and 1,000 MHz;      ``views/`` and ``views/ldet3/``, renewed;
                      ``ldet3`` at 900 MHz        the LEF abstracts are 3.0's
3.2                   900 MHz and 1,000 MHz;      ``views/3.2/`` and ``views/3.2/ldet3/`` of
                      ``ldet3`` at 900 MHz        that commit; the LEF abstracts are 3.1's
4.0      ``0f56df9``  900 MHz and 1,000 MHz;      ``views/`` and ``views/ldet3/`` of that
                      ``ldet3`` at 900 MHz        commit; the LEF abstracts are 3.1's
4.1                   900 MHz and 1,000 MHz;      ``views/`` and ``views/ldet3/``, renewed;
                      ``ldet3`` at 900 MHz        the LEF abstracts are 3.1's
======== ============ =========================== ========================================

Release 3.1 is a new layout of both blocks, with spare cells placed into release 3.0's
placement, so its timing views, hand-off SDCs, netlists, SPEF and GDS are new. The abstracts
``ldet.lef`` and ``ldet3.lef`` are unchanged, so the top places either release in the same way.

Release 4.1 is the commit titled "Release 4.1", and ``make signoff`` in a clean checkout of it
builds and signs off both blocks. Releases 1.0, 1.1, 3.2 and 4.0 are rebuilt from a clone of
their own commit outside the working folder, where ``make signoff`` builds and signs them off
as it did at their release. Their timing, power, clock and scan figures are in the integration
notes of those commits.

Views
-----

``make signoff`` builds the layout from the RTL, writes the views into ``build/handoff``,
checks them, and then signs off both grades. ``make handoff`` writes and checks the views of a
layout that is already built, and ``make handoff-check`` repeats the checks alone. The abstract,
the five timing views and the three SDCs are also committed in ``views/``. Each grade's
sign-off holds the committed abstract, timing views, shift SDC and its own functional SDC equal
to the ones just built, so the committed views always belong to the signed-off layout.
``make views`` copies a new set into ``views/`` after a change of the layout.

======================= ========= ======= ========== ==================================================================
file                    mode      corner  committed  contents
======================= ========= ======= ========== ==================================================================
``ldet.gds``                                         the block's GDS, a copy of the final layout's
``ldet.lef``                              yes        abstract: outline, signal and supply pins, every layer obstructed
``ldet_func_ss.lib``    function  SS      yes        library ``ldet_func_ss``
``ldet_func_tt.lib``    function  TT      yes        library ``ldet_func_tt``
``ldet_func_ff.lib``    function  FF      yes        library ``ldet_func_ff``
``ldet_shift_ss.lib``   shift     SS      yes        library ``ldet_shift_ss``
``ldet_shift_ff.lib``   shift     FF      yes        library ``ldet_shift_ff``
``ldet.v``                                           routed netlist, with the scan flops and the clock tree
``ldet.spef``                                        parasitics of the routed layout, for flat timing of the chip
``ldet_func.sdc``       function          yes        the 900 MHz grade's constraints, resolved against the layout
``ldet_1000_func.sdc``  function          yes        the 1,000 MHz grade's constraints, resolved in the same way
``ldet_shift.sdc``      shift             yes        scan shift, the same at both grades
======================= ========= ======= ========== ==================================================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The reference
model (``model/ldet_model_pkg.sv``) is part of the delivery, see below.

One set of timing views serves both grades, because a timing view holds the block's arcs and
no clock period. The period and the port budgets are in the SDC. To show this, ``make handoff``
writes the slow functional view a second time from the 1,000 MHz SDC and fails unless it equals
the one written from the 900 MHz SDC.

Each timing view is written in a session with its corner alone, because with several corners
loaded the fast view gets the slow clock-to-output. The views are written from the mode's
constraints without the input driver, since the model would count the driver's delay into
every arc and the top counts its own driver anyway. They carry no clock uncertainty, and
their delay arcs carry no OCV derate, so the top's own derate applies to them as to any cell.
``make handoff-check`` reads every view back in the timer with the 5% that the block was
signed off with, and fails if any port differs from the block's own timing by more than 2 ps
(``build/handoff/check/timing_func.log`` and ``timing_shift.log``). A shift view models the
block with ``scan_en`` and ``scan_mode`` held high and both clocks at 10 ns, as
``ldet_shift.sdc`` constrains it.

In the hand-off SDCs the port budgets are resolved against the layout's clock tree, so none
needs the sign-off tool's files. They keep the driver (``BUFx4_ASAP7_75t_L``) and the 4 fF
load that sign-off assumed at every port.

Pins
----

The abstract gives the exact position of every pin. The south and east edges have none.

======= ====== ================= =============================================================
edge    layer  span (um)         ports, in order along the edge
======= ====== ================= =============================================================
west    M4     y 2.8 to 14.4     ``scan_en``, ``scan_in``, ``scan_mode``
west    M4     y 15.6 to 30.4    ``scan_out``, ``pclk``, ``presetn``, ``core_clk``, ``core_rst_n``
west    M4     y 32.0 to 57.4    ``apb_addr``, ``apb_enable``, ``apb_sel``, ``apb_wdata``,
                                 ``apb_write``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
north   M5     x 132.7 to 157.4  ``in_data``, ``in_valid``, ``out_accept``, ``out_llr``,
                                 ``out_soft``, ``out_valid``
======= ====== ================= =============================================================

``core_clk`` is at mid height on the west edge, where the block's clock trunk starts. The
sample and decision pins lie above the block's centre slice, so the front-end DSP and the
timing and gain loops should be placed north of it.

Power
-----

The supplies are ``VDD`` and ``VSS``, each 13 straps on M9, 1.6 um wide and 21.6 um apart,
running north to south. The ``VDD`` straps start at x = 8.56 um and the ``VSS`` straps at
x = 5.36 um, and all run from y = 2.15 um to 57.5 um. The abstract obstructs M1 to M9 over the
whole block, so the top routes no wire across it. The top joins the supplies with its own M9
straps laid on the block's, on the same 21.6 um pitch, or with M9 wires that end on them.

Each grade's sign-off runs the sustained workload at its own period for the power and for the
static drop, fed at the block's 13 M9 pins of each rail. The drop analysis counts each SRAM at
2 mW at 900 MHz and at 2.22 mW at 1,000 MHz. The drop budget is 3% of the supply on each rail,
divided between the block and the top, because their drops add. The top's grid and bumps must
therefore keep their drop up to the block's pins within the share that the block leaves:

=============================== ========================== ==========================
figure                          900 MHz grade              1,000 MHz grade
=============================== ========================== ==========================
power at TT                     70.8 mW                    78.4 mW
supply current at 0.70 V        101 mA                     112 mA
block's static drop, ``VDD``    1.56% (10.9 mV)            1.73% (12.1 mV)
block's static drop, ``VSS``    1.38% (9.7 mV)             1.53% (10.7 mV)
left to the top, ``VDD``        1.44%                      1.27%
left to the top, ``VSS``        1.62%                      1.47%
=============================== ========================== ==========================

A top that may run the block at either grade must keep within the smaller share of each rail.

Clocks
------

The two clocks are asynchronous to each other, and the top must not time paths between them.
``core_clk`` runs at the period of the grade and ``pclk`` at 10 ns in both. Their latency is
the delay from the block's clock pin to its registers, and the top's clock tree must allow for
it. The clock tree is the same at both grades, and the views give the latency for the earliest
and the latest register:

========== ===================================== ============ ============
clock      SS, earliest to latest flip-flop      mean at TT   mean at FF
========== ===================================== ============ ============
core_clk   296 to 326 ps                         228 ps       187 ps
pclk       62 to 63 ps                           46 ps        38 ps
========== ===================================== ============ ============

The SS range is from ``make check-clocks`` (without derates) and the means from sign-off.

At SS the mean ``core_clk`` arrival at the block's port registers is 302.1 ps, and
every port register lies within 6.5 ps of it, against the 50 ps (5% of 1.0 ns) that
sign-off allows. The SRAM clock pins are not counted in either figure.

Because of that latency, an input that changes at the clock edge as seen at the pin would miss
hold inside the block, since the block's registers see that edge a latency later. The top's
tree must therefore reach the block's clock pins earlier than the top's own registers, by about
the block's latency. The port budgets below count from the arrival at the block's registers for
the same reason.

Hold inside the block does not depend on the clock's transition at the pin, because the clock
path up to the first branch is common to both ends of every path. ``make check-hold`` times
hold between the block's registers at FF with the SDC of each grade and of shift, with
transitions from 5 to 120 ps at ``core_clk`` and ``pclk``, and fails if any path misses.

Port budgets
------------

A budget is the time that a path spends outside the block, counted from the mean arrival of
the port's clock at the block's registers. An input budget is the latest arrival at the pin
after that edge, and an output budget is the time that the outside needs before the next edge.
Every minimum is 0, so the block meets hold with no delay outside it.

======================================= ========== ============== ============== ==============
ports                                   clock      function, in   function, out  shift, in/out
======================================= ========== ============== ============== ==============
``in_valid``, ``in_data``               core_clk   450 ps                        450 ps
``out_accept``, ``out_valid``,          core_clk                  500 ps         500 ps
``out_llr``, ``out_soft``
``apb_*``                               pclk       5.5 ns         5.5 ns         5.5 ns
``scan_in[6:0]``, ``scan_out[6:0]``     core_clk   period / 5     period / 5     2 ns
``scan_in[7]``, ``scan_out[7]``         pclk       2 ns           2 ns           2 ns
======================================= ========== ============== ============== ==============

The functional budget of the ``core_clk`` scan ports is a fifth of the core period, so 222 ps
at 900 MHz and 200 ps at 1,000 MHz. Every other budget is the same at both grades.

In functional operation ``scan_en`` and ``scan_mode`` are held low, and the functional views
time no path from them. In the block the reset pins are bounded by one ``core_clk`` period with
the clock latency ignored, while the views give them an ordinary setup check against their
clock. Neither has a hold check. The top should time them as the asynchronous inputs that they
are.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized inside
the block by two flip-flops and one more register, and each must stay low for at least 40 ns.
Either may be asserted alone. ldet interface, section Resets, gives what each does alone and
together, and the first cycle in which each port accepts a transfer again.

Scan
----

Every flip-flop of the block is a scan flop on one of eight chains. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``pclk`` flops, so no chain needs a lockup latch. The chains are stitched by location after
placement. The kit's scan flop has only an inverting output, so a chain passes its data
inverted or true by the count of flops and inverters along it. The table gives each chain's
flops and whether ``scan_out`` carries the shifted data inverted or true:

======= =========== ============== ========== ===========
chain   clock       ``scan_in``    flops      ``scan_out``
======= =========== ============== ========== ===========
0       core_clk    ``scan_in[0]`` 1,308      true
1 to 6  core_clk    ``scan_in[n]`` 1,309 each inverted
7       pclk        ``scan_in[7]`` 193        inverted
======= =========== ============== ========== ===========

``make check-scan`` shifts a pattern through every chain of the routed netlist and reports both
figures. Each release has its own chains, so a tester's patterns must follow the release. Those
of releases 1.0 and 1.1 are in the integration notes of their commits.

The controls are held as follows:

========== ======== =========== ===============================================================
mode       scan_en  scan_mode   effect
========== ======== =========== ===============================================================
function   0        0           reset pins through their synchronizers, clock gates follow
                                their enables
shift      1        1           every flop shifts, every clock gate is open, both clocks at
                                100 MHz
capture    0        1           flops capture, clock gates follow their enables, resets come
                                from the pins directly
========== ======== =========== ===============================================================

Under ``scan_mode`` a kit AND-OR cell in each reset synchronizer passes the reset pin straight
to the domain's registers, so that the tester controls every reset without waiting for a
synchronizer. The SRAMs are not on any chain and are not tested through scan. No ATPG was run,
so fault coverage is not known.

Timing the chip
---------------

The top can time the block from the timing views, as a cell, in function and in shift. It can
also time it flat, from ``ldet.v`` and ``ldet.spef`` read for the block's instance, with the
block's SDC of the mode and grade. Flat timing also shows the paths inside the block, which the
views leave out. The exceptions on the crossings between ``pclk`` and ``core_clk`` end on
registers inside the block and concern no port, so the views leave them out, while a flat run
must take them from the block's SDC.

Reference model
---------------

``model/ldet_model_pkg.sv`` is a SystemVerilog package that computes every soft decision of
the block from the beats and the levels in force. A test of the top creates an ``ldet_model``
object for the engine count, pushes each beat that the block accepts with ``push_beat``,
registers every bank switch with ``add_switch``, and compares each beat's four LLRs and soft
symbols from ``beat`` with the block's output ``LATENCY`` cycles after the beat was captured.
``latency`` and ``slot_accepted`` give the delay and, with three engines, the slot pattern.
``make model-check`` runs the model's self-test on a noiseless stream, and ``make bench``
runs the block's testbench, which compares every output bit in every cycle with the model. It
runs every run at 1.111 and at 1.0 ns unless ``CORE_PERIODS_NS`` gives other periods, with
``pclk`` free against the core clock (specification, Testbench clocks).

The three-engine block ldet3
----------------------------

``ldet3`` is the loop detector for an SoC whose drive runs at 2.7 GS/s: three engines at
900 MHz instead of four. It has the same ports, registers, resets, modes, constraints and
reference model as ``ldet``, in a smaller block of its own, and is delivered beside it under
its own cell name, so that one library can hold both. Its sign-off configuration is
``signoff/ldet3.toml`` (900 MHz only), and ``make signoff`` builds and signs off both blocks.
Every figure here is from ``ldet3``'s sign-off run of r30, release 3.1's build with the spare
cells, unless it names another source.

Views
~~~~~

The views are those of ``ldet`` with ``ldet3`` in place of ``ldet``: ``ldet3.gds``,
``ldet3.lef``, ``ldet3.v``, ``ldet3.spef``, the timing views ``ldet3_func_ss.lib``,
``ldet3_func_tt.lib``, ``ldet3_func_ff.lib``, ``ldet3_shift_ss.lib`` and ``ldet3_shift_ff.lib``,
and the SDCs ``ldet3_func.sdc`` and ``ldet3_shift.sdc``. ``make signoff`` writes them into
``build/ldet3/handoff``, and the abstract, timing views and SDCs are committed in
``views/ldet3/``, which sign-off holds equal to the built ones. The block's constraints are
``constraints/ldet_func.sdc`` and ``constraints/ldet_shift.sdc``, as for ``ldet`` at 900 MHz.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 258.984 um wide and 51.57 um high (13,356 um2), a 5.02:1 rectangle, against
``ldet``'s 279.99 by 59.67 um (4.69:1, its core being the 5:1 one). The south and east edges
have no pins:

======= ====== ================= =============================================================
edge    layer  span (um)         ports, in order along the edge
======= ====== ================= =============================================================
west    M4     y 2.7 to 12.4     ``scan_en``, ``scan_in``, ``scan_mode``
west    M4     y 13.5 to 26.3    ``scan_out``, ``pclk``, ``presetn``, ``core_clk``, ``core_rst_n``
west    M4     y 27.9 to 49.3    ``apb_addr``, ``apb_enable``, ``apb_sel``, ``apb_wdata``,
                                 ``apb_write``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
north   M5     x 154.7 to 179.4  ``in_data``, ``in_valid``, ``out_accept``, ``out_llr``,
                                 ``out_soft``, ``out_valid``
======= ====== ================= =============================================================

The sample and decision pins lie above the centre slice, which is east of the die's middle in
``ldet3`` because the second sample SRAM stands between it and engine 2.

Power
~~~~~

``VDD`` and ``VSS`` are each 12 straps on M9, 1.6 um wide and 21.6 um apart, running north to
south from y = 2.15 um to 49.42 um. The ``VDD`` straps start at x = 8.56 um and the ``VSS``
straps at x = 5.36 um, as in ``ldet``, so a top grid on the 21.6 um pitch meets both blocks.
The drop counts the five SRAMs at 2 mW each:

=============================== ==========================
figure                          ``ldet3``, 900 MHz
=============================== ==========================
power at TT                     57.4 mW
supply current at 0.70 V        82 mA
block's static drop, ``VDD``    1.53% (10.7 mV)
block's static drop, ``VSS``    1.38% (9.6 mV)
left to the top, ``VDD``        1.47%
left to the top, ``VSS``        1.62%
=============================== ==========================

Clocks
~~~~~~

========== ===================================== ============ ============
clock      SS, earliest to latest flip-flop      mean at TT   mean at FF
========== ===================================== ============ ============
core_clk   314 to 352 ps                         246 ps       201 ps
pclk       60 to 62 ps                           45 ps        37 ps
========== ===================================== ============ ============

At SS the mean ``core_clk`` arrival at the port registers is 326.6 ps, and every port register
lies within 11.0 ps of it, against the 55.6 ps (5% of 1.111 ns) that sign-off allows. The skew
over the 7,240 ``core_clk`` flip-flops, the 86 spare ones included, is 37.9 ps (``make
check-clocks BLOCK=ldet3``, without derates). Hold inside the block is +9.0 ps at FF for clock transitions from 5 to 120 ps at the
pins (``make check-hold BLOCK=ldet3``). The port budgets are those of ``ldet``'s 900 MHz grade.

Slots, out_accept and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With three engines the block takes a beat in 24 of every 32 slots, slots 0 to 7, 11 to 18 and
22 to 29 counted from the first slot after core reset, and the other 8 are idle. The front-end
DSP must follow ``out_accept``, which is high after edge ``n`` exactly when the slot two edges
later is accepted (interface description, Sample and soft-decision ports). A beat offered
with ``in_valid`` high in an idle slot is dropped, its output cycle is zero, and it sets
DROPPED in STATUS until the next core reset. 24 beats of four samples in every 32 cycles carry
three samples a cycle, which is 2.7 GS/s at 900 MHz, and each engine runs one sample per cycle.
Each beat's soft decisions leave the output register 90 cycles after the beat is
captured, against 87 with four engines; the reference model's ``latency`` and
``slot_accepted`` give both for a top's testbench. The ID register reads 3 in its engine field.

Scan
~~~~

The eight chains run between the same ports as in ``ldet``:

======= =========== ============== ========== ===========
chain   clock       ``scan_in``    flops      ``scan_out``
======= =========== ============== ========== ===========
0 to 6  core_clk    ``scan_in[n]`` 1,022 each true
7       pclk        ``scan_in[7]`` 193        inverted
======= =========== ============== ========== ===========

Spare cells and metal-only ECOs
-------------------------------

Both blocks hold clusters of spare gates and flip-flops, about every 20 um on three rows, for
a logic fix made after the SoC's base layers (specification, Spare cells): 50 clusters and
750 cells in ``ldet``, 43 clusters and 645 cells in ``ldet3``. Their inputs are tied low and
their outputs open, so they change no function. The spare flip-flops are on the ``core_clk``
tree and on no scan chain, so the chain lengths above are unchanged. ``doc/ldet_spares.csv`` and
``doc/ldet3_spares.csv`` list every spare by cluster, with its place and cell.

A metal-only ECO of either block rewires spare cells in the signal layers and vias only. It
keeps the block's outline, every pin and its layer, the power grid and every cell's place and
master, and so the LEF abstract: the top needs no new floorplan, no new pin access and no new
abstract. It does change the netlist, the SPEF, the GDS, the timing views and the hand-off SDCs,
which come with the ECO release, signed off like any other. A fix that needs a new pin, a new
cell or more spares than a region holds is not a metal-only change.

Release 3.2: a metal-only ECO
-----------------------------

Release 3.2 is the first metal-only ECO of both blocks. From a core reset until the first beat
of the first window scored with a level set transferred since that reset, ``out_valid``,
``out_llr`` and ``out_soft`` now stay zero, so the timing and gain loops no longer take the
decisions that the engines make on zero levels (specification, Level-set gate on out_valid). ID reads version
``0x03``, which firmware uses to tell release 3.2 from 3.1 (``0x02``). A loop that waits for
``out_valid`` after a core reset waits until the first switch: window 2 with four engines and
window 1 with three when a LOAD was held across the reset, window 4 or 5 with four engines and
window 3 or 4 with three after the automatic reload, and the window of firmware's first LOAD
when LOADED is clear.

The ECO was made on release 3.1's routed layouts with nine spare cells in each block, so the
following are release 3.1's, unchanged:

- the outline, every pin with its layer and place, and so the LEF abstract (``views/3.2/ldet.lef``
  and ``views/3.2/ldet3/ldet3.lef`` equal release 3.1's);
- every cell, SRAM, filler and tap with its master and place, the clock tree's cells, and the
  base layers;
- the power grid on M8 and M9, with the vias V7 to V9.

The signal layers M1 to M7 and the vias V1 to V6 change in both blocks, so those masks are new.
The netlist, SPEF, GDS, timing views and hand-off SDCs are new and lie in ``views/3.2/`` and
``views/3.2/ldet3/`` of the commit titled "Release 3.2", beside release 3.1's. One scan chain of each block is one flip-flop
longer (1,310 in ``ldet``'s chain 6, 1,023 in ``ldet3``'s chain 6) and its data are inverted
from the new flip-flop on, which an ATPG tool takes from the netlist. That commit's
``doc/ldet_eco_spares.csv`` and ``doc/ldet3_eco_spares.csv`` mark the nine used spares, which
are no longer free for a later ECO on release 3.2's layouts.

Release 4.1
-----------

Release 4.1 changes one rule of the level transfer (interface description, Both resets). A
core reset that overlaps an APB reset now leaves the core waiting for the end of the APB reset
before it takes a request, so the core never serves a request that the APB reset has not yet
cleared, whichever reset falls first. ``presetn`` therefore also reaches a ``core_clk``
synchronizer inside the block. Its bound in the hand-off SDC is the one that both reset pins
already had (one core period), and the top's reset tree needs nothing new. Firmware sees no
difference but in that case, and ID reads ``0x03`` as in release 4.0.

For a top it differs from release 4.0 as follows:

- The outline, every pin with its layer and place, the power grid and so the LEF abstracts
  (``views/ldet.lef``, ``views/ldet3/ldet3.lef``) are release 4.0's.
- Every cell is placed anew, so the netlist, SPEF, GDS, timing views and hand-off SDCs are new
  (``views/`` and ``views/ldet3/``). Every spare is unused.
- The clock tree's leaves aim at a 50 ps edge at SS (specification, Clock tree). The edge at
  the block's registers at TT is 46.7 ps in ``ldet`` and 46.0 ps in ``ldet3`` (sign-off's
  ``clock_slew_ps``; release 4.0: 45.9 and 47.7 ps).

Power and drop on the sustained workload, from the sign-off runs of r52
(``runs/r49_release_4_1.rst``). Standard-cell power is the power without the SRAMs' model and
their fixed 2 mW (2.22 mW at 1,000 MHz) each; the top must budget the whole.

=================================== ================== ================== ==================
figure                              ``ldet``, 900 MHz  ``ldet``, 1,000    ``ldet3``, 900 MHz
                                                       MHz
=================================== ================== ================== ==================
power at TT                         67.2 mW            74.4 mW            54.2 mW
standard-cell power                 25.2 mW            27.9 mW            19.2 mW
release 4.0 (r47)                   67.0, 25.0 mW      74.2, 27.7 mW      54.2, 19.2 mW
supply current at 0.70 V            96 mA              106 mA             77 mA
block's static drop, ``VDD``        1.56% (10.9 mV)    1.73% (12.1 mV)    1.52% (10.6 mV)
block's static drop, ``VSS``        1.38% (9.7 mV)     1.53% (10.7 mV)    1.37% (9.6 mV)
left to the top, ``VDD``            1.44%              1.27%              1.48%
left to the top, ``VSS``            1.62%              1.47%              1.63%
=================================== ================== ================== ==================

Clocks and hold, from the same runs and ``make check-clocks`` (SS, without derates):

=================================== ================== ================== ==================
figure                              ``ldet``, 900 MHz  ``ldet``, 1,000    ``ldet3``, 900 MHz
                                                       MHz
=================================== ================== ================== ==================
``core_clk``, SS, earliest to       286 to 328 ps      286 to 328 ps      316 to 359 ps
latest flip-flop
``core_clk`` mean arrival at the    305, 227, 183 ps   305, 227, 183 ps   329, 246, 199 ps
port registers, SS, TT, FF
``pclk`` mean arrival, SS, TT, FF   85, 62, 49 ps      85, 62, 49 ps      91, 67, 53 ps
port register skew                  10.8 ps            10.8 ps            14.4 ps
hold inside the block, FF           +9.9 ps            +9.9 ps            +10.2 ps
=================================== ================== ================== ==================

The port budgets count from the mean arrival at the port registers, as before, so the top's
tree must reach the block's clock pins earlier than its own registers by about that latency.

Release 4.0
-----------

Release 4.0 lays both blocks out anew from release 3.2's source, with a clock tree designed
below the trunk's taps and clock gates on rarely loaded registers (specification, Clock tree
and Clock gating). For a top it differs from release 3.2 as follows:

- The outline, every pin with its layer and place, the power grid and so the LEF abstracts
  (``views/ldet.lef``, ``views/ldet3/ldet3.lef``) are release 3.2's.
- Every cell is placed anew, so the netlist, SPEF, GDS, timing views and hand-off SDCs are new
  (``views/`` and ``views/ldet3/``). ``levels_in_force`` is an ordinary scan flop, and every
  spare is unused.
- Most clock gates drive their registers without a buffer, so the edge at the block's
  registers is slower (sign-off's ``clock_slew_ps`` at TT: 45.9 ps in ``ldet``, 47.7 ps in
  ``ldet3``, against 24.3 and 26.3 ps). Nothing of that reaches the pins.

Power and drop on the sustained workload, from the sign-off runs of r47
(``runs/r42_release_4_0.rst``). Standard-cell power is the power without the SRAMs' model and
their fixed 2 mW (2.22 mW at 1,000 MHz) each; the top must budget the whole.

=================================== ================== ================== ==================
figure                              ``ldet``, 900 MHz  ``ldet``, 1,000    ``ldet3``, 900 MHz
                                                       MHz
=================================== ================== ================== ==================
power at TT                         67.0 mW            74.2 mW            54.2 mW
standard-cell power                 25.0 mW            27.7 mW            19.2 mW
release 3.2 from source (r37)       70.9, 29.0 mW      78.5, 32.1 mW      57.6, 22.6 mW
supply current at 0.70 V            96 mA              106 mA             77 mA
block's static drop, ``VDD``        1.55% (10.8 mV)    1.72% (12.0 mV)    1.51% (10.6 mV)
block's static drop, ``VSS``        1.38% (9.7 mV)     1.53% (10.7 mV)    1.37% (9.6 mV)
left to the top, ``VDD``            1.45%              1.28%              1.49%
left to the top, ``VSS``            1.62%              1.47%              1.63%
=================================== ================== ================== ==================

Clocks and hold, from the same runs and ``make check-clocks`` (SS, without derates):

=================================== ================== ================== ==================
figure                              ``ldet``, 900 MHz  ``ldet``, 1,000    ``ldet3``, 900 MHz
                                                       MHz
=================================== ================== ================== ==================
``core_clk``, SS, earliest to       281 to 320 ps      281 to 320 ps      320 to 365 ps
latest flip-flop
``core_clk`` mean arrival at the    297, 222, 179 ps   297, 222, 179 ps   337, 252, 203 ps
port registers, SS, TT, FF
``pclk`` mean arrival, SS, TT, FF   68, 50, 39 ps      68, 50, 39 ps      73, 54, 42 ps
port register skew                  8.5 ps             8.5 ps             13.0 ps
hold inside the block, FF           +10.8 ps           +10.8 ps           +9.3 ps
=================================== ================== ================== ==================

The port budgets count from the mean arrival at the port registers, as before, so the top's
tree must reach the block's clock pins earlier than its own registers by about that latency.

Estimates and what was not run
------------------------------

- The SRAM (``fakeregfile_64x64``) has a typical view only. The block times it at every corner
  with that view and twice the derate, so every figure of a path through the SRAM is an
  estimate, at SS and FF in particular, as are the power and drop figures.
- The drop was fed at every M9 pin of the block. The chip's bumps were not modelled.
- No flat timing of a chip was run. The views were checked against the block's own timing
  at every port, but not in a top.
- No ATPG was run, and the SRAMs have no test access.
