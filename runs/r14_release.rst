r14: release 1.0
================

r14 is the layout that ``make signoff`` built from a clean checkout of commit ``b0cb5fe``, and
the run that signed it off for release 1.0. Nothing that shapes the layout changed since r13.
The constraints gave ``pclk`` 300 ps of setup uncertainty in shift mode too (it had 35 ps), the
flow's settings changed only in a comment, and the RTL is r13's. The layout came out identical
to r13's, figure for figure, and the whole build from the RTL to the GDS took about 3 minutes
at eight threads.

New in this run are the hand-off views, which ``make signoff`` now writes and checks before
sign-off, the shift-mode views, the committed copies in ``views/`` that the ``rebuilt`` check
holds against the built ones, the extra testbench with the clock-gate and read-buffer
checkers, and the hold check (``make check-hold``).

Sign-off
--------

The first attempt ran ``make signoff`` with ``--release --record`` together, which the
sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The hold check then failed as well, since the refused run left no fast-corner extraction. A
run with ``--record`` renewed ``runs/signoff.csv`` (every figure equal to r13's) and passed,
and the release run on the same build gave::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 572 s
            note: survivor 93 (control): rtl/ldet_engine.sv:188: the value after 'if (reset_local) begin' stuck at 1 ...
            note: survivor 97 (control): rtl/ldet_engine.sv:282: bit 52 of a constant inverted ...
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults

A clean checkout of the release commit (tag ``v1.0``, ``b6574f1``) then ran ``make signoff``
with ``--release`` in 14.5 minutes at eight threads. It gave the same verdict, every figure of
the report equal to the run above, and the own checks passed.

At a release only the design's own testbench counts, so mutant 93, which the extra testbench
catches in every other run, stands as a survivor there. The control draw is still 18 of 20
(the bar is 14). Nothing is pending.

=================================  ==============  ==============
figure                             r13             r14
=================================  ==============  ==============
setup WNS, func SS                 +29.7 ps        +29.7 ps
setup WNS, shift SS                +3.92 ns        +3.66 ns
hold WNS, FF (both modes)          +9.8 ps         +9.8 ps
clock latency, skew (flip-flops)   358 ps, 47 ps   358 ps, 47 ps
static drop, VDD and VSS           1.56%, 1.38%    1.56%, 1.38%
power at TT                        70.5 mW         70.5 mW
die area                           16,707 um2      16,707 um2
placed cells, utilization          52,869, 62.9%   52,869, 62.9%
=================================  ==============  ==============

The shift slack fell by the 265 ps of added uncertainty on ``pclk``.

Own checks and views
--------------------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
SLVT share (``make check-slvt``)           4,426 of 52,432 cells, 8.4%
scan shift (``make check-scan``)           8 chains, 9,557 bits, none lost
clock tree (``make check-clocks``)         core_clk skew 48.8 ps over 9,110 flip-flops,
                                           SRAM clock pins 354.8 to 408.7 ps
hold (``make check-hold``)                 9.6 ps inside the block at every clock
                                           transition from 5 to 120 ps, router reads
                                           at most 4.3 ps above sign-off (margin 6 ps)
four-state reset (``make xcheck``)         none unknown
floorplan (``make check-floorplan``)       all pass
hand-off views (``make handoff-check``)    every port of the five views within 0.9 ps
                                           of the block
=========================================  ==========================================

Worst add-compare-select loop slack at SS, from ``make check-loops`` on the final layout (ps):

======  =======  ==========  ==========
engine  forward  backward 0  backward 1
======  =======  ==========  ==========
0       63.7     83.2        60.1
1       74.8     60.9        61.8
2       77.9     73.4        75.5
3       71.6     106.3       65.9
======  =======  ==========  ==========

Not run or estimated: every figure of a path through the SRAMs rests on the kit's
typical-only SRAM model. The drop was fed at the block's M9 pins, not at a chip's bumps. DRC
ran on 36 of the die's 168 windows. No ATPG and no flat timing of a chip was run. The
gate-level simulation runs the design's own testbench, which has no clock-gate monitor.
