r33 and r34: release 3.2 from a clean checkout, six configurations signed off
==============================================================================

r33 is ``make signoff-record SIGNOFF_PARALLEL=yes SIGNOFF_JOBS=7`` on a clean checkout of
commit ``b28d6c7``, beside the locked files, with both blocks side by side. For each block it
built release 3.1 from the RTL, signed it off and ran its own checks, then applied the ECO to
that routed database (``make eco-signoff``): the patched sources and their synthesis, the ECO
layout, its views, the sign-off run of each ECO configuration and the ECO's own checks. r34 is
``signoff run --release`` under the six configurations on r33's build, after r33's record was
committed.

The RTL, testbench, model and constraints are release 3.1's (``git diff 3a1775a -- rtl tb
model constraints`` is empty). Release 3.1's synthesized netlists and routed DEFs and netlists
came out byte for byte as in r30.

What went wrong on the way
--------------------------

The committed views of release 3.2 at ``b28d6c7`` were still those of the first ECO layouts,
made before the stage chose ``levels_in_force``'s clock leaf by hold slack
(``runs/r32_first_eco.rst``), so ``ldet3_eco`` failed ``rebuilt`` on five timing views and
passed its 29 other checks. The views were renewed from the current ECO layouts (commit
``2028b22``, identical to r33's hand-off views, compared file by file) and pulled into the
checkout while r33 ran. The chain of ``ldet`` started ``ldet_eco`` in the same second as the
pull, and its ``rebuilt`` check also read the old views, so that run was stopped.
``ldet_1000_eco`` started afterwards and read the new views. ``ldet3_eco`` and ``ldet_eco``
were then run again in the same checkout with ``--record`` (``--out
build/ldet3/signoff/ldet3_eco`` and ``build/signoff/ldet_eco_rerun``), on r33's layouts and
hand-off views. The first repeat of ``ldet_eco`` was killed by the kernel for lack of memory
with five sign-off runs on the machine, and the second ran to the end. ``make eco-paths``
(the new paths on sign-off's extraction) came in with ``2028b22``; ``ldet``'s ECO own checks
ran it, and it was run by hand for ``ldet3`` on r33's build.

Sign-off
--------

Release 3.1's configurations in r33's first pass, and release 3.2's in the runs that counted
(``ldet_1000_eco`` in the first pass, the others repeated as above)::

    SIGNOFF PASS ldet: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet3: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ldet_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ldet_1000_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ldet3_eco: 30 passed; not applicable: antenna, levels, faults, record

The ``--record`` runs wrote the six configurations' figures to ``runs/signoff.csv``; release
3.1's came out as r30's. The first pass of ``ldet3_eco``, before the views were renewed::

    SIGNOFF FAIL ldet3_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

No pending row, ``[[allow]]`` entry or own check in place of one of sign-off's serves the ECO.

Both blocks' own checks passed for release 3.1 and for release 3.2. Release 3.2's are the
floorplan check, the chain trace and scan shift with the list of used spares, the four-state
reset check, SLVT share, loop slack, clock tree, hold against sign-off's extraction, the new
paths (``make eco-paths``), the patched testbench at both core periods (four engines, the
three-engine build and ``ldet3``), and the proofs on the patched RTL (read-buffer order, the
idle second scale slot with four engines, ``ldet3``'s four survivors, and the level gate's
hidden mutants).

Mutants: ``ldet3_eco`` catches 29 of 30 over all modules (96.7%) and 17 of 20 in control
logic (85%), as release 3.1. Its survivors are the four that ``make proof-survivors`` shows
to change no output (21, 96, 100 and 101, which release 3.1's draw numbered 21, 96, 99 and
100: the level gate's new lines move the draw by one). ``ldet_eco`` and ``ldet_1000_eco`` catch 30 of 30 and 18 of 20 in control
logic (90%, against 85% in release 3.1). Their survivors are 97, the read-buffer order that
``make eco-proof-buffer`` proves, and 107, release 3.1's 106, the second pending scale slot that
``make eco-proof-scale-slot`` proves idle with four engines; release 3.1's survivor 110 is caught
now. Line coverage is 596 of 598 in ``ldet`` (the second slot's two lines, as in release 3.1)
and 606 of 606 in ``ldet3``.

Before and after
----------------

"Before" is release 3.1, the sign-off figures of r30; "after" is release 3.2, r33 (and its
repeats above). Setup at SS and hold at FF are sign-off's, in each mode. The new paths are
``make eco-paths`` on sign-off's extraction, the worst over the paths through the used
spares; the 1,000 MHz grade's functional SDC gives ``ldet_1000_eco``'s. The wire of the new
nets is the routed length of the nine ``eco_*`` nets in the ECO's DEF. Loop slacks are ``make check-loops`` on the flow's extraction (ps, the worst of
each engine's three recursions, engines 0 upward).

=================================== ================= ================= ================= ================= ================= =================
figure                              ldet before       ldet_eco after    ldet_1000 before  ldet_1000_eco     ldet3 before      ldet3_eco after
                                                                                          after
=================================== ================= ================= ================= ================= ================= =================
setup, func at SS (ps)              +139.0            +139.0            +28.0             +28.0             +25.6             +25.6
hold, func at FF (ps)               +9.2              +9.2              +9.2              +9.2              +9.0              +9.0
setup, shift at SS (ns)             +3.49             +3.49             +3.49             +3.49             +3.54             +3.50
hold, shift at FF (ps)              +9.2              +9.2              +9.2              +9.2              +9.0              +9.0
new paths, func: setup, hold (ps)   --                +588.8, +25.7     --                +477.8, +25.7     --                +556.0, +29.0
new paths, shift: setup, hold (ps)  --                +4012.3, +25.7    --                +4012.3, +25.7    --                +4005.5, +29.0
loop slack per engine (ps)          166.6, 133.6,     166.6, 133.6,     55.6, 22.6,       55.6, 22.6,       69.2, 50.1,       69.2, 50.1,
                                    134.8, 133.2      134.8, 133.2      23.8, 22.2        23.8, 22.2        21.8              21.8
port skew (ps)                      6.5               6.5               6.5               6.5               11.0              11.0
core_clk skew, sign-off (ps)        27.4              27.4              27.4              27.4              37.4              37.4
power at TT (mW)                    70.8              70.8              78.4              78.4              57.4              57.4
IR drop, VDD (%)                    1.56              1.56              1.73              1.73              1.53              1.53
routed wire (um)                    286,293           286,496           286,293           286,496           222,714           222,933
wire of the nine new nets (um)      --                43.0              --                43.0              --                49.4
utilization (%)                     65.5              65.5              65.5              65.5              63.7              63.7
nets rerouted                       --                25                --                25                --                25
used spares                         --                9 in 2 clusters   --                9 in 2 clusters   --                9 in 2 clusters
mask layers changed                 --                M1 to M7, V1      --                as ldet_eco       --                M1 to M7, V1
                                                      to V6                                                                   to V6
mutants, all and control            100%, 85%         100%, 90%         100%, 85%         100%, 90%         96.7%, 85%        96.7%, 85%
=================================== ================= ================= ================= ================= ================= =================

No timing figure of release 3.1 moved by as much as 0.1 ps, apart from ``ldet3``'s shift setup
(3.54 to 3.50 ns, with 3.5 ns still in hand). The routed wire grew by 203 um in
``ldet`` and 219 um in ``ldet3``: the new nets and the reroutes of the old ones they join.
Hold stays +9.2 ps in ``ldet`` and ``ldet_1000`` and +9.0 ps in ``ldet3``, and ``ldet_1000``'s
setup +28.0 ps. No repair was needed, so no spare buffer or inverter serves as a delay.

Release run
-----------

r34 ran ``signoff run --release`` under each configuration on r33's build, from a clean
checkout beside the locked files whose ``build`` is r33's. ``ldet`` and ``ldet3`` ran at commit
``2028b22`` and ``ldet_1000`` at ``48ff472`` (release 3.1's record is r30's, which r33
repeated), ``ldet3_eco`` at ``1db06a3``, ``ldet_1000_eco`` at ``48ff472`` and ``ldet_eco`` at
``192d129``, the commits that added each one's record. Up to five sign-off runs shared the
machine::

    SIGNOFF PASS ldet: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_1000: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet3: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ldet_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ldet_1000_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ldet3_eco: 31 passed; not applicable: antenna, levels, faults

The ECO configurations' 31 include ``record`` and ``goals`` (cells added, removed, moved and
resized 0, nets rerouted 25 of at most 40).

CI
--

``bash .ci/run`` on a clean clone of ``d2abd3c`` ("Release 3.2"), with an empty HOME and no
other job on the machine: 44 passed, 0 failed, in 3,216 s. The new steps took 93 s (sign-off's
source checks and bench of ``ldet_eco`` and ``ldet3_eco``) and under 1 s (``eco-xcheck``). The
longest steps were ``proof-buffer`` (499 s), ``signoff-source-1000`` (308 s), the early sign-off
runs (180, 171 and 122 s) and ``equivalence-bad`` (179 s). The 20 minutes aimed at are not met,
and nothing was taken out of CI to meet them.

Not run
-------

- The ECO's broken cases (``make eco-bench-bad``, ``make check-used-spares-bad``,
  ``make proof-levels-bad``, ``make eco-xcheck-bad``, ``make eco-paths-bad``) are not part of
  ``make signoff``. Each was run once while this release was made and rejected every case;
  ``check-used-spares-bad`` ran on release 3.1's layouts with a stand-in ECO, and
  ``eco-paths-bad`` on the first ECO layout of ``ldet3``. None was repeated on r33's build.
- ``make check-used-spares-bad`` takes about 10 minutes per block and ``make eco-bench-bad``
  about 10, so CI runs neither.
- Release 3.1's ``make check-spare-placement`` compares the placement before and after spare
  insertion and has no counterpart for the ECO; sign-off's ``frozen`` check holds the ECO's
  placement to release 3.1's instead.
