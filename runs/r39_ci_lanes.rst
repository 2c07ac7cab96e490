r39: CI in three lanes
======================

CI took 3,216 s on an idle machine at release 3.2 (r33): 44 steps, one after the other, of
which the proof of the read-buffer order (499 s), the mutant draw of ``ldet_1000`` (308 s),
the broken copies of the scale path and the level gate, and the early sign-off runs were the
longest. We cut it back to the checks that must hold for every change and ran those in
parallel. Everything else moved, unchanged, into ``make signoff``.

What CI runs
------------

CI keeps sign-off's source checks (``--only lock,design,bench,coverage``) under every
configuration, the mutants of each block at one grade (``ldet_1000`` and ``ldet3``), each
block's flow through global placement with the flow checks (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply fails it) and the
floorplan check, the scan trace and shift of the placed netlist, its equivalence with the RTL,
and ``signoff run --early`` under every configuration. Until r33 CI did not draw ``ldet3``'s
mutants; it does now.

The three lanes run side by side, each at ``THREADS=5``:

========  ==========================================================================
lane      steps, in order
========  ==========================================================================
source    ``ldet`` source checks; ``ldet_1000`` source checks with the mutants
ldet      flow to global placement, scan, equivalence, early runs of ``ldet_1000`` and
          ``ldet``
ldet3     ``ldet3`` source checks with the mutants, flow to global placement, scan,
          equivalence, early run
========  ==========================================================================

The proofs, every broken-case target, the random bench, the benches with bound checkers, the
placement with spare insertion and the spare checks now run in ``make signoff``: those that read
sign-off's extraction in each block's own checks after its sign-off runs
(``LDET_OWN_CHECKS`` and ``own-checks-bad``), the others beside the two blocks' sign-off runs
(``make signoff-checks``, ``LDET_SIGNOFF_CHECKS``). Nothing was removed.

Timing
------

``env -i PATH=$PATH HOME= bash .ci/run`` on a clean clone of ``c700df5``, with an empty build
folder, on a machine with 15 cores (``nproc``) and 47 GB of memory, with nothing else running:

========================  ========  =======  ========================  ========
step                      lane      seconds  step                      seconds
========================  ========  =======  ========================  ========
signoff-source-ldet       source    98       signoff-source-ldet3      416
signoff-source-ldet_1000  source    468      flow-ldet3                90
flow-ldet                 ldet      132      scan-ldet3                14
scan-ldet                 ldet      21       equivalence-ldet3         18
equivalence-ldet          ldet      30       signoff-early-ldet3       138
signoff-early-ldet_1000   ldet      190
signoff-early-ldet        ldet      180
========================  ========  =======  ========================  ========

::

    lanes took 676 s
    12 passed, 0 failed
    wall 677 s

That is 11.3 minutes against 53.6 at r33. The ``ldet3`` lane is the longest (676 s), then the
source lane (566 s) and the ``ldet`` lane (553 s). The mutant draws dominate the first two.

A failing step
--------------

A step that fails still fails CI and prints its log. To see it, a clone of ``ef726a4`` ran CI
with the scan step of ``ldet3`` pointed at a netlist that does not exist. That change was made
in the clone only and never committed. The run went on with the other steps and ended::

    --- scan-ldet3 FAILED (0 s)
    ...
    FAIL: no stitched netlist (build/ldet3/layout/global_place_missing.v)
    make: *** [Makefile:400: check-scan] Error 1
    ...
    lanes took 723 s
    failed: scan-ldet3
    11 passed, 1 failed

and the script's exit status was 1. That run shared the machine with other work, so its time
is not a measure of CI.

Not done
--------

The broken-case targets of release 3.2 now run in ``make signoff`` (r37), not in CI. CI's
mutant draws cover one grade of ``ldet``; ``make signoff`` draws both grades.
