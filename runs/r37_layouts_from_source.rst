r36, r37 and r41: both blocks laid out from the source
======================================================

With the level gate in the RTL (``runs/r35_levels_in_source.rst``), both blocks were laid out
anew from the source with release 3.1's floorplan, outline, power grid, clock tree, spare
clusters and repair scripts. The spares went in afresh after detailed placement, and every
one is unused. r36 was the working build, in which the clock tree's branch balance was found
and fixed. r37 and r41 are ``make signoff-record SIGNOFF_PARALLEL=yes`` on clean checkouts of
``a04ea6e`` and ``8f4bbf2``. r37 found two faults in the new ``make signoff`` itself, which
r41 ran with fixed. Both built the same layouts, byte for byte in DEF, as r36, and their figures
are the ones in the README and ``runs/signoff.csv``.

r36: the first layouts and the branch balance
---------------------------------------------

The first layout of ``ldet`` met every check, but its clock tree came out 60 ps later than
release 3.1's. ``make check-clocks`` gave a mean ``core_clk`` arrival of 369.1 ps (release
3.1: 308.7 ps) and 41.7 ps of skew (30.0 ps), and the tree held 24 balancing delay cells
where release 3.1's had 6. The log of the tree shows the cause::

    Clock branch clock_tap_engine0: registers at 407.6 ps on average
    Clock branch clock_tap_engine1: registers at 406.2 ps on average
    Clock branch clock_tap_engine2: registers at 392.0 ps on average
    Clock branch clock_tap_engine3: registers at 399.7 ps on average
    Clock branch clock_tap_centre: registers at 396.6 ps on average
    Clock branches balanced with 24 delay cells

The balance in ``flow/cts_repair.tcl`` gives the earliest branch one delay cell at a time until
every branch lies within 10 ps of the latest. A BUFx4f adds 17 to 24 ps, more than the
tolerance, so on this placement every cell lifted its branch past the latest one, and the
loop went round all five branches (engine 2 got cells 3, 8, 13, 18 and 23) until it stopped at
its cap of 24 cells with the spread still 15.6 ps. We changed the loop to take out a cell that
does not narrow the spread and stop there. On the same placement it now keeps one cell, with
the branches at 317.9 to 328.7 ps, a mean arrival of 293.5 ps and 32.8 ps of skew.
``ldet3``'s balance, which had converged with two cells, gives the same layout as before the
change, byte for byte in DEF.

Sign-off then ran in the working build under all three configurations. Each passed all 29 of
its checks but ``record``, which compares its figures with r33's in ``runs/signoff.csv``:
``excepted_endpoints`` rose by two (the new register's ends) and ``ldet3``'s ``synth_cells``
by 904 (35,307 to 36,211; ``ldet``'s fell from 47,438 to 47,386). Synthesis maps the slightly
changed RTL differently, and the new record replaces the old one.

r37: the clean-checkout build
-----------------------------

r37 took 1 h 30 min. Both layouts built side by side in about 10 minutes, and both matched
r36's DEFs exactly. Then the two blocks' sign-off runs and ``make signoff-checks`` ran side by
side::

    ldet: SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet_1000: SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet own checks: own checks passed
    ldet3: SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet3 own checks: own checks passed
    signoff checks: make[2]: *** [Makefile:1061: signoff-checks] Error 1

``record`` is not applicable in a run with ``--record``, which writes the figures instead. The
own checks now also run every broken case of the layout checks on the final layout of each
block (``own-checks-bad``), the new-path check with the empty lists, and the power report of
each run with its broken tables. Two faults of the new target showed:

- ``ldet3``'s SLVT check of the global placement found no netlist. ``make final`` writes the
  detailed placement and later stages, and only ``ldet``'s broken floorplan case had written
  the global placement's DEF and netlist, as a side effect. ``make signoff-checks`` now writes
  them first (``c523533``). The check passed on r37's build once the netlist was written
  (5.79% SLVT).
- The checks beside ``ldet``'s sign-off runs wrote its global placement DEF after the final
  one, and ``make own-checks`` takes the newest DEF as the layout to check. So ``ldet``'s SLVT
  share, loops and scan ran on the global placement, its clock report did not run, and
  ``own-checks-bad`` left out the register taken off the tree, although every one passed.
  ``signoff-block`` now gives the final DEF as the latest stage to all its own checks
  (``8f4bbf2``). ``ldet3``'s own checks ran on the final layout in r37.

Every other entry of ``make signoff-checks`` passed, each broken case rejected in every run
(times in s, on a machine shared with the two sign-off lanes):

===================================  =====  ===================================  =====
``ldet``                             s      ``ldet3``                            s
===================================  =====  ===================================  =====
gates-bad                            65     ldet3-bench-bad                      103
buffer-check-bad                     76     slot-bench-bad                       86
scale-bench-bad                      221    proof-survivors-bad                  644
bank-bench-bad                       131    ldet3-survivors-bench                210
xcheck-bad                           0      SLVT, global placement               failed
bench-random                         46     floorplan, placement with spares     13
proof-buffer-bad                     827    scan, placement with spares          12
proof-scale-slot-bad                 257
proof-levels, proof-levels-bad       114
levels-bench-bad                     613
levels-port-bench-bad                98
levels-bench-equivalent              45
check-floorplan-bad                  11
SLVT, global placement               3
equivalence-bad                      226
floorplan, placement with spares     14
scan, placement with spares          12
===================================  =====  ===================================  =====

r41 repeated the clean run at ``8f4bbf2``, with both faults fixed, in 1 h 29 min. Its layouts were
r36's and r37's again, byte for byte in DEF, its ``runs/signoff.csv`` equals r37's, and every
step passed::

    ldet: SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet_1000: SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet own checks: own checks passed
    ldet3: SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ldet3 own checks: own checks passed
    signoff checks: signoff checks passed

The own checks of both blocks ran on the final layouts (``Latest layout stage: final``), and
``make signoff-checks`` wrote both global placements before its checks.

Loop slack of ldet at 1.0 ns
----------------------------

In release 3.1 the worst add-compare-select loop of ``ldet`` at 1.0 ns on the flow's extraction
fell from 39.2 to 22.2 ps (engines 1 to 3, backward units), while sign-off's own extraction gave
those loops +32.1 ps or more. We read the worst path of each of those loops in release 3.1's
layout (r33) and in r37's. In release 3.1 engine 3's first backward loop runs through RVT
cells, with the compare result on a remapped XNOR2x2 driving 14 loads and an INVx5 driving 13
more::

    415.9 ^ metric[44]/QN (SDFHx1_ASAP7_75t_L)
    530.2 v _45946_/SN (FAx1_ASAP7_75t_R)
    ...
    829.2 v remap7107/Y (XNOR2x2_ASAP7_75t_R)      14 loads
    870.4 ^ rebuffer1852/Y (INVx5_ASAP7_75t_R)     13 loads
    ...
    1246.1 v metric[23]/D,  slack 22.2 ps

In the new layout the same unit's worst loop has its compare on an LVT XNOR2x2 with 4 loads and
an SLVT inverter with 12, and more of the path in LVT; it meets at 99.2 ps, and the worst loop of
any engine is 68.0 ps (engine 2's forward recursion). The cause is the timing repair after
the clock tree, which mends only the ends that fail at that point. Its log gives the start:

===================================== ================= =================
repair after the clock tree           release 3.1 (r33) new layout (r37)
===================================== ================= =================
worst slack at the start              -61.6 ps          -122.5 ps
failing ends at the start             20                572
cells resized (of which Vt swaps)     12,087 (10,607)   15,105 (12,995)
buffers removed, inserted             0, 0              0, 0
===================================== ================= =================

In release 3.1 the 20 failing ends were clock-gate enables and the loops met, so the repair
swapped Vt on the gates' paths and left the loops as placement had built them, at about
22 ps. On the new layout the loops were among 572 failing ends and the repair rebuilt them.
The repair's target is set by the flow (no setup margin, so it stops once an end meets), and
the loops' slack therefore depends on where placement leaves them. This is not a fault of a
script: every loop meets setup with the specification's margins in every release, and
``make check-loops`` reports it at each release. A setup margin for the repair would raise the
loops at the cost of more LVT, which the power-recovery release should weigh
(``runs/r38_power_baseline.rst``).

Before and after
----------------

"Before" is release 3.2 (r33, the ECO configurations on release 3.1's layouts), "after" r37.
Setup at SS and hold at FF are sign-off's, in each mode. Loop slacks are ``make check-loops`` on
the flow's extraction (ps, the worst of each engine's three recursions, engines 0 upward).
Clock figures are ``make check-clocks`` at SS without derates, SRAM clock pins apart.

=============================== ==================== ==================== ==================== ====================
figure                          configuration        release 3.2 (r33)    r37                  change
=============================== ==================== ==================== ==================== ====================
setup, function, SS             ldet (1.111 ns)      +139.0 ps            +144.1 ps            +5.1 ps
                                ldet_1000 (1.0 ns)   +28.0 ps             +33.1 ps             +5.1 ps
                                ldet3 (1.111 ns)     +25.6 ps             +28.0 ps             +2.4 ps
setup, shift, SS                ldet, ldet_1000      +3.49 ns             +3.55 ns             +0.06 ns
                                ldet3                +3.50 ns             +3.58 ns             +0.08 ns
hold, FF (both modes)           ldet, ldet_1000      +9.2 ps              +9.8 ps              +0.6 ps
                                ldet3                +9.0 ps              +6.7 ps              -2.3 ps
port register skew              ldet, ldet_1000      6.5 ps               8.1 ps               +1.6 ps
                                ldet3                11.0 ps              11.2 ps              +0.2 ps
loop slack, per engine          ldet (1.111 ns)      166.6, 133.6,        196.7, 200.5,
                                                     134.8, 133.2         179.0, 196.2
                                ldet_1000 (1.0 ns)   55.6, 22.6, 23.8,    85.7, 89.5, 68.0,
                                                     22.2                 85.2
                                ldet3 (1.111 ns)     69.2, 50.1, 21.8     75.6, 73.2, 56.8
power at TT                     ldet                 70.8 mW              70.9 mW              +0.1 mW
                                ldet_1000            78.4 mW              78.5 mW              +0.1 mW
                                ldet3                57.4 mW              57.6 mW              +0.2 mW
static IR drop, VDD             ldet                 1.56%                1.56%                0
                                ldet_1000            1.73%                1.73%                0
                                ldet3                1.53%                1.53%                0
placed cells, spares apart      ldet                 55,304               55,212               -92
                                ldet3                41,444               42,514               +1,070
routed utilization              ldet                 65.5%                65.4%                -0.1%
                                ldet3                63.7%                64.3%                +0.6%
SLVT share of cells             ldet                 8.3%                 8.7%                 +0.4%
                                ldet3                7.9%                 7.4%                 -0.5%
spare reach, farthest cell      ldet                 19.15 um             19.05 um             -0.10 um
                                ldet3                18.13 um             18.00 um             -0.13 um
``core_clk`` mean arrival, skew ldet                 308.7 ps, 30.0 ps    293.5 ps, 32.8 ps
                                ldet3                334.0 ps, 37.9 ps    322.4 ps, 56.5 ps
mutants, all and control        ldet, ldet_1000      30/30, 18/20         30/30, 18/20
                                ldet3                29/30, 17/20         29/30, 17/20
=============================== ==================== ==================== ==================== ====================

The mutant survivors are the same as release 3.2's: 97 and 107 in ``ldet`` and ``ldet_1000``,
which ``make proof-buffer`` and ``make proof-scale-slot`` answer, and 21, 96, 100 and 101 in
``ldet3``, which ``make proof-survivors`` answers.

``ldet3``'s hold fell to +6.7 ps, inside the specification's 8 ps of hold uncertainty, which
sign-off adds before it reports the slack. Its ``core_clk`` skew rose from 37.9 to 56.5 ps: each
engine's branch is within 31.3 ps, and the late end is in the centre branch (at most 357.5 ps
against a mean of 322.4 ps). Neither fails a check, and neither was worked on.

Open
----

- ``ldet3``'s ``core_clk`` skew of 56.5 ps comes from a few late registers of the centre
  branch. No check bounds it, and it was not looked into further.
- ``ldet3``'s placed cells rose by 1,070, from synthesis (904 more cells) and the repairs.
