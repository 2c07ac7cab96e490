r30 and r31: release 3.1 from a clean checkout, three configurations signed off with spares
===========================================================================================

r30 is ``make signoff-record`` on a clean checkout of commit ``2e17817``, beside the locked
files. It built both layouts from the RTL with the spare cells, ``ldet`` in ``build`` and
``ldet3`` in ``build/ldet3``, wrote and checked both blocks' views, ran the sign-off command
under ``signoff/ldet.toml``, ``signoff/ldet_1000.toml`` and ``signoff/ldet3.toml``, and ran
each block's own checks. r31 is ``signoff run --release`` under the three configurations on
that build, after the record of r30 was committed.

The RTL, testbench, model and constraints are release 3.0's (``git diff a7e7684 -- rtl tb model
constraints`` is empty). The routed DEFs of r30 are identical to those of r29, the first
layouts with spares (``runs/r29_first_spares.rst``).

Sign-off
--------

Every configuration gave SIGNOFF PASS on the clean-checkout build::

    SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``--record`` runs wrote the three configurations' figures to ``runs/signoff.csv``. No
``[[allow]]`` entry and no pending row serve the spares.

Before and after
----------------

"Before" is release 3.0: the sign-off figures of r27, and, where r27 did not record a figure,
the same command run on a build of commit ``a7e7684`` made in this session (its routed layouts
are r27's). "After" is r30. Loop slacks are ``make check-loops`` on the flow's extraction (ps,
the worst of each recursion), at 1.111 ns with ``constraints/ldet_func.sdc`` for ``ldet``, at
1.0 ns for ``ldet_1000`` and at 1.111 ns for ``ldet3``. Skew and mean arrival of ``core_clk``
are ``make check-clocks`` at SS over all flip-flops, SRAM clock pins apart; the port skew is
sign-off's.

=================================== ================= ================= ================= ================= ================= =================
figure                              ldet before       ldet after        ldet_1000 before  ldet_1000 after   ldet3 before      ldet3 after
=================================== ================= ================= ================= ================= ================= =================
setup WNS, func SS                  +136.3 ps         +139.0 ps         +25.3 ps          +28.0 ps          +23.4 ps          +25.6 ps
setup WNS, shift SS                 +3.49 ns          +3.49 ns          +3.49 ns          +3.49 ns          +3.56 ns          +3.54 ns
hold WNS, FF, both modes            +9.0 ps           +9.2 ps           +9.0 ps           +9.2 ps           +9.8 ps           +9.0 ps
core_clk skew, all flip-flops       43.6 ps           30.0 ps           43.6 ps           30.0 ps           45.0 ps           37.9 ps
core_clk mean arrival at SS         312.6 ps          308.7 ps          312.6 ps          308.7 ps          331.9 ps          334.0 ps
core_clk flip-flops on the tree     9,162             9,262             9,162             9,262             7,154             7,240
port skew, core_clk at SS           10.5 ps           6.5 ps            10.5 ps           6.5 ps            12.1 ps           11.0 ps
routed utilization (sign-off)       64.8%             65.5%             64.8%             65.5%             62.7%             63.7%
placed cells                        55,290            55,304            55,290            55,304            41,191            41,444
spare cells                         none              750               none              750               none              645
power at TT                         70.9 mW           70.8 mW           78.5 mW           78.4 mW           57.0 mW           57.4 mW
static drop, VDD and VSS            1.56%, 1.38%      1.56%, 1.38%      1.73%, 1.53%      1.73%, 1.53%      1.53%, 1.37%      1.53%, 1.38%
global route overflow               3 tracks          1 track           3 tracks          1 track           2 tracks          1 track
=================================== ================= ================= ================= ================= ================= =================

Loop slack in ps, on the flow's extraction:

========================  =========  =========  =========  =========  =========  =========
recursion                 ldet                  ldet_1000             ldet3
                          before     after      before     after      before     after
========================  =========  =========  =========  =========  =========  =========
engine 0 forward          150.2      174.0      39.2       63.0       83.3       69.2
engine 0 backward0        179.8      166.6      68.8       55.6       83.1       74.4
engine 0 backward1        191.4      195.5      80.4       84.5       90.2       78.3
engine 1 forward          173.1      176.4      62.1       65.4       15.0       64.3
engine 1 backward0        181.5      194.3      70.5       83.3       86.5       50.1
engine 1 backward1        173.7      133.6      62.7       22.6       67.0       73.6
engine 2 forward          190.1      196.4      79.1       85.4       80.0       63.0
engine 2 backward0        157.3      134.8      46.3       23.8       75.7       81.9
engine 2 backward1        187.7      180.7      76.7       69.7       83.8       21.8
engine 3 forward          195.1      168.5      84.1       57.5       --         --
engine 3 backward0        164.3      133.2      53.3       22.2       --         --
engine 3 backward1        193.1      193.9      82.1       82.9       --         --
========================  =========  =========  =========  =========  =========  =========

The flip-flops on the tree grow by the spare flip-flops (100 and 86). The placed
cells beside the spares grow by 14 in ``ldet`` and 253 in ``ldet3``, from the clock tree and
repair of the new layouts.

Worst paths that moved
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst setup paths at SS, before and after:

- ``ldet`` and ``ldet_1000``: the worst path was a branch-metric bank tag into the candidate
  difference, ``g_engine[2].u_engine.g_unit[0].tag`` to ``u_bmu.difference[33]`` (+25.3 ps at
  1.0 ns). It is now ``g_engine[2].u_engine.g_unit[0].u_bmu.difference[36]`` into
  ``u_acs.metric[55]`` (+28.0 ps), followed by engine 3's first backward loop, ``metric[44]``
  to ``metric[22]`` and ``metric[23]`` (+32.1 ps), and the tag paths (+32.8 ps).
- ``ldet3``: the worst path was engine 1's forward recursion, ``u_forward_acs.metric[32]`` to
  ``metric[23]`` (+23.4 ps), and its next three were the same loop. That loop now has
  +64.3 ps on the flow's extraction, and the worst path is engine 1's forward tag into the
  forward branch-metric difference (+25.6 ps), followed by tag paths of engines 0 and 1.
- Hold: ``ldet``'s worst stays in the output stage's lane buffers (+9.0 to +9.2 ps);
  ``ldet3``'s moved from engine 0's transport register (+9.8 ps) to the output stage's lane
  buffers (+9.0 ps). The routed repair aims every block at the same hold margin, and all
  three configurations end within 0.2 ps of +9.0 ps.

Setup WNS improved in all three configurations and hold held at +9.0 ps or better, over the
specification's margins (35 ps of setup uncertainty and 8 ps of hold margin, both inside the
slack). The loop slacks moved both ways. In ``ldet3`` the worst loop rose from 15.0 to
21.8 ps, engine 1's forward loop rising by 49 ps while engine 2's second backward loop fell
from 83.8 to 21.8 ps; in ``ldet`` at 1.0 ns the worst fell from 39.2 to 22.2 ps, in three of
the backward loops (engines 1, 2 and 3 at 22.6, 23.8 and 22.2 ps), while sign-off's extraction gives those loops
+32.1 ps or more and sign-off's WNS at 1.0 ns rose by 2.7 ps. The placement before the clock
tree is release 3.0's, byte for byte, and the cells of the three loops have the same places;
what changed is the clock tree, which now collects 100 more sinks (skew 43.6 to 30.0 ps), and
the repair after it, which built different logic on the same paths (the worst ``ldet`` loop
now runs through a remapped XNOR2x2 with 14 loads where release 3.0 had two rebuffered
inverters). A cluster in the way of the loop's repair was looked for: the top row of clusters
lies 1 to 1.5 um from the cells of the three loops that fell, but loops with a cluster inside
their registers' box rose as well as fell (engine 1's forward loop of ``ldet3``, with one,
rose by 49 ps), and engine 1's first backward loop of ``ldet3``, with none, fell by 36 ps, so
the spares' sites are not shown to be the cause. No repair was made for it: every loop meets
setup with sign-off's margins, and the lower flow-extraction loop slack of ``ldet`` at 1.0 ns
is listed below as open.

Own checks
----------

Both blocks' own checks passed in r30:

========================================= ====================================== ======================================
check                                     ``ldet``                               ``ldet3``
========================================= ====================================== ======================================
SLVT share (``make check-slvt``)          8.28% of cells                         7.85% of cells
scan shift (``make check-scan``)          8 chains, 9,611 bits, none lost;       8 chains, 7,603 bits, none lost;
                                          100 spare flip-flops on no chain       86 spare flip-flops on no chain
clock tree (``make check-clocks``)        core_clk skew 30.0 ps over 9,262       core_clk skew 37.9 ps over 7,240
hold (``make check-hold``)                met at every clock transition, router  +9.5 ps router, +9.0 ps sign-off,
                                          optimism within the margin             router at most 4.6 ps above sign-off
spare placement                           53,446 kept, 0 moved, 750 spares       40,008 kept, 0 moved, 645 spares
                                          added                                  added
four-state reset (``make xcheck``)        none unknown                           2,207 samples, none unknown
bench, proofs                             every run passes; read-buffer and      every run passes; read-buffer (6 of
                                          scale-slot proofs                      6) and survivor proofs (7 of 7)
floorplan check with spares               all pass; 50 clusters, 19.15 um        all pass; 43 clusters, 18.13 um
========================================= ====================================== ======================================

CI
--

CI (``.ci/run``) now also runs detailed placement and spare insertion of both blocks, the
floorplan check's spare section, the placement comparison, the scan trace with the spare
flip-flops and ``make check-spares-bad``. A run of ``.ci/run`` on a clean clone with an empty
``HOME`` passed all 42 steps. It took 47 minutes, on a machine that was running r30 and two
other sign-off runs at the same time; the new steps took 202 s of it. Release 3.0's CI took
about 19 minutes on an otherwise idle machine, so the new CI is estimated at about
22 minutes there; that was not measured.

Release run (r31)
-----------------

The clean checkout then took commit ``f01b4a0``, which adds r30's ``runs/signoff.csv`` and
documents, and ran ``signoff run --release`` under each configuration on the same build. The
release bars take the design's own testbench alone for coverage and mutants, and accept no
open item::

    SIGNOFF PASS ldet3: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults

Each passed its lock, ``rebuilt`` and ``record`` checks, so the committed views and figures
belong to the signed-off layouts. ``ldet3`` ran first at eight threads; ``ldet`` and
``ldet_1000`` then ran side by side at four threads each. ``make signoff`` itself took
102 minutes at eight threads for both blocks, while CI and other runs shared the machine.

What was not run
----------------

- No metal-only ECO was made with the spares, so no cluster has yet been used.
- The loop slack of ``ldet`` at 1.0 ns on the flow's extraction fell from 39.2 to 22.2 ps
  (engines 1 to 3's backward loops), and engine 2's second backward loop of ``ldet3`` from
  83.8 to 21.8 ps; the cause was not found beyond the clock tree and repair taking another
  course, and no repair was tried.
- ``make check-loops`` at 1.111 ns for ``ldet`` (with ``FLOW_SDC=constraints/ldet_func.sdc``)
  was run on the r29 build, whose routed DEF and SPEF r30 reproduced, not inside ``make
  signoff``.
- CI's time on an idle machine was not measured.
