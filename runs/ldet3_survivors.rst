Survivors of ldet3's first mutant draw
======================================

The first whole sign-off run of ``ldet3`` (``signoff/ldet3.toml`` at 1.111 ns) passed the
mutant bars with 86.7% of the 30 drawn mutants and 80.0% of the 20 in control logic, and left
seven survivors. Each is written as a patch against ``rtl/`` in ``tests/cases/`` that acts on
the one instance sign-off mutated, and the 12 runs of ``design3.json`` passed on six of the
copies at 1.111 ns. The copy with extra SRAM reads (100) stopped every run on the block's own
assertion ``no_read_during_write``, which sign-off's mutant runs leave out, and passed all 12
without assertions.

======  =============================================  =======================================  ============================
mutant  change                                         answer                                   case
======  =============================================  =======================================  ============================
9       DROPPED armed from the first edge after reset  check in the slots run                   ``make ldet3-bench-bad``
13      engine 0's transport register always valid     check in the extremes run                ``make ldet3-bench-bad``
98      core reset waits for its synchronizer under    check in the core_reset_sweep run        ``make ldet3-bench-bad``
        ``scan_mode``
21      copy register takes the shadow every cycle     proof, bit 0                             ``make proof-survivors-bad``
96      broadcast write strobes without reset          proof, bit 1                             ``make proof-survivors-bad``
99      engine 1's first unit: a high-half SRAM word   proof, bit 3 (bits 2 to 4 for the first  ``make proof-survivors-bad``
        also writes the low half's valid bits          unit of every engine)
100     sample SRAM of pair 1 reads in every cycle     proof, bit 6 (bits 5 and 6 for both      ``make proof-survivors-bad``
                                                       pairs)
======  =============================================  =======================================  ============================

Tests
-----

Mutant 9 sets DROPPED for a beat offered at edge 3 or 4 after ``core_rst_n`` rises, edges that
fall in no slot. No run offered a beat there: the slots run stopped its traffic while the reset was
still low. It now also keeps the traffic on through the end of a core reset, checks that beats
were offered at both edges, and requires DROPPED to read 0 afterwards.

Mutant 13 lets engine 0 score erased beats 6 and 7 of engine 1's windows in its warm-up. With
ordinary data the warm-up forgets them within a few samples. The extremes run now erases beats
6 and 7 of every window of one engine at a time, 256 core edges per engine, under its tied level
set, whose zero samples only rotate the warm-up's state metrics. What those beats score then
reaches the boundary of the previous window, and its soft decisions differ from the model.

Mutant 98 is the select of the core reset's bypass. No run raised ``scan_mode``. The
core_reset_sweep run now ends with ``scan_mode`` high and ``core_rst_n`` falling just before
the edge that captures slot 0 of an epoch, and requires ``out_accept`` and ``out_valid`` low
after that edge. Without the bypass the core stays out of reset for three more edges.

``make ldet3-bench-bad`` runs each patched copy in its run at both core periods::

    ERROR at 6478.689 ns, core edge 5831, pclk edge 647: DROPPED set by beats offered in the two edges before slot 0
    ERROR at 6960.552 ns, core edge 6265, pclk edge 695: 40 output cycles differ from the model
    ERROR at 26648.027 ns, core edge 23985, pclk edge 2662: scan mode reset: out_accept 1 and out_valid 1 after the first core edge with core_rst_n low

Proofs
------

The other four change no output, so no test can catch them. ``make proof-survivors`` proves a
property of the RTL for each, with the model checker's property-directed reachability, in the
way of the read-buffer proof. The block is taken in functional mode with both clocks free and
every register from an arbitrary value, under two assumptions from the interface description:
every ``pclk`` edge comes at least 8 core edges after the one before (100 MHz against 900 or
1,000 MHz gives 9 or more), and every core reset lasts at least 36 core edges (40 ns). The
properties are checked once each reset pin has been low long enough to reach every register.

- Mutant 21: whenever the broadcast reads the copy register, it equals the shadow levels of
  one core edge earlier, which is what the mutant would hold. The broadcast runs in the four
  cycles after the copy, and the shadow cannot change within a ``pclk`` cycle of the request
  falling.
- Mutant 96: write strobes that run on into a core reset differ from the real ones only while
  the engine holds its banks in reset.
- Mutant 99: the first unit of every engine (read lead 4 in ``ldet3``) reads no low-half entry
  for an enabled metric unit between a high-half SRAM load and the next low-half load. The
  high word arrives at the edge that reads entry 0, so valid bits written over the low half
  then are overwritten before any read.
- Mutant 100: every word that an engine takes from either sample SRAM was read at the edge
  before, so a read in an idle cycle feeds nothing.

On the RTL and proof files of ``9d7481b``::

    Properties:  All = 7. Proved = 7. Disproved = 0. Undecided = 0.   Time =   465.25 sec

An earlier run of the same model took 677.56 s. ``make proof-survivors-bad`` gives a
counterexample for each property from a case that breaks it::

    Output 0 of miter "build/proof/survivors_fast_pclk/model" was asserted in frame 166.  Time =    29.03 sec
    Output 1 of miter "build/proof/survivors_short_reset/model" was asserted in frame 73.  Time =     0.20 sec
    Output 3 of miter "build/proof/first_unit_word_early/proof/model" was asserted in frame 185.  Time =    26.32 sec
    Output 6 of miter "build/proof/pair1_forward_unread/proof/model" was asserted in frame 93.  Time =     0.25 sec

The first two cases loosen an assumption, because the RTL holds the property under the stated
ones. Bit 0 was also run alone with ``pclk`` edges 4 to 7 core edges apart, and bit 1 alone
with core resets of 2, 3 and 36 edges.

===================================  ============================  ========
assumption                           bit 0 or 1 alone              Time (s)
===================================  ============================  ========
``pclk`` edges 4 core edges apart    counterexample, frame 166     29
``pclk`` edges 5 core edges apart    proved                        88
``pclk`` edges 6 core edges apart    proved                        107
``pclk`` edges 7 core edges apart    proved                        94
core reset of 2 edges                counterexample, frame 73      0.2
core reset of 3 edges                proved                        0.1
core reset of 36 edges               proved                        0.1
===================================  ============================  ========

A core reset of three edges is enough because the broadcast chain of three engines is three
registers long. ``make ldet3-survivors-bench`` runs all 12 runs on each of the four mutant
copies at both core periods, without the block's assertions, and every run passes.

Results
-------

Sign-off run ``signoff run signoff/ldet3.toml --only design,bench,coverage,mutants`` on
``93024f4`` (verdict PARTIAL, as ``--only`` asks)::

    PASS  bench        16 of 16 items passed, 103 s
    PASS  coverage     5 of 5 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 278 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

=========================  ==============  ==============
mutants, own bench         first run       this run
=========================  ==============  ==============
all (30)                   86.7%, 3 left   93.3%, 1 left
control (20)               80.0%, 4 left   85.0%, 3 left
survivors                  9 13 21 96      21 96 99 100
                           98 99 100
=========================  ==============  ==============

Mutants 9, 13 and 98 are now caught by ``test=slots,seed=10``, ``test=extremes,seed=4`` and
``test=core_reset_sweep,seed=8``. ``make bench``, ``make bench3`` and ``make bench
BLOCK=ldet3`` pass every run at 1.111 and 1.0 ns. ``make bench-sim`` passes every
four-engine run in the four-state simulator, and ``make bench-random`` passes its reset runs
(the core_reset_sweep run among them) from all four start states.

The level gate of release 3.2 moves the draw by one from mutant 99 on. On the source with the
gate (r35) the draw of ``signoff/ldet3.toml`` leaves the same four survivors as 21, 96, 100 and
101, at 96.7% of all 30 and 85% of the 20 in control logic.

Not checked
-----------

Sign-off does not read the proofs, so 21, 96, 99 and 100 stay survivors in its count. The proofs
cover the RTL of ``ldet3``, not the netlists, and say nothing of the cycles before the first
reset of each clock. They were not run on the four-engine build, whose first units have other
read leads. The new checks ran on the RTL only: the gate-level runs of the sign-off command
were not run with them.
