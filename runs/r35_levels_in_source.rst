r35: release 3.2's level gate in the source
===========================================

Release 3.2's level-set gate on ``out_valid`` lived as three patches that make applied to
copies of the sources in the build folder. They are now part of ``rtl/``, ``tb/`` and
``model/``, applied unchanged (commit ``70d9abb``), and the bound level-gate checker
``tb/ldet_levels_check.sv`` is compiled into every RTL run of ``make bench``. This record
covers the bench and proof targets that moved from the patched copies to the source, the port
check of the gate's opening edge, and the mutant draws of the three sign-off configurations on
the new source.

Targets on the source
---------------------

The targets of the ECO's bench file became targets of the Makefile's verification section and
read the source. Every ``tests/cases/levels_*.patch`` applies to ``rtl/`` as it stands, and the
``eco/`` folder is gone.

===============================  =====================================  ===============================================
ECO target                       now                                    result
===============================  =====================================  ===============================================
``eco-bench``, ``eco-bench3``    ``make bench``, ``make bench3``, with  28 of 28 runs pass on ``ldet_tb`` and on
                                 the resets and levels runs added       ``ldet_tb3`` (1.111 and 1.0 ns)
``eco-bench-ldet3``              ``make bench BLOCK=ldet3``             28 of 28 runs pass on ``ldet3_tb``
``eco-xcheck``                   ``make xcheck``                        ``XCHECK PASS``, 1,989 samples of
                                                                        ``levels_in_force``, none unknown
``eco-xcheck-bad``               ``make xcheck-bad``                    rejects ``levels_in_force`` without reset
``eco-bench-bad``                ``make levels-bench-bad``, one target  13 copies and benches, every run rejected
                                 per case (``levels-bad-NAME``)
``eco-bench-equivalent``         ``make levels-bench-equivalent``       28 of 28 runs pass on ``ldet_tb3``
``proof-levels``, ``-bad``       the same names, on ``rtl/``            see Proof
===============================  =====================================  ===============================================

``make xcheck-bad`` used a copy whose valid pipeline has no reset. On the new source that copy
passes the four-state check (``XCHECK PASS``), because ``levels_in_force`` holds ``out_valid`` at
a known zero, and the proof shows that it changes no output. The target now uses
``tests/cases/levels_not_reset.patch``::

    ERROR at 4.188 ns: levels_in_force x
    ERROR at 143.063 ns: out_accept 1 out_valid x
    the four-state check rejects a levels_in_force without reset

The last lines of ``make levels-bench-bad``::

    ERROR at 2634.873 ns, core edge 2371, pclk edge 262: out_valid 1, expected 0 (in_valid captured at edge 2284)
    the testbench rejects a gate that ORs levels_in_force into the valid term in every run
    ERROR at 113.773 ns, core edge 102, pclk edge 11: ID reads 4c440204, expected 4c440304
    the testbench rejects ID version left at 0x02 in every run

The ECO's own proofs ``eco-proof-buffer``, ``eco-proof-scale-slot`` and ``eco-proof-survivors``
need no counterpart, since ``make proof-buffer``, ``proof-scale-slot`` and ``proof-survivors``
already read ``rtl/``.

The opening edge at the ports
-----------------------------

After a core reset the first non-zero beat must leave with the first beat of the first window
scored with a transferred set, ``LATENCY`` edges after that beat entered. The testbench checks
this at the ports in every run: it finds the first valid beat out after each core reset and
compares its edge with the model's. Sign-off builds the bench from the design description's
files, without the bound checkers, so only that check can see a gate that opens early in
sign-off's bench and mutant runs.

Before changing anything, we built the bench in the same way and ran it on two broken copies,
one whose gate opens one edge early (``levels_set_early``) and one that opens two edges early
(the new ``levels_set_two_early``), in the 12 runs of the design description and the resets
and levels runs, at 1.111 and 1.0 ns:

==========================  ==================  ==================  ==================
copy                        ``ldet_tb``         ``ldet_tb3``        ``ldet3_tb``
==========================  ==================  ==================  ==================
one edge early              18 of 28 rejected   0 of 28 rejected    0 of 28 rejected
two edges early             18 of 28 rejected   0 of 28 rejected    0 of 28 rejected
==========================  ==================  ==================  ==================

With four engines every run that holds beats back before its first switch rejects both
copies. The workload, noiseless, load, apb_reset_sweep and scale_switch runs hold none back
(``0 beats held back before it``), so nothing is there to leak::

    ERROR at 4460.137 ns, core edge 4460, pclk edge 445: level gate: segment 1 (core edges 3787 to 4459, first switch window 4 at edge 3821): first beat out at edge 3907, expected at edge 3908

With three engines neither copy can fail any run. The slots before every window start are
idle (8 to 10, 19 to 21, 30 and 31 of each epoch of 32), so in the one or two edges by which the
gate opens early the output register takes a zero valid term and a zero beat. This is not a
gap in the stimulus. From the first core reset on, the two copies give the same outputs as the
RTL for every input, and no change to the testbench can make them fail, so the main bench was
not changed. Instead:

- ``make levels-port-bench-bad`` builds the bench as sign-off does and requires the four-engine
  bench to reject both copies in the erasures, apb and scale_resets runs at both periods. It
  does (6 of 6 runs each, first beat one or two edges ahead of the expected one).
- Bit 3 of ``make proof-levels`` proves that with three engines neither copy lets a valid beat
  through that the RTL holds back (``runs/levels_survivors.rst``).

No run was added to the design descriptions. At ``2695c07``, where the draws below ran,
sign-off's extra bench compiled the clock-gate and read-buffer checkers but not
``tb/ldet_levels_check.sv``, and ran the apb and resets runs but not the levels run, so in
sign-off's mutant runs the three-engine copies would have survived unless sign-off's own
analysis proved them. No such mutant was drawn in r35. The extra bench of every configuration
now compiles the checker and adds ``+test=levels +seed=14`` (commit ``9b6a71e``, as release
3.2's ECO configurations did). With the checker compiled in, the apb and resets runs already
reject the one-edge copy on ``ldet_tb3`` without ``+rtl_checks``, as the extra bench runs::

    ERROR at 2610.987 ns, core edge 2350, pclk edge 260: levels_in_force 1 after core edge 1182, expected 0 (segment 0, first switch at edge 1094)

Proof
-----

``make proof-levels`` on the source, in 92 s::

    bit 0: Property proved.  Time =     1.95 sec
    bit 1: Property proved.  Time =    26.69 sec
    bit 2: Property proved.  Time =     1.45 sec
    the valid pipeline without reset and levels_in_force from the first slot alone change no output with 4 engines
    bit 0: Property proved.  Time =     2.36 sec
    bit 1: Property proved.  Time =    38.95 sec
    bit 2: Property proved.  Time =     0.92 sec
    bit 3: Property proved.  Time =    12.00 sec

Bit 2 as written for release 3.2 was still open after 511 s with four engines on the source
(43 s on the patched copies), so it now carries the invariant that the second pending slot
counts behind the first until the gate opens. Bit 3 needed the same invariant. Without it the
model checker was still open after the 1,200 s time-out. ``make proof-levels-bad``::

    bit 0: Output 0 of miter "build/proof/levels_reset_open/proof/model" was asserted in frame 1.  Time =     0.02 sec
    bit 0: Output 0 of miter "build/proof/levels_set_at_switch/proof/model" was asserted in frame 21.  Time =     1.49 sec
    bit 3: Output 0 of miter "build/proof/levels_early_4/model" was asserted in frame 20.  Time =     0.46 sec

The last case is bit 3 with four engines, where a valid beat comes right before a switch
window.

Mutant draws
------------

``signoff run CONFIG --only lock,design,bench,mutants -j 4`` on each configuration, one at a
time, on commit ``2695c07`` (verdict PARTIAL, as ``--only`` asks). Lock, design and bench
passed in each (the bench's 16 items are the 12 runs of the design description and its checks
of the top, both clocks and the reset). The mutant runs use the extra bench's two runs as well.

=======================  ==================  ==================  ==================
                         ``ldet`` (900 MHz)  ``ldet_1000``       ``ldet3``
=======================  ==================  ==================  ==================
all, caught              30 of 30 (100%)     30 of 30 (100%)     29 of 30 (96.7%)
control logic, caught    18 of 20 (90%)      18 of 20 (90%)      17 of 20 (85%)
own bench alone          100%, 85%           100%, 85%           93.3%, 85%
proved equivalent        1                   1                   1
survivors                97, 107             97, 107             21, 96, 100, 101
mutants check            426 s               437 s               391 s
=======================  ==================  ==================  ==================

These are the figures of release 3.2's ECO configurations in r33, and the survivors are the
same mutants. In ``ldet`` and ``ldet_1000`` (one draw, the same at both grades), 97 inverts one
mask bit of engine 2's first read buffer, which ``make proof-buffer`` proves no used read sees
(``runs/buffer_proof.rst``), and 107 keeps the second pending scale slot from loading, which
``make proof-scale-slot`` proves idle with four engines (``runs/scale_slot_proof.rst``).
Mutant 93, the reset value of engine 1's forward clock enable, is caught only by the extra
bench's clock-gate monitor, which is why the own bench alone reaches 85%. In ``ldet3`` the four
survivors are those of ``runs/ldet3_survivors.rst``, which ``make proof-survivors`` answers.
The three proofs that answer these survivors pass on the source::

    make proof-buffer      Properties:  All = 8. Proved = 8. Disproved = 0. Undecided = 0.   Time =    86.48 sec
    make proof-scale-slot  Properties:  All = 1. Proved = 1. Disproved = 0. Undecided = 0.   Time =   195.11 sec
    make proof-survivors   Properties:  All = 7. Proved = 7. Disproved = 0. Undecided = 0.   Time =   830.16 sec

Their -bad targets were not run again. The draws held two mutants of the level gate, both
caught in the apb run: in ``ldet``, ``pending_count[0] == 1`` read as ``== 0`` for
``levels_in_force`` (98), and in ``ldet3`` the reset value of ``levels_in_force`` inverted (97).

Not run
-------

- The gate-level runs of the bench, coverage and the rest of sign-off were not run on the new
  source. ``make bench-sim``, ``make bench-random`` and ``make ldet3-survivors-bench`` were not
  run.
- ``make proof-levels-bad`` has no case that breaks bits 1 and 2 alone.
- The three-engine copies that open the gate one or two edges early were not run through the
  sign-off command's own mutant analysis.
