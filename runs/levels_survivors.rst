Mutants of release 3.2's level gate
===================================

In release 3.2 the output register takes ``valid_delay[LATENCY-2] && levels_in_force`` for
``out_valid``, ``out_llr`` and ``out_soft``. ``levels_in_force`` is cleared by the core reset and
set at the edge where a pending scale slot reaches 1. The gate therefore hides two changes of
the RTL from every port, and with three engines a third, and we prove them harmless rather than
list them as survivors.

==============================================  ===========================================  ==========================
mutant                                          why no run can see it                        answer
==============================================  ===========================================  ==========================
lost reset of ``valid_delay``                   its stale bits leave before the gate opens   ``make proof-levels``,
                                                                                             bit 1
``levels_in_force`` set from the first pending  the first switch after a core reset always   ``make proof-levels``,
slot alone                                      takes that slot, since the reset clears      bit 2; ``make
                                                both                                         levels-bench-equivalent``
``levels_in_force`` set one or two edges early  the two slots before every window are idle   ``make proof-levels``,
(three engines only)                                                                         bit 3
==============================================  ===========================================  ==========================

With four engines every slot is accepted, so a gate one or two edges early lets the last beat
of the window before the switch window out. The testbench compares the first beat out after
each core reset with the model at the ports, and ``make levels-port-bench-bad`` requires it to
reject both copies when it is built as sign-off builds it, without the bound checkers.

Proof
-----

``make proof-levels`` reads ``rtl/`` and proves the properties with the model checker's
property-directed reachability, one at a time on its own cone: bits 0 to 2 with four engines
and bits 0 to 3 with three. The transfer request is cut where it enters the core and left free,
so the model holds the core alone, and every register starts from an arbitrary value. The
properties hold from the first core reset on.

- Bit 0: ``levels_in_force`` is never set within ``LATENCY - 1`` edges of the last edge in core
  reset (86 with four engines, 89 with three). The property carries its own invariants: a switch
  comes at least one edge after the reset, and a pending slot's count and the edges since the
  reset add up to at least ``LATENCY`` while it counts.
- Bit 1: from ``LATENCY - 1`` edges after the reset on, a copy of ``valid_delay`` without reset
  equals the RTL's in its last bit. ``valid_delay`` feeds only the output register, so with bit 0
  the mutant changes no output.
- Bit 2: the second pending slot never reaches 1 while ``levels_in_force`` is clear and the
  first slot is not at 1. A ``levels_in_force`` set from the first slot alone differs only then.
  It carries the invariant that the second slot counts behind the first until the gate opens,
  since it loads only while the first counts.
- Bit 3: two copies of ``levels_in_force``, set one and two edges early, never let a valid beat
  through that the RTL holds back. Its invariants: a switch follows two idle slots, a mark that
  travels beside ``valid_delay`` from each switch keeps those slots in view, a pending slot's
  count points at its mark, the slots keep the order of bit 2, and the early copies differ from
  ``levels_in_force`` exactly while a slot counts down to 1.

Only bit 0 depends on the switch timing, and it needs nothing more than a switch one edge after
the reset, so the margin is the whole distance to the earliest switch (window 2 with four
engines, window 1 with three). On the source at release 3.2's level gate (r35)::

    4 engines: bit 0 proved in 1.95 s, bit 1 in 26.69 s, bit 2 in 1.45 s
    3 engines: bit 0 proved in 2.36 s, bit 1 in 38.95 s, bit 2 in 0.92 s, bit 3 in 12.00 s

Without its invariant, bit 2 took 43 s with four engines on the patched copies of release 3.2,
and was still open after 511 s on the source. Bit 3 without its invariants was still open after
280 s, and with all but the slot order after the 1,200 s time-out.

``make proof-levels-bad`` runs bit 0 on two copies from ``tests/cases/`` and bit 3 with four
engines, and requires a counterexample from each::

    levels_reset_open      levels_in_force set by the core reset      asserted in frame 1
    levels_set_at_switch   levels_in_force set at the switch          asserted in frame 21
    bit 3, four engines    a valid beat right before a switch window  asserted in frame 20

A first attempt with both clocks free (``clk2fflogic``) and all properties in one run gave no
verdict within the 1,200 s time-out, and the bound on its own without the invariants was still
open after 110 s.

The copy that sets ``levels_in_force`` from the first slot alone also passes every run of the
bench with three engines, which bring two switches closer than the latency
(``make levels-bench-equivalent``, 28 runs at 1.111 and 1.0 ns).

Broken copies that the testbench rejects
----------------------------------------

``make levels-bench-bad`` runs the testbench with its bound checkers on copies of the RTL in the
levels and slots runs at both core periods, one target per copy (``levels-bad-NAME``). Every
run of every copy failed with the check's own message.

=============================  =========================================  ===============  ===========================
copy                           change                                     benches          message
=============================  =========================================  ===============  ===========================
``levels_gate_valid_only``     ``out_llr`` and ``out_soft`` ungated       ldet_tb          outputs not zero while
                                                                                           out_valid is low
``levels_gate_data_only``      ``out_valid`` ungated                      ldet_tb          level gate: segment
``levels_not_reset``           ``levels_in_force`` never cleared          ldet_tb,         level gate: segment
                                                                          ldet_tb3
``levels_reset_open``          set by the core reset                      ldet_tb          level gate: segment
``levels_set_early``           set one edge early                         ldet_tb,         level gate: segment (four
                                                                          ldet_tb3         engines), levels_in_force
                                                                                           1 after core edge (three)
``levels_set_late``            set one edge late                          ldet_tb,         level gate: segment
                                                                          ldet_tb3
``levels_set_slot1``           set from the second slot alone             ldet_tb          level gate: segment
``levels_set_at_switch``       set at the switch                          ldet_tb          level gate: segment
``levels_gate_or``             valid term ORed with the gate              ldet_tb          out_valid 1, expected 0
``levels_version_02``          ID version left at 0x02                    ldet_tb          ID reads 4c440204
=============================  =========================================  ===============  ===========================

With three engines a gate one or two edges early changes no port, because the two or three
slots before every window are idle. Only the checker bound into the output stage sees it, and
the sign-off bench does not compile that checker, so such a mutant of ``ldet3`` can survive the
sign-off runs unless the checker joins the extra bench. Bit 3 of the proof covers it.

``make levels-port-bench-bad`` builds the bench from the design description's files alone and
runs the erasures, apb and scale_resets runs at both core periods with four engines:

=============================  =====================================  =================
copy                           first beat out (erasures, 1.0 ns)      runs rejected
=============================  =====================================  =================
``levels_set_early``           edge 3907, expected 3908               6 of 6
``levels_set_two_early``       edge 3906, expected 3908               6 of 6
=============================  =====================================  =================

The four-state check
--------------------

Release 3.1's bad case for the four-state check, a valid pipeline without reset, passes on the
RTL of release 3.2, since ``out_valid`` is gated by a known ``levels_in_force``. ``make xcheck``
therefore checks ``levels_in_force`` itself, and ``make xcheck-bad`` uses the copy whose
``levels_in_force`` has no reset, which it rejects (``levels_in_force x``).
