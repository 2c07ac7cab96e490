Proof of the second pending scale slot
======================================

The output stage carries the scale of each level set to the output register through two
pending slots. A bank switch (``switch_done``) loads slot 0 with ``SCALE_DELAY`` (85 edges with
four engines), and slot 1 only when slot 0 is still counting. With three engines two switches
can come 85 edges apart, so slot 1 is needed there. With four engines they come at least 88
edges apart and slot 0 is free after 86, so slot 1 should never load. Mutants 106
(``pending_count[0] != 7'd0`` stuck at 0) and 110 (the slot-1 load inverted) of release 1.1's
sign-off draw disable slot 1 and survive every four-engine run for that reason.

``make proof-scale-slot`` proves that in the four-engine build ``pending_load[1]`` never rises
once the core has been reset. The checker in ``scripts/scale_slot_proof/`` is bound into the
output stage. The block is taken in functional mode with every other input free (samples, APB
and both resets), the register transfer of each clock is modelled on its own edges, so
``core_clk`` and ``pclk`` keep no relation, and every register starts from an arbitrary value.
The property is checked in every cycle after the first edge that sees core reset, including
cycles in reset. The model checker's property-directed reachability gave, on the RTL of
``570d04a``::

    Properties:  All = 1. Proved = 1. Disproved = 0. Undecided = 0.   Time =   144.44 sec

On the copy from ``tests/cases/bank_free_window_early.patch``, which lets the sequencer count
the inactive bank as free after 73 edges instead of ``LAST_USE`` (81), ``make
proof-scale-slot-bad`` finds the counterexample::

    Output 0 of miter "build/proof/scale_slot_bad/model" was asserted in frame 199.  Time =   233.91 sec

The trace is 100 core edges long (each edge takes two frames), which fits a first switch soon
after reset and a second one 80 edges later.

We also ran the same proof on two copies with a longer ``SCALE_DELAY``, to see how much room the
four-engine schedule leaves. Slot 0 may count two edges longer than it does now (up to
``LATENCY``) before slot 1 loads, so the shortest switch spacing is exactly 88 edges.

==================================  =========================  ========
RTL                                 Result                     Time (s)
==================================  =========================  ========
current                             proved                     144
bank free after 73 edges            counterexample, frame 199  234
``SCALE_DELAY`` two edges longer    proved                     145
``SCALE_DELAY`` three edges longer  counterexample             280
==================================  =========================  ========

Model
-----

The model is the whole block, which the cleanup before the model is written cuts down to the
property's cone of 35 registers and counters: both reset synchronizers, the APB slave's ready
and LOAD decode, the level-transfer handshake on both clocks, the sequencer's slot counter,
window start, broadcast count, bank ages and switch, and the output stage's slot-0 counter.
Nothing is freed or constrained beyond functional mode. The engines, sample buffers, broadcast
datapath, reversal buffers and pending scales have no path to the property, so leaving them out
is exact. The one edit before the cut removes the keep attribute from the output stage's read
word, which would otherwise hold every engine in the model, and which carries no logic. The
reset bypass cell is read from the testbench's cell model.

Mutants and unchecked cases
---------------------------

Mutant 106 only ties ``pending_load[1]`` low, which it already is. Mutant 110 reloads slot 1 in
every cycle out of reset, so its count stays at 85, never reaches 1 and never selects the
scale. Neither can therefore change an output of the four-engine build after reset. Both stay
survivors in sign-off's count, since sign-off does not read this proof.

The proof covers the RTL, not the netlist, and says nothing of the cycles before the first core
reset, where slot 1 can load from an arbitrary state. With ``ENGINES=3`` the property is false
by design. ``make proof-scale-slot ENGINES=3`` fails there, but by reaching no verdict within
the 1200 s limit (frame 132), not by a counterexample, because the three-engine trace is
longer than the model checker reaches in that time.
