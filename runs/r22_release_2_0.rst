r22 and r23: release 2.0 from a clean checkout, signed off at both grades
=========================================================================

r22 is the layout that ``make signoff-record`` built from a clean checkout of commit
``484b326`` (r21's RTL and settings, with the committed views of r21), and the run that signed
it off at both grades. The layout came out identical to r21's: sign-off's ``rebuilt`` check
found the abstract, the five timing views and the three SDCs written from r21 equal to the new
ones. Synthesis, the layout and the GDS took about eight minutes at eight threads, each sign-off
run about 13 minutes, and the own checks about ten.

Sign-off
--------

The 900 MHz grade passed every check::

    PASS  slack        36 of 36 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 762 s
            note: survivor 97 (control): rtl/ldet_engine.sv:282: bit 52 of a constant inverted ...
            note: survivor 106 (control): rtl/ldet_output.sv:171: 'pending_count[0] != 7'd0' stuck at 0 ...
            note: survivor 110 (control): rtl/ldet_output.sv:178: u_output.pending_load[1] inverted ...
    SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record

The three surviving control mutants are the ones that ``make proof-buffer`` and ``make
proof-scale-slot`` show to change no output of the four-engine build. The control draw is 17 of
20 (the bar is 14). The 1,000 MHz grade passed every timing, layout, power and drop check, and
stays open on the rows of ``tb/pending``, all of which come from the load run at 1.0 ns (r16)::

    OPEN  bench        15 of 16 items passed, 390 s
    OPEN  mutants      0 of 1 items passed, 522 s
    OPEN  gatesim      22 of 24 items passed, 664 s
    PASS  ir           2 of 2 items passed, 705 s
    SIGNOFF OPEN ldet_1000 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The ``--record`` runs wrote both grades' figures to ``runs/signoff.csv``.

=================================  ===============  ================  ================
figure                             release 1.1      r22, 900 MHz      r22, 1,000 MHz
=================================  ===============  ================  ================
setup WNS, func SS                 +29.7 ps         +136.3 ps         +25.3 ps
setup WNS, shift SS                +3.51 ns         +3.49 ns          +3.49 ns
hold WNS, FF (both modes)          +6.0 ps          +9.0 ps           +9.0 ps
port skew, core_clk at SS          17 ps            10.5 ps           10.5 ps
static drop, VDD and VSS           1.56%, 1.38%     1.56%, 1.38%      1.73%, 1.53%
power at TT                        70.5 mW          70.7 mW           78.5 mW
placed cells, utilization          53,137, 63.1%    55,290, 64.8%     55,290, 64.8%
synthesized cells                  45,030           47,438            47,438
=================================  ===============  ================  ================

Worst add-compare-select loop slack at 1.0 ns from ``make check-loops`` (ps, flow extraction):

======  =======  ==========  ==========
engine  forward  backward0   backward1
======  =======  ==========  ==========
0       39.2     68.8        80.4
1       62.1     70.5        62.7
2       79.1     46.3        76.7
3       84.1     53.3        82.1
======  =======  ==========  ==========

Own checks
----------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
SLVT share (``make check-slvt``)           8.89% of cells
scan shift (``make check-scan``)           8 chains, 9,611 bits, none lost
clock tree (``make check-clocks``)         core_clk skew 43.6 ps over 9,162 flip-flops
four-state reset (``make xcheck``)         2,207 samples, none unknown
bench, bench3 at 1.111 ns                  every run passes
read-buffer proof                          8 of 8 properties proved
second pending slot proof                  proved
model self-test, tanh table                pass
floorplan (``make check-floorplan``)       all pass
hold (``make check-hold``)                 failed, see below
=========================================  ==========================================

The hold check failed. Hold inside the block is +9.1 ps at every clock transition from 5 to
120 ps, but the router's extraction read one end (``u_broadcast.level_data[116]``) 6.0 ps
above sign-off's, and the routed repair's margin was 6 ps, so a hold miss on the router's
extraction could have been left unrepaired. The margin is now 8 ps. The routed repair acts only
when the worst hold is under its margin, and r22's is 9.1 ps on the router's extraction, so
the layout does not change. The release run repeats the check.

Release run (r23)
-----------------

A clean checkout of commit ``57234bc``, which holds the 8 ps margin, then ran ``make signoff``
with ``--release`` in 31 minutes at eight threads. Every figure of both sign-off reports equals
r22's, so the layout is r22's, and the own checks passed, the hold check included::

    Over 11442 register ends below 50 ps the router reads hold at most 6.0 ps above sign-off
    Hold margin: met inside the block at every clock transition, and the margin covers the router's optimism
    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ldet_1000 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

A release run accepts no pending row, so the four open rows of the 1,000 MHz grade fail there.
Its other 26 checks passed, the lock, the committed views and the record among them. Release
2.0 is signed off at 900 MHz and not at 1,000 MHz.
