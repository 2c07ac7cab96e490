Proof of the read-buffer order
==============================

Mutant 97 of the sign-off draw inverts one mask bit of a backward unit's read buffer in engine
2, so that every high-half SRAM load also writes bit 4 of entry 6. It survives every run. The
testbench's read-buffer checker showed that entries 6 and 7 are never read for a used result
between a high-half load and the next low-half load, but only on the runs it saw.

``make proof-buffer`` now proves that property for all eight backward units. The checker in
``scripts/buffer_proof/`` is bound into each engine of the RTL, the block is taken in
functional mode with every input free, the register transfer of each clock is modelled on its
own edges (so ``core_clk`` and ``pclk`` keep no relation), and every register starts from an
arbitrary value. The property is checked once the engine has been reset. The model checker's
property-directed reachability gave, on the RTL of ``b6574f1``::

    Properties:  All = 8. Proved = 8. Disproved = 0. Undecided = 0.   Time =   144.08 sec

On the copy from ``tests/cases/unit_word_early.patch``, which reads one word of engine 1's
second unit two edges early, ``make proof-buffer-bad`` finds the counterexample::

    Output 3 of miter "build/proof/bad/model" was asserted in frame 201.  Time =   487.47 sec

So the mutant changes a bit that no used read sees, and no output. The model leaves out the
scan inputs, which are held low, and the logic behind the gated clocks, which the property
does not reach. The mutant stays a survivor in sign-off's count, since sign-off does not read
this proof.
