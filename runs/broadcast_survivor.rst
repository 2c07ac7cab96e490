The first broadcast stage's bank in ldet's mutant draw
======================================================

Since the register gating of release 4.0, every stage of the level broadcast loads its bank,
index and data only in the cycles that raise its write strobe, so that synthesis gates its clock.
For engine 0 the load enable is ``stage_load[0]``, that is ``levels_load || sending``. The mutant
draw of ``ldet`` at release 4.0 left one new survivor, 106, which inverts that enable for
``level_bank[0]`` alone. In the mutant, ``level_bank[0]`` takes ``target`` in every cycle without
a broadcast word and holds through a transfer, so all four words of a transfer carry the
``target`` of the cycle before ``levels_load``.

Why no port shows it
--------------------

Engine 0 writes its banks, and the second stage takes ``level_bank[0]``, only under
``level_write[0]``. ``target`` is ``inactive_bank`` one edge late. The sequencer marks a switch
pending only when ``broadcast_count`` reaches 1, ``ENGINES + 3`` edges after ``levels_load``, and
``bank_free`` holds the next copy off until the previous switch has been made. ``target``
therefore stays the same from the edge before ``levels_load`` to the last word, and the mutant
writes every word into the same bank as the RTL.

``tests/cases/level_bank_held_in_transfer.patch`` makes the mutant copy.
``make broadcast-survivor-bench`` runs the 14 runs of ``make bench`` on it at 1.111 and 1.0 ns,
without the block's own assertions, and all 28 pass (77 s with the build at three compile jobs).

Proof
-----

``make proof-broadcast`` builds ``ldet`` with four engines, and then with three, under a small
proof top (``scripts/broadcast_proof``) and proves two properties with the model checker's
property-directed reachability. Both clocks are free (``clk2fflogic``), every register starts
from an arbitrary value, the APB side included, and a core reset may be a single edge long. The
properties are checked from the first core reset on.

===  ==========================================================================================
bit  property
===  ==========================================================================================
0    A copy of ``level_bank[0]`` that loads ``target`` only while ``stage_load[0]`` is low, as
     the mutant does, has loaded at least once and equals ``level_bank[0]`` whenever
     ``level_write[0]`` is high.
1    In every cycle with ``stage_load[0]`` high, ``target`` equals its value one edge earlier.
===  ==========================================================================================

Bit 0 is the one the mutant needs. The copy is a separate register, so it must have loaded once
before it is compared. After that it follows the same rule as the mutant's register, which then
holds the same value. Bit 1 is the specification's rule that the inactive bank holds still
during a transfer (specification, Level banks and switching). The pclk spacing and the 36-edge core reset that
``proof-survivors`` assumes for ``ldet3`` are not needed here. A first version of this proof top
held both assumptions, and was proved as well.

On the RTL of ``9021719``::

    4 engines: Properties:  All = 2. Proved = 2. Disproved = 0. Undecided = 0.   Time =     0.14 sec
    3 engines: Properties:  All = 2. Proved = 2. Disproved = 0. Undecided = 0.   Time =     0.10 sec

The cone holds the request handshake, the sequencer's slot counter, switch and bank-age logic,
the broadcast source and the reset synchronizers (139 latches with four engines), and no engine.

``make proof-broadcast-bad`` runs the same proof on a copy whose sequencer marks the switch
pending at ``levels_load`` (``tests/cases/switch_during_transfer.patch``). When a window starts
in the cycle after ``levels_load``, the last word of the transfer goes to the other bank. The
target requires a counterexample on both bits::

    Output 1 was asserted in frame 17 (17) (solved 1 out of 2 outputs).
    Output 0 was asserted in frame 23 (23) (solved 2 out of 2 outputs).
    Properties:  All = 2. Proved = 0. Disproved = 2. Undecided = 0.   Time =     0.68 sec

The testbench also rejects that copy, in 16 of the 28 runs. Some runs see the early switch
window ("LOAD held across a core reset: switch at window 1, expected 2" in the levels run), and
others outputs that match no level set ("back-to-back LOAD at phase 1: no switch window from 175
to 185 matches the outputs" in the load run).

==============================  ============================  ===================  =========
target                          case                          result               wall time
==============================  ============================  ===================  =========
``proof-broadcast``             RTL, 4 and 3 engines          2 of 2 proved        5 s
``proof-broadcast-bad``         switch during a transfer      2 of 2 disproved     3 s
``broadcast-survivor-bench``    mutant copy, 28 runs          28 passed            77 s
==============================  ============================  ===================  =========

Not checked
-----------

Sign-off does not read the proof, so 106 stays a survivor in its count. The proof covers the
RTL, not the netlists, and says nothing of the cycles before the first core reset. It does not
cover the mutant on any other stage of the chain, nor on ``level_index`` or ``level_data``.
Neither target is in the block's sign-off checks or in CI.
