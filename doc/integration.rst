ldet integration
================

``ldet`` is delivered as a hardened block for ASAP7, 279.99 um wide and 59.67 um high, with
its signal pins on the west and north edges and its supplies on M9. The top places it as a
macro from the views below, which are written from the routed layout of run r13. Every figure
here is from r13, either from its sign-off or from the views of its layout.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final layout, so ``make
final`` must have run first. It then checks them, and ``make handoff-check`` repeats the checks
alone. Neither target rebuilds the layout.

=================== ==========================================================================
file                contents
=================== ==========================================================================
``ldet.gds``        the block's GDS, a copy of the final layout's
``ldet.lef``        abstract: outline, signal and supply pins, every layer obstructed
``ldet_ss.lib``     timing view at SS (0.63 V, 100 C), library ``ldet_ss``
``ldet_tt.lib``     timing view at TT (0.70 V, 25 C), library ``ldet_tt``
``ldet_ff.lib``     timing view at FF (0.77 V, 0 C), library ``ldet_ff``
``ldet.v``          the routed netlist, with the scan flops and the clock tree
``ldet.spef``       parasitics of the routed layout, for flat timing of the chip
``ldet_func.sdc``   the block's functional-mode constraints, resolved against the layout
=================== ==========================================================================

Each timing view is written in a session with its corner alone, because with several corners
loaded the fast view gets the slow clock-to-output. The views are written from the functional
constraints without the input driver, since the model would count the driver's delay into
every arc, and the top counts its own driver anyway. They carry no clock uncertainty, and
their delay arcs carry no OCV derate, so the top's own derate applies to them as to any cell.
With the 5% that the block was signed off with, every port of every view lies within 2 ps of
the block's own timing (``build/handoff/check/timing.log``).

In ``ldet_func.sdc`` the port budgets are resolved against the layout's clock tree, so it needs
none of the sign-off tool's files. It keeps the driver (``BUFx4_ASAP7_75t_L``) and the 4 fF load that
sign-off assumed at every port.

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

The supplies are ``VDD`` and ``VSS``, each 13 straps on M9, 1.6 um wide and 21.6 um apart,
running north to south. The ``VDD`` straps start at x = 8.56 um and the ``VSS`` straps at
x = 5.36 um, and all run from y = 2.15 um to 57.5 um. The abstract obstructs M1 to M9 over the
whole block, so the top routes no wire across it and joins the supplies with M9 straps laid on
the block's own, on the same 21.6 um pitch.

Clocks
------

The two clocks are asynchronous to each other. Their latency is the delay from the block's
clock pin to its registers, and the top's clock tree must allow for it. The views give it for
the earliest and the latest register.

============ ============ ================ ================ ================
clock        period       latency, SS      latency, TT      latency, FF
============ ============ ================ ================ ================
``core_clk`` 1.111 ns     320 to 399 ps    238 to 295 ps    190 to 236 ps
``pclk``     10 ns        99 to 105 ps     72 to 76 ps      56 to 60 ps
============ ============ ================ ================ ================

At sign-off, the mean ``core_clk`` arrival at the registers was 358 ps at SS, with 47 ps of
skew and 17 ps of skew across the port registers.

Because of that latency, an input that changes at the clock edge as seen at the pin misses
hold inside the block, by up to 279 ps at SS and 177 ps at FF in the views. The top's tree
must therefore reach the block's clock pins earlier than the top's own registers, by about the
block's latency. The port budgets below count from the arrival at the block's registers for
the same reason.

Port budgets
------------

A budget is the time that a path spends outside the block, counted from the mean arrival of
the port's clock at the block's registers. An input budget is the latest arrival at the pin
after that edge, and an output budget is the time that the outside needs before the next edge.
Every minimum is 0, so the block meets hold with no delay outside it.

======================================= ========== ================ ================
ports                                   clock      input, max       output, max
======================================= ========== ================ ================
``in_valid``, ``in_data``               core_clk   450 ps
``out_accept``, ``out_valid``,          core_clk                    500 ps
``out_llr``, ``out_soft``
``apb_*``                               pclk       5.5 ns           5.5 ns
``scan_in[6:0]``, ``scan_out[6:0]``     core_clk   222 ps           222 ps
``scan_in[7]``, ``scan_out[7]``         pclk       2 ns             2 ns
======================================= ========== ================ ================

In functional operation ``scan_en`` and ``scan_mode`` are held low, and the views time no path
from them. In the block the reset pins are bounded by one ``core_clk`` period with the clock
latency ignored, while the views give them an ordinary setup check against their clock.
Neither has a hold check. The top should time them as the asynchronous inputs that they are.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous and active low, each is synchronized inside the
block, and each must stay low for at least 40 ns. The sequence is given in ldet interface,
section Resets.

Power and IR drop
-----------------

The block used 70.5 mW at TT in r13. The drop budget is 3% of the supply on each rail. The
block's own static drop, fed at its 13 M9 ``VDD`` pins, was 1.56% in r13, so the top's grid
and bumps must keep their drop up to the block's pins within the remaining 1.44%.

Limits of the views
-------------------

The SRAM (``fakeregfile_64x64``) has a typical view only. The block times it at every corner
with that view and twice the derate, so any figure of a path through the SRAM, at SS and FF
in particular, is an estimate.

The exceptions on the crossings between ``pclk`` and ``core_clk`` end on registers inside the
block and concern no port, so the views leave them out.
