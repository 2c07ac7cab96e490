r27 and r28: release 3.0 from a clean checkout, three configurations signed off
================================================================================

r27 is ``make signoff-record`` on a clean checkout of commit ``63b4627``. It built both
layouts from the RTL, ``ldet`` in ``build`` and ``ldet3`` in ``build/ldet3``, wrote and checked
both blocks' views, ran the sign-off command under ``signoff/ldet.toml``,
``signoff/ldet_1000.toml`` and ``signoff/ldet3.toml``, and ran each block's own checks. r28 is
``signoff run --release`` under the three configurations on that build, after the record of
r27 was committed.

Sign-off
--------

Every configuration gave SIGNOFF PASS on the clean-checkout build::

    SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record

The four-engine layout came out as release 2.1's: its floorplan and routed DEF and its netlist
are identical byte for byte to those of a clean checkout of ``9f23272``, its GDS is equal by
``strmcmp``, and sign-off's ``rebuilt`` check found the committed views equal to the built
ones under both grades. Every figure of ``ldet`` and ``ldet_1000`` equals r24's. The ``ldet3``
layout is r26's (the routed DEF and all views identical), and its figures are r26's apart from
the mutants, which the new checks now catch:

================================= =================== =================== ===================
figure                            ldet, 900 MHz       ldet_1000           ldet3, 900 MHz
================================= =================== =================== ===================
setup WNS, func SS                +136.3 ps           +25.3 ps            +23.4 ps
setup WNS, shift SS               +3.49 ns            +3.49 ns            +3.56 ns
hold WNS, FF (both modes)         +9.0 ps             +9.0 ps             +9.8 ps
port skew, core_clk at SS         10.5 ps             10.5 ps             12.1 ps
static drop, VDD and VSS          1.56%, 1.38%        1.73%, 1.53%        1.53%, 1.37%
power at TT                       70.9 mW             78.5 mW             57.0 mW
placed cells, utilization         55,290, 64.8%       55,290, 64.8%       41,191, 62.7%
die area                          16,707 um2          16,707 um2          13,356 um2
coverage, lines and branches      99.7%, 99.7%        99.7%, 99.7%        100%, 100%
mutants, all (own bench)          30 of 30            30 of 30            29 of 30 (28)
mutants, control (own bench)      17 of 20 (16)       17 of 20 (16)       17 of 20 (17)
================================= =================== =================== ===================

The survivors are 97, 106 and 110 for ``ldet`` (``make proof-buffer`` and ``make
proof-scale-slot``) and 21, 96, 99 and 100 for ``ldet3`` (``make proof-survivors``). The
``--record`` runs wrote the three configurations' figures to ``runs/signoff.csv``.

Own checks
----------

Both blocks' own checks passed. For ``ldet3``:

========================================= ==========================================
check                                     result
========================================= ==========================================
SLVT share (``make check-slvt``)          8.31% of cells
scan shift (``make check-scan``)          8 chains, 7,603 bits, none lost
clock tree (``make check-clocks``)        core_clk skew 45.0 ps over 7,154 flip-flops
hold (``make check-hold``)                +9.8 ps at FF at every clock transition,
                                          router at most 4.8 ps above sign-off
four-state reset (``make xcheck``)        2,207 samples, none unknown
bench at 1.111 and 1.0 ns                 every run passes
read-buffer proof (``ENGINES=3``)         6 of 6 properties proved
survivor proof (``make proof-survivors``) 7 of 7 properties proved
floorplan (``make check-floorplan``)      all pass, five SRAMs, die 5.02:1
========================================= ==========================================

The worst add-compare-select loop slacks of ``ldet3`` per engine are r26's: 83.1, 15.0 and
75.7 ps (engine 1's forward recursion the worst). ``ldet``'s own checks gave r24's figures.

Testbench changes
-----------------

The testbench and model were not locked for this release. The model is unchanged. Every hunk
of ``tb/`` has a reason from a run, and the four-engine runs keep every check they had:

============================================ ================================================= ==================================
hunk                                         change                                            reason
============================================ ================================================= ==================================
``tb/ldet3_tb.sv`` (new)                     ``ldet3`` as the DUT, the bench with three        the new top
                                             engines
``tb/ldet_xcheck_tb.sv``                     the block under test from ``LDET_TOP``            the four-state check of ``ldet3``
``ldet_bench.sv`` @@ -1252, -1273            ``wait_round_position``: the drain sweep fails    release 2.1's note that the search
                                             when no ``pclk`` edge in 40 finds its place       gave up silently; shown to fail on
                                                                                               a copy whose place never holds
``ldet_bench.sv`` @@ -2023, -2080            ``scale_chain``: chains of three LOADs at the     scale-slot mutants B4, B8, D16 and
                                             first transfer taken, with three engines          D17 (below) passed every run
``ldet_bench.sv`` @@ -263, -1239, -2397      tied levels with beats 6 and 7 of one engine's    sign-off mutant 13 of ``ldet3``
                                             windows erased in turn (extremes run)
``ldet_bench.sv`` @@ -1912, -2397            beats through the end of a core reset leave       sign-off mutant 9 of ``ldet3``
                                             DROPPED clear (slots run)
``ldet_bench.sv`` @@ -1705, -2397            a core reset under ``scan_mode`` acts at the      sign-off mutant 98 of ``ldet3``
                                             first edge (core-reset sweep)
============================================ ================================================= ==================================

``runs/ldet3_survivors.rst`` gives the three sign-off survivors that the new checks catch and
the four (21, 96, 99, 100) that ``make proof-survivors`` proves to change no output.

Scale-slot mutants at three engines
-----------------------------------

Sign-off's draw at three engines held two mutants of the scale slots (93 and 102), both caught.
To grade both slots fully, 70 mutants of the pending-slot logic in ``rtl/ldet_output.sv``
(lines 172 to 199: the load conditions, counts, delays, data and reset values of slot 0 and
slot 1, and the scale register) were applied one at a time and run through the 12 runs of
``design3.json`` and the two extra-bench runs at 1.111 ns, built as sign-off builds its mutant
runs (assertions left out):

=============================================================== ============= =============
mutants                                                          before        after
=============================================================== ============= =============
caught                                                           64            68
slot 1 survivors: ``pending_count[0] != 0`` stuck at 1 (B4) and  4             0
its constant (B8) in the slot-1 load; the slot-1 scale enable
stuck at 1 or inverted (D16, D17)
scale two edges early (``pending_count[s] == 3``, E7 and F5)     2             2
=============================================================== ============= =============

Four-engine survivors 106 and 110 are among them (B1 and D5) and are caught at three engines.
The slot-1 survivors show only when two switches come 85 or 86 edges apart twice in a row,
which a SCALE write before each LOAD never brought about. The ``scale_switch`` run now builds
such chains with an APB reset in place of the SCALE write (specification, Testbench clocks),
and ``make slot-bench-bad`` requires it to reject ``tests/cases/scale_slot_every_switch.patch``
(B4) and ``tests/cases/scale_slot_follows.patch`` (D16) at both periods. E7 and F5 change no
output with three engines, because the two slots before every window start are idle. They were
not run at four engines, where ``make scale-bench-bad`` rejects a scale one edge early.

The coverage of ``ldet3`` is 100% of lines and branches before and after these changes, so no
exclusion beyond the two LLR saturation arms was needed.

Release run (r28)
-----------------

The clean checkout then took commit ``3dcd628``, which adds r27's ``runs/signoff.csv`` and
documents, and ran ``signoff run --release`` under each configuration on the same build. The
release bars take the design's own testbench alone for coverage and mutants, and accept no
open item::

    SIGNOFF PASS ldet3: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults

Each passed its lock, ``rebuilt`` and ``record`` checks, so the committed views and figures
belong to the signed-off layouts. ``make signoff`` took 52 minutes at eight threads for both
blocks, and the release runs about 10 minutes each.

What was not run
----------------

- The mutants of ``ldet3`` that bring the scale two edges early (E7 and F5) were not run at
  four engines.
- ``make proof-survivors`` covers the RTL of ``ldet3`` only, with ``pclk`` edges at least 8 core
  edges apart and core resets of at least 36 edges, and says nothing about the cycles before
  each clock's first reset. Sign-off does not read it, so 21, 96, 99 and 100 stay survivors in
  its count.
- CI runs ``ldet3``'s bench, coverage, flow through global placement, scan, SLVT, equivalence,
  early sign-off and bad cases, but not its mutants or proofs, which ``make signoff`` runs.
