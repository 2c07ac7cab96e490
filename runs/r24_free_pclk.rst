r24: the APB clock free against the core clock, and the 1,000 MHz grade signed off
==================================================================================

Release 2.0 left the 1,000 MHz grade (``ldet_1000``) SIGNOFF OPEN on the rows of
``tb/pending``, all of them from the drain sweep of ``test=load`` (design review row F6).
Release 2.1 changes the testbench's clocks and its load sweeps in ``tb/ldet_bench.sv`` and
nothing else in ``tb/`` or ``model/``. The RTL changes by one comment, so the layout is
release 2.0's.

Cause
-----

The drain sweep sends a LOAD, then retries a second LOAD every two ``pclk`` cycles until BUSY
lets it through. It counts a pair when the second LOAD reaches the core by edge 73 of the old
set's last window (81 - 8; 84 - 8 with three engines), and must see that on every engine with
both parities of the switch count. Release 2.0's sweep waited one ``pclk`` cycle before the
retries on every second pair, and each pair makes three switches, so the pause and the switch
parity alternated together.

The sweep's printout at 1.0 ns (seed 5, four engines, release 2.0's testbench) gives the edge of
the old set's last window at which the second LOAD arrived::

    pairs without the pause   70 75 75 88 73 69 70 71 75 88 69 75 ...   (early when <= 73)
    pairs with the pause      83 80 81 88 78 85 85 85 81 78 82 81 ...   (never <= 73)

BUSY clears on a ``pclk`` edge a fixed number of ``pclk`` cycles after the first LOAD's switch,
and the retries come every 20 core edges. At 1.0 ns the pause puts them 10 edges later, past
edge 73, on every pair. The paused pairs carry one switch parity, so that parity was reached on
no engine: 4 of the 8 cases (3 of 6 with three engines) were missing at every seed. At
1.111 ns the paused pairs are the early ones (edges 69 to 75) and the bare pairs mostly late,
which is why the same run passed there.

Two more things came out of reading the clocks:

- The testbench computed the core period as ``int'(period_ns * 1000.0 + 0.5)``. The cast
  already rounds, so the period came out one picosecond long: 1001 ps at 1.0 ns and 1112 ps at
  1.111 ns. Sign-off accepts a period within 1%, so no check failed, but neither grade ran at
  its own period.
- ``pclk`` ran at exactly 10 ns with a fixed first edge. With an exact 1.0 ns core clock every
  ``pclk`` edge falls 194 ps after a core edge, and every crossing from ``pclk`` to
  ``core_clk`` is exercised at that one phase. At an exact 1.111 ns the phase slides by 1 ps per
  ``pclk`` cycle.

No run with the free clocks below gave an output that differs from the model, a lost or doubled
transfer, or a wrongly refused access, so the RTL has no crossing fault to fix.

Changes to ``tb/ldet_bench.sv``
-------------------------------

Commit ``99e9c17``, hunk by hunk. No check was removed or loosened: the drain sweep keeps its
edge-73 (76) bound, its limit of 64 pairs and its failure on a missing case.

=== ============================================ ===========================================================
#   hunk                                         reason
=== ============================================ ===========================================================
1   ``PCLK_PERIOD_PS`` 10000 to 10007,           ``pclk`` runs free: its edges slide through the core cycle by
    ``PCLK_PHASE_PS`` replaced by                7 ps per cycle at 1.0 ns and 8 ps at 1.111 ns, and cross it
    ``pclk_phase_ps``, ``PCLK_HIGH_PS``          every 143 (139) cycles
2   ``pclk_phase_ps`` and ``phase_random``       the first ``pclk`` edge, drawn from the seed, from a generator
    declared                                     of its own so that the stimulus streams stay as they were
3   ``pclk`` generator waits for the settings,   the phase is known only once the seed is read; 5003 ps high and
    starts at ``pclk_phase_ps``                  5004 ps low keep every edge on a whole picosecond
4   ``on_clock_edge``, ``pclk_edge_time``        the edge arithmetic follows the new period and first edge
5   ``pclk_phase_at``, ``begin_phase_sweep``,    the phase of each decoded transfer within the core cycle, the
    ``note_pclk_phase``, ``end_phase_sweep``     spread that a sweep reached, and a failure when a sweep that
                                                 asks for it missed a tenth of the core cycle
6   APB master notes the decode edge             every transfer of a sweep counts towards its spread
7   ``load_pair``: optional ``position``         the drain sweep places the first LOAD at a given edge of the
                                                 32-edge slot round, on the first ``pclk`` edge that finds the
                                                 core there (within 40 ``pclk`` cycles)
8   ``load_pair`` printout in ns from edge       the pair's delays were printed as edge counts times 10 ns,
    times                                        which no longer holds
9   ``test_load``: spreads of the pair loop      the load sweeps print their spread and fail below ten tenths
    and the drain sweep
10  drain sweep: pause ``phase / 2 % 2``,        the cause above: parity, pause and position now vary
    position ``10 * (phase / 4) % 32``           independently, and each position is tried with both pauses
                                                 and both parities
11  drain sweep printout of pause, engine and    shows which case each pair reached, and which are missing
    parity, and a line per engine
12  ``test_resets``, ``test_scale_resets``:      the LOAD and SCALE sweeps after a core reset print their
    spreads printed                              spread (they make 8 transfers, too few to require every tenth)
13  ``test_apb_reset_sweep``,                    the reset sweeps print their spread and fail below ten tenths
    ``test_core_reset_sweep``: spreads
14  core period ``int'(period_ns * 1000.0)``     the cast rounds; the old ``+ 0.5`` made the period 1 ps long
15  banner prints the ``pclk`` period and first  a run's log says which clocks it ran
    edge
=== ============================================ ===========================================================

Cases and phases reached
------------------------

``test=load``, seed 5, on the RTL. "Before" is release 2.0's testbench as sign-off ran it
(1001 and 1112 ps); its drain sweep printed no phases, so the spreads come from the same
testbench with only hunks 5, 6, 9, 12 and 13 added (not committed).

========== ======= ====================================== ======================================
period     engines before: drain-sweep cases               after: drain-sweep cases
========== ======= ====================================== ======================================
1.0 ns     4       4 of 8, 64 pairs, FAIL                  8 of 8 after 45 pairs, 14 early pairs
1.0 ns     3       3 of 6, 64 pairs, FAIL                  6 of 6 after 33 pairs, 6 early pairs
1.111 ns   4       8 of 8 after 55 pairs                   8 of 8 after 22 pairs, 13 early pairs
1.111 ns   3       6 of 6 after 31 pairs                   6 of 6 after 10 pairs, 6 early pairs
========== ======= ====================================== ======================================

The ``pclk`` phases at which the transfers of each sweep were decoded, in tenths of the core
cycle reached (four engines; three engines reach the same tenths):

================================ =========== =========== ============= ============= ===========
sweep                            1.0 ns      1.111 ns    1.0 ns,       1.111 ns,     check
                                 before      before      after         after
================================ =========== =========== ============= ============= ===========
load pairs (seed 5)              10          10          10            10            all ten
drain sweep (seed 5)             10          10          10            10            all ten
APB reset sweep (seed 7)         10          10          10            10            all ten
core reset sweep (seed 8)        10          10          10            10            all ten
LOADs after a core reset (6)     10          10          6             10            printed
SCALE writes after reset (13)    7           8           10            8             printed
================================ =========== =========== ============= ============= ===========

Before, the spread came only from the 1 ps error of the core period. With release 2.0's clocks
and the period exact, every transfer at 1.0 ns is decoded 194 ps into the core cycle (1 of 10
tenths), and the load, APB-reset and core-reset runs then fail the new spread check ("pclk edges
met only 1 of the 10 tenths of the core cycle"). That is the check seen failing on a bad input.

The drain sweep reached every case at every seed from 1 to 40 at 0.995, 1.0, 1.005, 1.105,
1.111 and 1.12 ns, with four and three engines (480 runs, at most 58 of its 64 pairs). The load,
APB-reset, core-reset, resets and scale_resets runs passed at seeds 1 to 12 at both grades with
both engine counts (240 runs).

Bad cases and proofs
--------------------

``make bank-bench-bad`` runs ``test=load`` seed 5 on a copy that counts a bank as free 8 edges
early (``tests/cases/bank_free_window_early.patch``), built without the block's assertions,
which would otherwise stop the run first. Every run fails on outputs that differ from the
model: 17 and 13 output cycles with four engines at 1.0 and 1.111 ns, 11 and 8 with three.

``make scale-bench-bad`` needed two changes. The comment change in ``rtl/ldet_output.sv`` moved
the context of ``tests/cases/scale_delay_short.patch``, which no longer applied; it was
regenerated with the same one-line change. With the free ``pclk``, the ``scale_switch`` run on
that copy fails first in the window fit ("no switch window ... matches the outputs", one per
pair) and reaches the testbench's limit of 30 printed errors before its count of differing
cycles (85 at 1.0 ns). The target now accepts either message of the comparison with the model,
and every run of the three scale cases is rejected at both periods.

``make proof-buffer ENGINES=3`` now builds the three-engine block and proves all six backward
units (163 s); release 2.0's proof top always built four engines. The four-engine proof still
proves all eight.

Sign-off
--------

r24 is ``make signoff-record`` on a clean checkout of commit ``a59e8d0`` (the testbench above,
the comment in ``rtl/ldet_output.sv``, and release 2.0's flow and settings), with an empty
``tb/pending``. It took 30 minutes at eight threads: synthesis, layout and GDS, the hand-off
views, both sign-off runs and the own checks. The layout is release 2.0's: ``rebuilt`` found
the committed abstract, timing views and SDCs equal to the new ones, and every timing, drop,
cell and area figure equals r22's. Both grades passed every check::

    SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record

The function checks of each grade at its own period:

=========================== ================================= =================================
check                       ldet (1.111 ns)                   ldet_1000 (1.0 ns)
=========================== ================================= =================================
bench                       16 of 16 items                    16 of 16 items
gatesim                     24 of 24 items (synthesized and   24 of 24 items
                            final netlists, three random
                            starts and all ones)
coverage                    lines 99.7%, branches 99.7%       lines 99.7%, branches 99.7%
                            (3 of 402 points left out)        (3 of 402 points left out)
mutants, all modules        30 of 30 caught (bar 26)          30 of 30 caught (bar 26)
mutants, control            17 of 20 caught (bar 14); 16 of   17 of 20 caught (bar 14); 16 of
                            20 by the design's own bench,     20 by the design's own bench,
                            which binds at a release          which binds at a release
=========================== ================================= =================================

Release 2.0's sign-off could run coverage and mutants only at 1.111 ns, and it gave the same
figures there. The three control survivors are 97, 106 and 110 at both grades, the ones that
``make proof-buffer`` and ``make proof-scale-slot`` show to change no output.

The other main figures (``runs/signoff.csv``): setup +136.3 ps at 1.111 ns and +25.3 ps at
1.0 ns, hold +9.0 ps, static drop on ``VDD`` 1.56% and 1.73%, 55,290 placed cells at 64.8%. Only
the power moved, from 70.75 to 70.86 mW at 900 MHz and from 78.46 to 78.47 mW at 1,000 MHz,
because the workload run's APB transfers now meet the core clock at other phases, which
changes the activity of the ``pclk`` side and of the crossings slightly.

The own checks passed on that layout: SLVT 8.89%, every loop meets setup at 1.0 ns (worst per
engine 39.2, 62.1, 46.3 and 53.3 ps), scan shift through 8 chains (9,611 bits, none lost),
clock skew 43.6 ps, hold 9.1 ps on the router's extraction with 6.0 ps of router optimism
against the 8 ps margin in the func, 1,000 MHz func and shift modes, the four-state reset
check, ``make bench`` and ``make bench3`` (24 runs each, both periods), both proofs, the model
and table checks, and the floorplan check.

Release run (r25)
-----------------

r25 ran ``signoff run --release`` under both configurations in the same checkout, moved on to
commit ``6c10b7f`` (r24's record, ``runs/signoff.csv`` and the documents; nothing that the
layout or the checks read changed), on r24's build. Both grades passed every check, with the
record check holding each figure within 2% of ``runs/signoff.csv``::

    PASS  bench        16 of 16 items passed, 289 s        (ldet_1000)
    PASS  gatesim      24 of 24 items passed, 588 s        (ldet_1000)
    PASS  mutants      2 of 2 items passed, 688 s          (ldet_1000)
    PASS  record       17 of 17 items passed, 0 s          (ldet_1000)
    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars the control mutants count the design's own bench alone: 16 of 20 at each
grade, against a bar of 14.

CI (``.ci/run``) on a clean clone of ``6c10b7f`` with an empty ``HOME`` took 16.8 minutes and
failed only ``scale-bench-bad``, on the patch context described above, which the next commit
fixes. It now runs ``bank-bench-bad``, coverage at both grades and the mutants at 1.0 ns; the
mutants at 1.111 ns run in ``make signoff``.
