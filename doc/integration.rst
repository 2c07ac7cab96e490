ldet integration
================

``ldet`` is delivered as a hardened block for ASAP7, 279.99 um wide and 59.67 um high, with
its signal pins on the west and north edges and its supplies on M9. The top places it as a
macro from the views below, which are written from the routed layout by ``make signoff``.
Two releases are delivered. Release 1.1 adds the SCALE register by an ECO on release 1.0's
routed layout and keeps its outline, pins and clock tree, so the top places either one in the
same way. Every figure here is from run r14, release 1.0's release run
(runs/r14_release.rst), or for release 1.1 from run r15 (runs/r15_eco_scale.rst).

Release 1.1
-----------

Release 1.1 lets firmware scale the LLR magnitude before the soft-symbol table: SCALE at byte
address 0x020, bits 1:0, reset to 0, is loaded with the levels by LOAD (``doc/interface.rst``).
ID reads version 0x02 in release 1.1 and 0x01 in release 1.0, which is how software tells them
apart. With SCALE at 0 release 1.1 behaves as release 1.0 at every port, except that 0x020 is
answered instead of refused. Ports, pin positions, latency and throughput are the same.

The two releases have views of their own, because the decode of 0x020 changes the APB arcs:

=========== ============================ ====================== ================
release     made by                      written to             committed in
=========== ============================ ====================== ================
1.0         ``make signoff``             ``build/handoff``      ``views/``
1.1         ``make eco-signoff``         ``build/eco/handoff``  ``views/1.1/``
=========== ============================ ====================== ================

Release 1.1's mode constraints are release 1.0's file of the mode followed by
``constraints/ldet_scale.sdc`` (``constraints/ldet_scale_func.sdc`` and
``ldet_scale_shift.sdc``), which bounds the SCALE shadow's crossing into the core as the levels'
is bounded. Its timing views are within 2 ps of the block's own timing at every port.

Views
-----

``make signoff`` builds the layout from the RTL, writes the views into ``build/handoff``,
checks them, and then runs sign-off. ``make handoff`` writes and checks the views of a layout
that is already built, and ``make handoff-check`` repeats the checks alone. The abstract and
the five timing views are also committed in ``views/``. Sign-off holds each committed file
equal to the one just built, so the committed views always belong to the signed-off layout.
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
``ldet_func.sdc``       function                     the block's constraints, resolved against the layout
``ldet_shift.sdc``      shift                        the same for scan shift
======================= ========= ======= ========== ==================================================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The reference
model (``model/ldet_model_pkg.sv``) is part of the delivery, see below.

Each timing view is written in a session with its corner alone, because with several corners
loaded the fast view gets the slow clock-to-output. The views are written from the mode's
constraints without the input driver, since the model would count the driver's delay into
every arc and the top counts its own driver anyway. They carry no clock uncertainty, and
their delay arcs carry no OCV derate, so the top's own derate applies to them as to any cell.
With the 5% that the block was signed off with, every port of every view lies within 0.9 ps
of the block's own timing in r14 (``build/handoff/check/timing_func.log`` and
``timing_shift.log``). A shift view models the block with ``scan_en`` and ``scan_mode`` held high and both clocks
at 10 ns, as ``ldet_shift.sdc`` constrains it.

In ``ldet_func.sdc`` and ``ldet_shift.sdc`` the port budgets are resolved against the layout's
clock tree, so neither needs the sign-off tool's files. They keep the driver
(``BUFx4_ASAP7_75t_L``) and the 4 fF load that sign-off assumed at every port.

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

The block used 70.5 mW at TT in r14, 41.9 mW of it in the six SRAMs at 2 mW each. The drop
budget is 3% of the supply on each rail. The block's own static drop, fed at its 13 M9 pins
of each rail, was 1.56% on ``VDD`` and 1.38% on ``VSS``, so the top's grid and bumps must keep
their drop up to the block's pins within the remaining 1.44% and 1.62%.

Clocks
------

The two clocks are asynchronous to each other, and the top must not time paths between them.
Their latency is the delay from the block's clock pin to its registers, and the top's clock
tree must allow for it. The views give it for the earliest and the latest register.

============ ============ ================ ================ ================
clock        period       latency, SS      latency, TT      latency, FF
============ ============ ================ ================ ================
``core_clk`` 1.111 ns     320 to 399 ps    238 to 295 ps    190 to 236 ps
``pclk``     10 ns        99 to 105 ps     72 to 76 ps      56 to 60 ps
============ ============ ================ ================ ================

At sign-off, the mean ``core_clk`` arrival at the block's 9,110 flip-flops was 358 ps at SS,
with 47 ps of skew between them and 17 ps across the port registers. The SRAM clock pins are
not counted in either figure. The clock report (``make check-clocks``) gives 48.8 ps over the
same flip-flops on the router's extraction without derates, and 53.8 ps over the six SRAM
clock pins, the latest of which is 408.7 ps.

Because of that latency, an input that changes at the clock edge as seen at the pin misses
hold inside the block, by up to 279 ps at SS and 177 ps at FF in the views. The top's tree
must therefore reach the block's clock pins earlier than the top's own registers, by about the
block's latency. The port budgets below count from the arrival at the block's registers for
the same reason.

Hold inside the block does not depend on the clock's transition at the pin. With a transition
from 5 to 120 ps at ``core_clk`` and ``pclk``, the worst hold slack between the block's
registers stays at 9.6 ps at FF in both modes (``make check-hold``), because the clock path
up to the first branch is common to both ends of every path.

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
``scan_in[6:0]``, ``scan_out[6:0]``     core_clk   222 ps         222 ps         2 ns
``scan_in[7]``, ``scan_out[7]``         pclk       2 ns           2 ns           2 ns
======================================= ========== ============== ============== ==============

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

Every flip-flop of the block is a scan flop on one of eight chains. The chains are stitched
by location after placement, and each holds the flops of one clock, so no chain needs a
lockup latch. The kit's scan flop has only an inverting output, so a chain passes its data
inverted or true by the count of flops and inverters along it.

=========== ============ =========== ======== ============ ============
chain       input        output      clock    release 1.0  release 1.1
=========== ============ =========== ======== ============ ============
0           scan_in[0]   scan_out[0] core_clk 1,301 inv.   1,301 inv.
1           scan_in[1]   scan_out[1] core_clk 1,301 inv.   1,301 inv.
2           scan_in[2]   scan_out[2] core_clk 1,302 true   1,302 true
3           scan_in[3]   scan_out[3] core_clk 1,301 inv.   1,301 inv.
4           scan_in[4]   scan_out[4] core_clk 1,302 true   1,306 true
5           scan_in[5]   scan_out[5] core_clk 1,301 inv.   1,326 true
6           scan_in[6]   scan_out[6] core_clk 1,302 true   1,325 inv.
7           scan_in[7]   scan_out[7] pclk     191 inv.     193 inv.
=========== ============ =========== ======== ============ ============

Each release column gives the chain's flops and whether ``scan_out`` carries the shifted data
inverted or true. In release 1.1 the ECO put its 54 new flops into the nearest chain of their
clock, so four chains grew and chains 5 and 6 changed polarity. A tester's patterns must
follow the release. ``make check-scan`` reports both figures for the routed netlist.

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
synchronizer. The SRAMs are not on any chain and are not tested through scan. ``make
check-scan`` shifts a pattern through every chain of the routed netlist, 9,557 bits in r14,
and none was lost. No ATPG was run, so fault coverage is not known.

Timing the chip
---------------

The top can time the block from the timing views, as a cell, in function and in shift. It can
also time it flat, from ``ldet.v`` and ``ldet.spef`` read for the block's instance, with the
block's SDC of the mode. Flat timing also shows the paths inside the block, which the views
leave out. The exceptions on the crossings between ``pclk`` and ``core_clk`` end on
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
runs the block's testbench, which compares every output bit in every cycle with the model.

Estimates and what was not run
------------------------------

- The SRAM (``fakeregfile_64x64``) has a typical view only. The block times it at every corner
  with that view and twice the derate, so every figure of a path through the SRAM is an
  estimate, at SS and FF in particular, as are the power and drop figures.
- The drop was fed at every M9 pin of the block. The chip's bumps were not modelled.
- No flat timing of a chip was run. The views were checked against the block's own timing
  at every port, but not in a top.
- No ATPG was run, and the SRAMs have no test access.
