r29: the first layouts with spare cells, and the sign-off trial of ldet3
========================================================================

r29 is the flow of release 3.1 on both blocks, with the spare cells inserted after detailed
placement (``flow/spares.tcl``), carried through the clock tree, routing, repair and GDS. Its
first use was a sign-off trial on ``ldet3``, to see how each check treats cells with tied
inputs and open outputs and registers with no match in the RTL, before anything else was built
on them.

The RTL, testbench, model and constraints are release 3.0's: ``git diff a7e7684 -- rtl tb
model constraints`` is empty. Synthesis and detailed placement are release 3.0's too: a build
of commit ``a7e7684`` beside this one gave the same synthesized netlist and the same detailed
placement database (``3_5_place_dp.odb``), byte for byte, for ``ldet``.

Insertion
---------

The insertion log (``3_6_spares.log``) of each block:

============================ =========================== ===========================
item                         ``ldet``                    ``ldet3``
============================ =========================== ===========================
grid                         3 rows by 14 columns        3 rows by 13 columns
grid points on an SRAM halo  0_03, 0_05, 0_09, 0_12,     0_09, 0_11, 1_09, 1_11
                             1_03, 1_05, 1_09, 1_12
clusters                     50                          43
spare cells                  750 (100 flip-flops)        645 (86 flip-flops)
instances kept in place      53,446                      40,008
============================ =========================== ===========================

``make check-spare-placement`` compares every instance of the detailed placement with the
placement after insertion: ``ldet`` kept 53,446 in place with 0 moved, changed or removed and
750 added, all spares; ``ldet3`` kept 40,008, with 0 moved and 645 spares added.

The first insertion wired only the pins of signal type, so the flip-flops' clock pins, of clock
type, stayed unconnected. A trial on that layout failed ``structure`` with 86 undriven
``spare_*`` clock pins, and passed the other checks that it reached. The insertion now joins
clock pins to ``core_clk`` as well, and the layouts below are built with it.

Both blocks then routed with no violation. The same layouts came out of builds at seven and at
eight threads (routed DEF, netlist and placements identical).

Sign-off trial of ldet3
-----------------------

``signoff run signoff/ldet3.toml -j 8 --out build/ldet3/signoff_trial`` on the new ``ldet3``
layout, with release 3.0's committed views:

::

    SIGNOFF FAIL ldet3 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were still release 3.0's, as expected; the views
were renewed afterwards (``make handoff``, ``make views``). Every other check passed, with
setup +25.6 ps and hold +9.0 ps. No ``[[allow]]`` entry and no pending row was needed for the
spares. How the checks treated them, from the run's report:

=============== ===============================================================================
check           the spares in the trial
=============== ===============================================================================
structure       no finding: 0 constant outputs, unread inputs or undriven nets and pins. The
                tied inputs are driven by the cluster's TIELOx1 and the open outputs are not
                reported.
equiv, rtl      7,347 of 7,347 registers and 92 of 92 outputs proved equal. The 86 spare
                flip-flops have no match in the synthesized netlist or the RTL and drive no
                compared point, and neither check reports them.
crossings       0 registers whose clock pin takes no clock: the spare flip-flops are clocked by
                ``core_clk`` and take part in no crossing.
constrained     0 register clock pins with no clock, 0 unconstrained endpoints in both modes:
                the spare flip-flops' D pins are timed endpoints (finding H1 of the review).
clocks          7,438 clock pins on the tree; the slew check covers 7,433 flip-flop clock pins,
                the 7,347 of the design and the 86 spares.
electrical      0 slew or capacitance violations in either mode at any corner; one tie per
                cluster drives its 30 tied pins.
lvs             0 opens of 44,558 nets, 0 shorts, the GDS equal to the database, cells included.
gatesim         24 of 24 runs pass on the synthesized and final netlists. The final netlist
                holds the spares; their flip-flops load 0 at each clock edge and drive nothing.
power           the spares count in the power, with leakage only on the gates.
=============== ===============================================================================

Own checks on the first layouts
-------------------------------

================================== ====================================== ======================================
check                              ``ldet``                               ``ldet3``
================================== ====================================== ======================================
floorplan check, spare section     750 cells in 50 clusters, 15 each      645 cells in 43 clusters, 15 each
                                   by function; inputs tied, CLK on       by function; inputs tied, CLK on
                                   ``core_clk``, outputs open, all        ``core_clk``, outputs open, all
                                   FIXED, RVT                             FIXED, RVT
farthest cell from a cluster       19.15 um (``u_output._2964_`` from     18.13 um (a clock gate, from
                                   ``spare_2_07``)                        ``spare_2_06``)
spare flip-flops on a chain        0 of 100                               0 of 86
scan shift                         9,611 bits, none lost                  7,603 bits, none lost
placed utilization (floorplan      64.9% (release 3.0: 64.2%),            63.0% (release 3.0: 62.0%),
check, own measure)                at most 65%                            at most 65%
================================== ====================================== ======================================

The floorplan check's utilization limit of 65% is the project's own guide for placement, not
a limit of the specification; ``ldet`` is 0.1 point under it. ``make check-spares-bad`` rejects
a spare flip-flop on a chain (in both the scan trace and the floorplan check), a cluster
without its XOR2, the north-west cluster removed (a cell 32.1 um from the nearest cluster in
``ldet3``) and a logic cell moved by one site.

What was not run
----------------

- The trial ran on ``ldet3`` only; ``ldet`` and ``ldet_1000`` were first signed off in the
  clean-checkout run of release 3.1 (``runs/r30_release_3_1.rst``).
- No metal-only ECO was made with the spares; that is a later release.
