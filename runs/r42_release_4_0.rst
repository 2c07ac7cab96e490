r42 to r48: release 4.0, standard-cell power recovered in both blocks
======================================================================

Release 4.0 lowers the standard-cell power of ``ldet`` at both grades and of ``ldet3``, with
the function, the floorplan, the outline and every other target of release 3.2. The testbench
and the model stayed as they were, so the workload that sets the activity is r37's. Two
measures were taken: a clock tree designed below the trunk's taps, and clock gates on rarely
loaded registers. A third, cells sized down after routing, was tried and left out. Both blocks
were laid out anew.

r42 holds the trials of the clock tree at the tree stage and of the sizing step after routing,
r43 the working build's layouts and their sign-off runs of power and timing, r44 and r47 the
clean-checkout ``make signoff-record`` runs, r45 the release runs, and r46 and r48 CI.

Result
------

Standard-cell power is sign-off's ``power_mw`` less its ``macro_power_mw`` (the SRAM model and
the SRAMs' fixed drop-analysis power). r37's figures are those of the power baseline
(``runs/r38_power_baseline.rst``), r47's those of its ``report.json`` files; sign-off's classes
of each run are given.

=================== ============ ============ ============ ============ ============ ============
figure, mW          ``ldet``                  ``ldet_1000``             ``ldet3``
------------------- ------------------------- ------------------------- -------------------------
                    r37          r47          r37          r47          r37          r47
=================== ============ ============ ============ ============ ============ ============
standard-cell       28.99        25.02        32.06        27.67        22.65        19.21
goal                             25.5                      28.2                      20.0
``power_mw``        70.93        66.96        78.54        74.16        57.61        54.17
clock               9.82         6.41         10.87        7.11         7.95         5.14
sequential          9.05         8.38         10.01        9.27         7.11         6.58
combinational       10.12        10.22        11.18        11.29        7.59         7.50
macro               41.93        41.93        46.49        46.49        34.96        34.95
=================== ============ ============ ============ ============ ============ ============

Sign-off's clock class holds the tree's buffers and the clock gates, its sequential class the
flip-flops, and its macro class the SRAMs with their fixed part.

Measure 1: the clock tree below the taps
----------------------------------------

In r37 the tree below the taps came from the builder's stock settings. Traced from the sign-off
power table of r41 (the same layout), its 1,978 cells drew 8.64 mW. 1,219 of them were
``BUFx12f`` SLVT leaves below clock gates, one for nearly every gate, with 5.7 clock pins each
and 4.01 mW between them. The branch trees' leaves drew 2.48 mW and their inner cells 1.88 mW.

We judged each setting at the tree stage (r42). Each trial built the tree from r41's placement
(``make cts`` in a copy of the build), and a power estimate priced the result: the layout at
the tree stage with placement parasitics, TT libraries, and r41's sign-off activity on every
pin that the new layout shares with r41's. Cells new to the layout (the tree's buffers) take
the activity of their inputs. On r41's own tree stage the estimate gave 29.41 mW of standard
cell power, against 28.99 mW from sign-off on the routed layout, so the trials compare
among themselves and not with the goal.

===== ====================================================== ========== ============= =========
trial setting                                                tree cells tree, mW      std, mW
===== ====================================================== ========== ============= =========
r41   stock                                                  1,978      8.89          29.41
e1    gates with up to 8 registers within 40 um drive them   1,130      5.88          26.60
      directly, stock branch trees
e4    e1, LVT buffer list, BUFx8 leaves of 24 sinks in 25 um 695        5.62          26.34
e5    e4 with the direct span at 12 um and BUFx2 leaves      1,102      7.65          28.32
      below the other gates
f1    e5 with SLVT buffers barred                            993        6.64          27.15
f3    f1 with buffers above BUFx8 barred too                 1,132      5.48          26.00
g1    f3 with BUFx3 leaves of 8 sinks in 50 um below gates   951        5.17          25.70
g2    g1 with BUFx6f leaves of 20 sinks in 25 um             1,127      5.37          25.79
===== ====================================================== ========== ============= =========

e1 and e4 saved the most, but a gate that drives registers 40 um away gave them an edge of up
to 84 ps at TT on the placed layout (132 ps at SS), over sign-off's 60 ps at clock pins. With
six registers the edge is about 37 ps within 6 um, 50 ps within 12 um and 62 ps within 20 um,
so the direct span became 12 um (1,006 of 1,183 gates in r41's netlist). e5 then showed the
builder's second habit: with only LVT cells in its list it still built the gates' trees from
``BUFx12f`` SLVT and ``BUFx24`` SLVT buffers, because it sizes a cell by load within the cell's
family, whatever the list says. The tree script now bars those cells while the builder runs
(``LDET_CTS_DONT_USE``) and frees them for the timing repair after it. g1 is the setting of
``flow/config.mk``, and the specification derives its figures (Clock tree).

The branch balance took two or three delay cells in most trials and ten in e3 and e4 (r41:
one). Before routing, on placement parasitics, ``make check-clocks`` gives (ps, without
derates):

======================= ============================ ============================
figure                  ``ldet`` r41 / r47           ``ldet3`` r41 / r47
======================= ============================ ============================
leaves                  1,764 / 885                  1,409 / 724
leaves by class         1,458 SLVT, 265 LVT,         1,137 SLVT, 192 LVT,
                        41 RVT / 885 LVT             80 RVT / 724 LVT
sinks per leaf          1, 6.0, 29 / 1, 5.6, 24      1, 5.9, 29 / 1, 5.8, 24
(least, mean, most)
gates driving their     17 / 1,192                   19 / 907
registers directly
SS mean arrival, skew   367.6, 73.8 / 380.1, 82.7    395.1, 63.5 / 415.2, 82.0
FF mean arrival, skew   250.9, 80.9 / 250.5, 77.5    267.1, 60.5 / 270.7, 87.9
======================= ============================ ============================

Per branch at SS before routing (mean, skew in ps), r47:

=========== ================= =================
branch      ``ldet``          ``ldet3``
=========== ================= =================
engine 0    387.2, 45.2       427.4, 41.3
engine 1    388.1, 51.3       430.4, 61.7
engine 2    381.5, 42.3       393.5, 31.4
engine 3    380.8, 32.8
centre      353.3, 38.8       403.8, 42.8
=========== ================= =================

Placement parasitics overstate the tree's delay. On the routed layouts, with the flow's
extraction, the figures of r47 are:

=========== =========================== =========================== ===========================
corner      branch                      ``ldet`` mean, skew (ps)    ``ldet3`` mean, skew (ps)
=========== =========================== =========================== ===========================
SS          engines 0 to 3              302.5 to 305.9, 26.5 to     342.2 to 346.5, 29.2 to
                                        34.0                        39.9
SS          centre                      300.8, 31.5                 352.3, 30.5
SS          all flip-flops              303.6, 38.4 (r37: 293.5,    345.2, 44.6 (r37: 322.4,
                                        32.8)                       56.5)
FF          engines 0 to 3              179.6 to 182.2, 16.1 to     200.5 to 207.2, 17.3 to
                                        23.3                        28.3
FF          centre                      176.7, 18.9                 207.6, 24.5
FF          all flip-flops              180.2, 29.1                 205.1, 28.3
=========== =========================== =========================== ===========================

``ldet3``'s centre branch, whose late registers had raised its skew to 56.5 ps in r37, now
has 30.5 ps. We did not trace which of the old tree's leaves had made them late.

Sign-off's tables of the first working layouts, with only this measure (r43, before the
register gating): ``ldet`` 25.25 mW of standard-cell power, ``ldet_1000`` 27.93 mW and
``ldet3`` 20.31 mW. The tree then drew 5.01 mW in ``ldet`` (955 cells) and the clock gates
1.22 mW. These layouts, and the next ones, still had a fault of the tree script described
below, which is worth about 0.14 mW.

Measure 2: rarely loaded registers gated
----------------------------------------

The power report's bound column gave 2.22 mW of internal power that ungated flip-flops of
``ldet`` spend in cycles where their output does not change. Synthesis had left three groups
ungated for three reasons:

- The sample buffers' valid ring is 64 entries of two bits per pair, and synthesis gives a set
  of two bits no gate by its own cost rule. Synthesis now gates sets of two bits
  (``tools/synth.tcl``), which gives the ring 64 gates per pair and changes nothing else but
  two two-bit sets of ``pending_scale``.
- The broadcast stages (``level_bank``, ``level_index``, ``level_data``) and the sample
  buffer's ``write_address`` and ``write_data`` had no enable in the RTL and loaded every
  cycle. They now load only in the cycles that raise their own ``level_write``, and with the
  SRAM write. The engines and the SRAM read them only under those strobes.
- ``u_config.levels`` stays ungated, with the other registers that a crossing's exception
  names, because synthesis gives no gate to a register under a timing exception. Writing the
  crossing's exceptions through the shadow registers' pins instead would free it (0.14 mW of
  bound power), but those exceptions are read by layout and sign-off alike, so this release
  leaves them.

Synthesis, before and after:

============================ ============ ============ ============ ============
figure                       ``ldet``                  ``ldet3``
---------------------------- ------------------------- -------------------------
                             r41          r43          r41          r43
============================ ============ ============ ============ ============
inferred clock gates         1,171        1,349        887          1,060
gated bits                   6,238        6,778        4,707        5,214
cells                        47,392       47,042       36,216       35,636
============================ ============ ============ ============ ============

Per unit in ``ldet`` (flip-flops, gates, gated flip-flops and share; the other units are
unchanged):

==================================== ======================== ========================
unit                                 r41                      r43
==================================== ======================== ========================
APB, configuration and sequencer     588, 0, 0, 0%            588, 24, 140, 23.8%
sample buffers, logic                786, 19, 106, 13.5%      786, 171, 502, 63.9%
output stage                         1,310, 256, 1,024, 78.2% 1,310, 258, 1,028, 78.5%
all units                            9,456, 1,183, 7,006,     9,456, 1,361, 7,546,
                                     74.1%                    79.8%
==================================== ======================== ========================

The new gates open rarely: the valid ring's entries in 0.8% of cycles, each broadcast stage
in four cycles per level set, the write registers in 49% of cycles. On sign-off's tables this
measure saved 0.37 mW in ``ldet`` (25.25 to 24.88 mW), 0.41 mW in ``ldet_1000`` and 1.23 mW
in ``ldet3``, both layouts with the fault below. The last figure includes a new placement:
``ldet3``'s new netlist placed differently, and its tree came out with 801 cells instead of
1,054.

The barred cells
----------------

The tree script freed the cells it had barred, after the tree, as one list of every buffer and
inverter that the patterns matched. That list also held the xp inverters, which the flow bars
everywhere, so the timing repair after the tree used 3,151 ``INVxp33`` and 1,082 ``INVxp67``
SLVT inverters in ``ldet``, and its SLVT share rose from 8.7% to 14.6%. ``make check-slvt``
showed it, within its 32% bound. The repair script now sets the flow's own list again after
the freeing. The layouts of r44 and r47 come from that script: ``ldet``'s SLVT share is 6.7% and
``ldet3``'s 5.1%, and standard-cell power is 0.14 mW higher in ``ldet`` than with the fault
(25.02 against 24.88 mW), 0.15 mW in ``ldet_1000`` and 0.13 mW in ``ldet3``.

Power by unit, r37 (r41's tables, equal to r37's) against r47 (the same layouts as the last
working build), table power in mW:

==================================== ======== ======== ======== ======== ======== ========
unit group                           ``ldet``          ``ldet_1000``     ``ldet3``
------------------------------------ ----------------- ----------------- -----------------
                                     r37      r47      r37      r47      r37      r47
==================================== ======== ======== ======== ======== ======== ========
APB, configuration and sequencer     0.604    0.448    0.668    0.495    0.546    0.438
sample buffers, logic                1.301    1.048    1.445    1.164    1.133    0.860
branch metric units                  7.324    7.353    8.099    8.132    5.551    5.490
forward recursions                   1.886    1.860    2.084    2.055    1.356    1.331
warm-up and backward units           3.039    2.979    3.352    3.286    2.088    2.087
LLR units                            4.051    4.186    4.463    4.612    3.103    3.147
engine control                       0.181    0.194    0.200    0.215    0.138    0.133
output stage                         1.125    1.114    1.250    1.237    1.002    0.985
clock tree                           8.637    5.101    9.558    5.658    7.042    4.131
spare cells                          0.109    0.110    0.122    0.122    0.094    0.094
SRAMs with their wrappers            30.669   30.564   33.982   33.867   25.553   25.470
total                                58.926   54.957   65.225   60.844   47.608   44.167
==================================== ======== ======== ======== ======== ======== ========

Each engine's clock gates stay with their units, so the units' rows take in the clock gates'
power; ``ldet``'s 1,361 gates drew 1.31 mW (1.18 mW for 1,183 in r37).

Measure 3: logic sized for power after routing
----------------------------------------------

The step was tried on the first working layout of ``ldet`` (measure 1 only), in the routed
repair ahead of the filler cells, with a setup margin of 20 ps at SS at 1.0 ns on the flow's
extraction, and with the add-compare-select loops and every cell that feeds their metric
registers (9,742 cells) held as they were.

- The router's own power recovery, with the margin given, resized 7,000 to 9,300 cells, fell
  4 to 12 ps below the margin in its last step, and then took the whole change back, at
  margins of 10, 20 and 30 ps and at every share of paths tried. With sizing alone or with
  fewer cells per step it changed nothing.
- Our own script moved every logic cell with more than the margin plus 10 ps of slack to the
  next slower threshold class (8,484 cells), then put back the cells of every path below the
  margin (1,271 in three rounds). 7,213 stayed, the worst setup slack was 20.1 ps, and the
  estimate on the flow's extraction gave 0.116 mW less in ``ldet``.
- The same script with a size down where a smaller drive exists kept 6,598 cells after four
  rounds and saved 0.094 mW.

Both are under the 0.2 mW that would pay for the step's risk to the hold repair and the
loops, so release 4.0 leaves it out. The threshold classes of logic cells matter little here:
internal power at TT differs little between them, and leakage is small.

Timing and the other figures
----------------------------

"r37" is release 3.2 built from the source, "r47" the clean-checkout run. Setup at SS and hold
at FF are sign-off's in each mode. Loop slacks are ``make check-loops`` on the flow's
extraction, the worst of each engine's three recursions, engines 0 upward.

=============================== ==================== ==================== ====================
figure                          configuration        r37                  r47
=============================== ==================== ==================== ====================
standard-cell power             ldet                 28.99 mW             25.02 mW
                                ldet_1000            32.06 mW             27.67 mW
                                ldet3                22.65 mW             19.21 mW
setup, function, SS             ldet (1.111 ns)      +144.1 ps            +140.1 ps
                                ldet_1000 (1.0 ns)   +33.1 ps             +29.1 ps
                                ldet3 (1.111 ns)     +28.0 ps             +29.6 ps
setup, shift, SS                ldet, ldet_1000      +3.55 ns             +3.53 ns
                                ldet3                +3.58 ns             +3.57 ns
hold, FF (both modes)           ldet, ldet_1000      +9.8 ps              +10.8 ps
                                ldet3                +6.7 ps              +9.3 ps
port register skew              ldet, ldet_1000      8.1 ps               8.5 ps
                                ldet3                11.2 ps              13.0 ps
clock edge at registers, TT     ldet, ldet_1000      24.3 ps              45.9 ps
                                ldet3                26.3 ps              47.7 ps
loop slack per engine, flow's   ldet (1.111 ns)      196.7, 200.5,        189.1, 192.1,
extraction                                           179.0, 196.2         190.4, 203.3
                                ldet_1000 (1.0 ns)   85.7, 89.5, 68.0,    78.1, 81.1, 79.4,
                                                     85.2                 92.3
                                ldet3 (1.111 ns)     75.6, 73.2, 56.8     33.8, 22.3, 72.1
loop slack per engine,          ldet_1000 (1.0 ns)   not kept             84.3, 87.3, 84.9,
sign-off's extraction                                                     101.2
                                ldet3 (1.111 ns)     83.0, 81.5, 63.0     41.3, 29.6, 80.8
static IR drop, VDD             ldet                 1.56%                1.55%
                                ldet_1000            1.73%                1.72%
                                ldet3                1.53%                1.51%
SLVT share of cells             ldet                 8.7%                 6.7%
                                ldet3                7.4%                 5.1%
placed cells, spares apart      ldet                 55,212               54,321
                                ldet3                42,514               40,903
routed utilization              ldet                 65.4%                63.7%
                                ldet3                64.3%                62.2%
spare reach, farthest cell      ldet                 19.05 um             19.29 um
                                ldet3                18.00 um             17.97 um
``core_clk`` mean arrival, skew ldet                 293.5 ps, 32.8 ps    303.6 ps, 38.4 ps
                                ldet3                322.4 ps, 56.5 ps    345.2 ps, 44.6 ps
mutants, all and control        ldet, ldet_1000      30/30, 18/20         30/30, 17/20
                                ldet3                29/30, 17/20         29/30, 17/20
=============================== ==================== ==================== ====================

Timing held at both grades. Setup at 1.0 ns fell by 4.0 ps, and ``ldet3``'s rose by 1.6 ps;
hold rose by 1.0 ps in ``ldet`` and 2.6 ps in ``ldet3``. The clock edge at the registers,
sign-off's ``clock_slew_ps`` at TT, went from 24.3 to 45.9 ps in ``ldet``, against 60 ps
allowed, because 1,192 gates now drive their registers themselves. The loops' slack moved with
the repair after the tree, as in r37 (``runs/r37_layouts_from_source.rst``): it started with
410 failing ends in ``ldet`` (572 in r37) and resized 17,946 cells. ``ldet3``'s worst loop at
1.111 ns is engine 1's second backward unit, +22.3 ps on the flow's extraction and +29.6 ps on
sign-off's. Loop slack at 1.0 ns on sign-off's extraction was not kept for r37, whose
``ldet_1000`` run left only the FF extraction.

What was not taken
------------------

- **SRAM clock gating.** The kit's SRAM model charges 1.345 pJ on every edge of ``rclk`` and
  ``wclk``, whatever the enables do. Gating each clock pin with its port's enable would save
  7.1 mW in ``ldet`` on this workload (8.0 mW in ``ldet_1000``, 7.3 mW in ``ldet3``) and about
  4 mW in a continuous read, since the sample SRAMs' enables run freely from the end of the
  core reset (writes in every other accepted slot, reads in 22 of every 32 cycles). All of that
  estimate rests on the SRAM model, and a real SRAM spends little on an edge with its enables
  low. The sample buffer would need its write and read requests tied to traffic, and the
  testbench, which counts three hand-instantiated clock gates per engine and fails on any gated
  edge outside a window's busy span, would need new clock-gate rules. A gate cannot drive an
  SRAM clock pin directly either: an ICGx1 on a 25 fF pin gives a 357 ps edge at SS against the
  SRAM's 227 ps limit, so the gate needs a buffer or a larger size, tapped earlier in the tree.
- **An idle gate per engine** (0.7 mW on this workload, 1.2 mW in ``ldet3``), because it moves
  every path between an engine and the centre slice and adds gates to the RTL.
- **Spare flip-flops off the clock tree** (0.15 mW), because a metal-only ECO that uses one
  then needs no new clock wire.
- **The level copy's gate** (0.14 mW of bound power), for the constraint reason above.

Mutants
-------

The RTL change moved sign-off's draw. In ``ldet`` the survivors are 97 and 108 (the old 107,
renumbered) and a new one::

    survivor 106 (control): rtl/ldet_broadcast.sv:52: u_broadcast.stage_load[0] inverted as the
    condition of 'if (stage_load[0]) begin', in the logic of u_broadcast.level_bank

In that mutant the first broadcast stage takes the bank outside transfers and holds it during
them, so it differs only if the inactive bank changes during the four cycles of a transfer,
which the sequencer does not do (Level banks and switching). No port shows it, and the locked
testbench cannot be given a new test. ``make proof-broadcast`` proves that the bank holds
through every transfer and that the mutant's bank equals the design's whenever it is read,
with four and with three engines (``runs/broadcast_survivor.rst``). ``ldet3``'s survivors are the four that
``make proof-survivors`` answers, renumbered 21, 96, 99 and 100. Both blocks pass the draw
(``ldet`` 30/30 and 17/20, ``ldet3`` 29/30 and 17/20).

r44 to r47
----------

r44 ran ``make signoff-record SIGNOFF_PARALLEL=yes`` on a clean checkout of ``61c10df``. Both
layouts equal the working build's, byte for byte in DEF, and so do the synthesized netlists.
``ldet``, ``ldet_1000`` and ``ldet3`` gave SIGNOFF PASS (29 passed each), but ``ldet3``'s own
checks failed on ``make proof-survivors``, which ran out of its 1,200 s without a verdict::

    === proof-survivors
    FAIL: the model checker ended without a verdict
    FAIL: the four survivors are not proved harmless

The proof had taken 663 s at release 3.2 and 1,057 s alone on the new RTL, whose broadcast
stages now hold their values between transfers, and beside the sign-off lanes and two release
runs it passed 1,200 s. The time-out of the proofs is now an hour (``7f875a9``). The rest of
r44 was stopped.

The release runs (r45) ran ``signoff run --release`` under each configuration in r44's
checkout, against the figures that r44 recorded::

    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet3: 30 passed; not applicable: frozen, antenna, levels, faults

Each passed ``goals`` (the standard-cell power among them: 25.024, 27.675 and 19.214 mW) and
``record`` against r44's figures. At a release only the design's own testbench counts for the
mutants: ``ldet`` and ``ldet_1000`` caught 30 of 30 and 16 of 20 in control logic with it
alone (the bar is 26 and 14), ``ldet3`` 28 of 30 and 17 of 20.

r47 ran ``make signoff-record SIGNOFF_PARALLEL=yes`` on a clean checkout of ``7f875a9`` in
1 h 50 min. Its layouts equal r44's, byte for byte in DEF, and its figures r44's. Its verdicts::

    ldet: SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet_1000: SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet own checks: own checks passed
    ldet3: SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet3 own checks: own checks passed
    signoff checks: signoff checks passed

It shared the machine with r48 and the last release run for its first hour. ``make
proof-survivors`` took 985 s of its hour, and ``make proof-broadcast`` with its broken case and
the mutant's bench passed in ``ldet``'s checks.

Two earlier clean runs, at ``9021719`` and ``7d940cd``, were stopped without a verdict: the
first when the fault of the barred cells showed, the second because its commit still held the
views of the faulty layouts.

CI (r46) ran ``bash .ci/run`` on a clean clone of ``9021719`` with an empty HOME, while the
first of those clean runs built its layouts and started its sign-off: 12 passed, 0 failed, in
12 min 4 s on 15 cores and 47 GB. CI ran again (r48) on a clean clone of ``7f875a9``, the code of release 4.0, with an empty HOME:
12 passed, 0 failed, in 24 min 42 s, on the same machine while r47's sign-off lanes and the
last release run took most of its cores and memory. On an idle machine CI took 677 s at
release 3.2 (``runs/r39_ci_lanes.rst``); it was not timed idle here.

Not run and not checked
-----------------------

- The trials of r42 were judged by an estimate, not by sign-off, and only g1 was routed.
- Measure 3 was judged on the flow's extraction with an estimate, not by sign-off.
- The savings of measure 2 on its own at the same placement were not measured; the figures
  above compare two placements.
- Glitch power is not counted, since the activity comes from a simulation without delays.
