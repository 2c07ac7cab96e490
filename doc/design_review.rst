Design review
=============

The plan of ``ldet`` was reviewed against the requirements alone, by working concrete cases
through it and keeping the faults that a case could show. Each row below is one
such case, with the fix that is now in the specification and the test or run that
covers it. Bench runs are named by their plusargs. ``make bench`` runs them all except
``test=resets``, which runs in the extra testbench with the clock-gate monitor and read-buffer
checker bound, and in ``make bench-random``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - LOAD B is copied and the banks switch; the handshake closes about 50 cycles later and
       LOAD C is broadcast into the inactive bank while windows tagged with it are still in
       their backward pass, so their last steps use set C.
     - serious
     - The core copies a request only when its inactive bank has drained, and APB stays busy
       until then.
     - bench ``test=load`` (LOAD in mid-traffic, back-to-back LOAD at 16 window phases,
       bare and after one shadow write); RTL assertions ``broadcast_bank_drained``,
       ``forward_bank_not_written`` and ``unit_bank_not_written``
   * - R2
     - With three engines and the eight idle slots together, the third window waits 23 cycles
       for its successor (latency 94), and the DSP cannot tell the idle slots.
     - serious
     - Idle slots between windows (3, 3, 2), windows at slots 0, 11 and 22, latency 90.
       Slots count from the end of core reset and ``out_accept`` announces each accepted slot.
     - ``make bench3``, run ``test=slots`` (first beat at 15 offsets after a core reset,
       latency 90, ``out_valid`` against ``in_valid``, a beat sent into an idle slot sets
       DROPPED)
   * - R3
     - The LLR unit took maxima of cost sums, so 7.6% of noiseless decisions were wrong.
     - moderate
     - Minima in the ACS and the LLR unit, LLR = minimum over bit 0 minus minimum over bit 1.
     - bench ``test=noiseless`` and ``make model-check`` (every LLR sign equals the written
       bit; a model variant with maxima fails it), and the bit-exact comparison in every run
   * - R4
     - The three read streams of an engine need their words in one phase of the eight-cycle
       word period, so four sample-SRAM reads fall on one cycle.
     - moderate
     - A two-word read buffer per stream and a fixed read phase per stream.
     - RTL assertions ``one_read_per_cycle`` (sample buffer) and ``forward_word_in_time``,
       ``unit_word_in_time`` (engine) in every bench run
   * - R5
     - With entry = sample index in every window, window w+4 overwrites reversal-buffer
       entries 31 to 26 before window w has read them.
     - moderate
     - Alternate write order window by window.
     - bench ``test=workload`` lane-by-lane comparison; RTL assertion
       ``entry_read_before_write`` (output stage) in every run
   * - R6
     - An APB reset in the middle of a LOAD cleared the shadow registers while the core still
       copied from them, so the banks held a torn set.
     - moderate
     - The core copies once, in the first cycle that sees the request with a free bank. The
       shadow registers have no reset.
     - bench ``test=apb_reset_sweep`` (APB reset at each ``pclk`` edge of a LOAD, banks hold
       the old or the new set whole); ``ldet_config`` assertion that the shadow never changes
       while the synchronized request is high
   * - R7
     - A LOAD answered OKAY between ``core_rst_n`` falling and the ``pclk`` side seeing it was
       cancelled by the core reset.
     - moderate
     - A core reset does not cancel a raised request, and the ``pclk`` side reloads the set
       once the core reset ends. LOAD is refused only once CORE_RESET shows.
     - bench ``test=core_reset_sweep`` (LOAD moved from 36 ns before to 12 ns after the
       reset in 1 ns steps, at the 40 ns minimum length; 45 accepted and served, 4 refused)
   * - R8
     - With ``scan_en`` held high in the flow's SDC, the clock gates pass no edge in the timer
       and the stitched chains get no hold repair.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; the sign-off mode files set
       them.
     - shift-mode hold at FF in the routed sign-off run (r13: +9.8 ps)
   * - R9
     - The output stage needs about 640 um2, 59% of a 20 um centre slice before buffering.
     - moderate
     - A centre slice of about 25 um.
     - the floorplan check (r13: the centre slice is 49.4% dense, no output-stage cell
       outside it)
   * - R10
     - Eight placement-stitched chains plus a ``pclk`` chain make nine, against eight scan port
       pairs.
     - moderate
     - Seven ``core_clk`` chains and one ``pclk`` chain.
     - ``make check-scan`` (r13: 9,557 bits through all eight chains, none lost), and the
       floorplan check's chain count

Findings on the revised plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Slot 0 was the first valid beat after core reset, so with the front end idle no window
       boundary existed. A second LOAD after reset waited for a bank switch that never came,
       and BUSY stayed high indefinitely.
     - serious
     - Slots, and with them window boundaries, run from the end of core reset whether or not
       beats are valid, so a switch happens within one window.
     - bench ``test=load`` (two LOADs after reset with the front end idle, BUSY falls within
       250 ns)
   * - R12
     - Three engines: after a core reset alone, the core's slot 0 fell on the DSP's slot 5, so
       a third of the beats landed in idle slots and were dropped until the next reset.
     - serious
     - Slots run from the end of core reset, and the registered ``out_accept`` output
       announces each accepted slot two edges ahead.
     - ``make bench3`` (core reset in mid-traffic, DSP following ``out_accept``)

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Synthesis built the reset bypass multiplexer with a consensus term, so ``core_rst_n``
       reached every engine's reset register in functional mode, whatever ``scan_mode`` held,
       and the crossing check took those registers for synchronizer stages.
     - moderate
     - The bypass select is a kit AND-OR cell inside ``ldet_reset_sync``.
     - sign-off ``crossings`` (reset scheme, functional mode), r13
   * - R14
     - A core reset right after a bank switch cleared the switch window while the ``pclk``
       side could be capturing it under the acknowledge, so SWITCH could read a torn value
       until the reload.
     - minor
     - The switch window has no reset and changes only at a switch.
     - bench ``test=resets`` and ``test=core_reset_sweep`` check SWITCH after every reload;
       no run aims a reset at the capture itself
   * - R15
     - Two control mutants survived every run: the reset value of engine 1's forward clock
       enable stuck at 1, so its gate stayed open after a core reset until the first window,
       and a read-buffer mask bit in engine 2, so that every high-half SRAM load also wrote
       bit 4 of entry 6. That neither changes an output was argued but not shown, and the
       first breaks clock gating, which the specification requires.
     - minor
     - No design change. A second testbench binds a monitor to every clock-gate cell, which
       fails on any gated edge in a cycle where no engine has a window, and it catches the
       first mutant. Its read-buffer checker asserts that entries 6 and 7 are never read for
       a used result between a high-half load and the next low-half load. It never fired, and
       a model checker proves the same property for every backward unit, from any state after
       reset and with both clocks free, so the second mutant changes a bit that no used read
       sees.
     - sign-off ``mutants`` with the extra testbench (93 caught, 97 survives), ``make bench``,
       ``make gates-bad``, ``make buffer-check-bad``, ``make proof-buffer`` (and its bad case),
       r14
   * - R16
     - The clock report took the six SRAM clock pins for registers, and the latest of them
       (engine 0's forward SRAM, 408.7 ps) set its ``core_clk`` skew of 60 ps, beside
       sign-off's 47 ps over the flip-flops. Two skew figures of one layout disagreed, with
       neither population named.
     - minor
     - The report gives the flip-flops (9,110 on ``core_clk``), the gated and ungated leaves
       and the SRAM clock pins as separate rows and names the population beside the figure.
       Over the flip-flops it reads 48.8 ps, on the router's extraction without derates.
     - ``make check-clocks`` on r14, against sign-off's ``clock_skew_ns`` (46.7 ps)
   * - R17
     - The routed repair kept 6 ps of hold in hand on the grounds that flat chip timing reads
       a block's hold worse than the block alone, which no run had shown.
     - minor
     - Measured instead. Hold between the block's registers stays at 9.6 ps at FF for any
       clock transition from 5 to 120 ps at the pins, so the top's clock takes nothing from
       it. The repair reads the router's extraction, which put some ends up to 4.3 ps above
       sign-off's fast extraction, and the 6 ps margin now rests on that figure.
     - ``make check-hold`` (fails when the margin is below the router's optimism, shown by
       ``make check-hold-bad``), r14
   * - R18
     - In shift mode ``pclk`` carried 35 ps of setup uncertainty, while the APB clock's
       figure is 300 ps in every mode.
     - minor
     - ``pclk`` keeps 300 ps in both modes. Shift still has 3.66 ns of setup slack at SS.
     - sign-off ``slack`` in shift mode, r14

Release 1.1: soft-symbol scale
------------------------------

The plan for SCALE and its ECO was reviewed the same way, against the signed-off release 1.0.
Release 1.1's testbench is now merged into ``tb/`` with its RTL, and ``make bench`` runs it at
four engines and ``make bench3`` at three.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Four engines, continuous traffic: set B switches in at edge S, LOAD C is copied at
       about S+75, while the last window of set A leaves the output register at S+79 to S+86.
       A scale kept per bank, or one pending register loaded at the copy, gives A's last
       window C's scale. With three engines two switches come 85 cycles apart, under the
       90-cycle latency.
     - serious
     - The scale switches with the banks in the sequencer and travels to the output
       register in two pending slots, each loaded at a switch and counting down the latency,
       so no window reads a scale that the next copy can overwrite. Switches come at least
       88 edges apart with four engines and 85 with three, more than half the latency
       (assertion ``pending_slot_free``).
     - ``test=scale_switch`` (36 back-to-back LOAD pairs under traffic; fails unless the
       closest switches reach 88 and 85 edges and, at three engines, two switches with
       different scales come closer than the latency), ``make scale-bench-bad`` (one slot
       only, or a second slot that reloads, both rejected at three engines), and
       ``make proof-scale-slot`` (with four engines the second slot never loads after a core
       reset, so the mutants that disable it change no output there and stay survivors in
       sign-off's count)
   * - E2
     - A LOAD waits for a free bank. An APB reset clears the request and SCALE at one
       ``pclk`` edge, the core's synchronized request stays high two more core edges, and a
       copy in that gap takes the levels with scale 0, a set that was never written.
     - serious
     - An APB reset clears the SCALE shadow only once the request has fallen, one ``pclk``
       edge after it, and the reset lasts at least four ``pclk`` cycles.
       ``shadow_stable_during_request`` covers the shadow scale.
     - ``test=apb_reset_sweep`` (every set with a non-zero scale, back-to-back steps at 12
       ``pclk`` offsets, SCALE read first after each reset), ``test=scale_resets``
   * - E3
     - Release 1.0's testbench takes 0x020 as unmapped. On release 1.1 the read is answered
       OKAY and the write of all ones sets SCALE to 3, so later soft symbols differ from the
       1.0 model, and its ID check expects version 0x01.
     - serious
     - Release 1.0's testbench stays as it is in release 1.0's commit. Release 1.1's
       testbench, merged into ``tb/`` for release 2.0, maps 0x020, expects version 0x02 and
       leaves 0x024 and above unmapped.
     - ``test=apb`` of each release on its own RTL and netlists: sign-off ``bench`` and
       ``gatesim`` in each release's commit, and under both grades' configurations in
       release 2.0
   * - E4
     - Table entry 63 was excluded from coverage as unreachable, but scales 1 and 2 reach it.
       The three-engine latency is 90 cycles, not 87. A SCALE shadow outside the level bus
       crosses to the core unlisted. One set of views cannot serve both releases, because
       the APB decode changes their arcs.
     - minor
     - Release 1.1's configuration, and both of release 2.0's, drop the exclusion. The
       specification states 90 cycles for three engines, the crossing of
       ``u_apb.shadow_scale`` is listed and bounded beside the shadow levels, and each release
       keeps its views apart, release 1.1's in ``views/1.1`` of its own commit.
     - sign-off ``coverage`` (``test=scale`` fails unless entry 63 is reached), ``crossings``,
       ``constrained`` and ``rebuilt``, in release 1.1 under ``signoff/ldet_eco.toml`` and in
       release 2.0 under both grades' configurations

Release 2.0: the 1,000 MHz grade
--------------------------------

The plan to sign off one layout at 900 MHz and at 1,000 MHz was reviewed by reading only,
against the requirements, the plan, the proposed 1,000 MHz limits and the signed-off release
1.1. The plan's own figures were recomputed and held: 550 ps inside the block for the
sample inputs and 500 ps for the decision outputs, misses of about 80 and 50 ps at 1.0 ns with
release 1.1's cells, 8.5% SLVT, +6.0 ps of hold, a latency of 87 or 90 cycles, and the die area.
The review took the testbench to run unchanged at 1.0 ns, since it reads its period from
``+period_ns``. F6, found during implementation, shows one run that does not; release 2.1
fixes it in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Release 1.1 draws 28.6 mW in cells, plus six SRAMs counted at 2 mW each. At 1,000 MHz
       the cells draw about 31.8 mW and the drop on ``VDD`` becomes about 1.68%, against the
       1.56% in the integration notes, so the 1.44% promised to the top no longer fits in 3%.
       The SRAMs' 2 mW is a 900 MHz figure.
     - serious
     - The 1,000 MHz limits count each SRAM at 2.22 mW, and that grade's drop analysis runs
       the sustained workload at 1.0 ns. The integration notes give each grade's current, drop
       and the share left to the top.
     - the IR check of ``ldet_1000`` on its own 1.0 ns workload; each grade's current, drop
       and top share in the integration notes
   * - F2
     - At ``b6574f1`` and ``9188088`` the testbench is release 1.0's and the 1,000 MHz limits
       are missing. In the working checkout sign-off's lock check holds them to release 2.0's
       locked files and fails, so both releases give SIGNOFF FAIL, where r15 recorded the lock
       check as passing.
     - serious
     - Releases 1.0 and 1.1 are rebuilt from a clone of their commit outside the working
       folder, where the lock does not apply.
     - the README's rebuild instructions for releases 1.0 and 1.1 from a clone outside the
       working folder
   * - F3
     - The locked testbench fixes more than the latency. A gate enable registered one edge
       early to ease the gating check, a cloned gate, a stronger or SLVT gate cell in the RTL
       wrapper, or a renamed ``reset_local`` each fail the locked testbench, or leave the extra
       testbench checking nothing, with no change at the ports.
     - minor
     - Timing changes keep ``ICGx1_ASAP7_75t_R`` in ``ldet_clock_gate``, three gates per
       engine with their enable timing, and the signals that the read-buffer checker binds to
       (``word_to_unit``, ``word_index``, ``g_unit[*].index``, ``unit_enable``,
       ``g_unit[*].sample_valid``, ``reset_local``). The layout flow may resize or swap cells.
     - the locked testbench and the extra testbench on the 2.0 RTL and netlists, with the
       clock gates and checker names kept. Release 2.1 changes only the clocks and the load
       sweeps of ``tb/ldet_bench.sv`` (F6).
   * - F4
     - Each engine has three metric units, each with its own tag register. The worst path
       (engine 1, unit 0, tag to ``difference[34]``) fans out inside one unit to the 128 select
       lines of the level bank, so copies of the tag into the metric units leave that path as
       it is.
     - minor
     - Copies of the tag inside each unit, one per group of levels, or the levels selected an
       edge ahead from the tag already held for the next window. Four copies per unit, one
       per group of four levels, took the path only from +18.5 to +18.9 ps, because synthesis
       already merges the bank select into the distance's first adder, so they were not kept.
     - the tag path's slack before and after in the closure records (r17 and r18, in
       ``runs/r17_closure_1000.rst``)
   * - F5
     - The functional scan-port budget is a fifth of the period (222 ps at 900 MHz, 200 ps at
       1,000 MHz). A 1,000 MHz configuration that copies the 900 MHz scan entry fails its SDC
       check, and the hand-off SDC differs by grade.
     - minor
     - Each grade states its own scan-port budget, and the hand-off has an SDC for each grade
       beside one LEF and one Liberty set.
     - sign-off ``sdc`` and ``rebuilt`` under both configurations, with an SDC for each grade
       in the hand-off (``make handoff`` also checks that both grades' SDCs give the same slow
       functional view)
   * - F6
     - The locked testbench's ``test=load`` run steps the second LOAD of its drain sweep by
       core cycles. With ten core cycles to a ``pclk`` cycle (nine at 1.111 ns) the second LOAD
       never comes early enough for 4 of the 8 engine and switch-parity cases, at every seed
       and at every period from 0.997 to 1.003 ns. Every output matches the model.
     - moderate
     - Release 2.1 (``runs/r24_free_pclk.rst``). The sweep's pause of one ``pclk`` cycle before
       the retried second LOAD came on every second pair and so set the switch parity, and at
       1.0 ns a paused second LOAD is never early. Parity, pause and the first LOAD's place in
       the 32-edge slot round now vary independently. ``pclk`` runs free at 10.007 ns from a
       seeded first edge, and the core period is no longer rounded up by 1 ps. No output
       differed from the model with the free clocks, so the RTL is unchanged.
     - ``test=load`` reaching all 8 (6) cases at 1.0 and 1.111 ns with four and three engines
       (``make bench``, ``make bench3``, each grade's sign-off), and failing on a missing case;
       ``make bank-bench-bad`` at both periods; the phase-spread checks of the load and reset
       sweeps; ``ldet_1000`` SIGNOFF PASS with an empty ``tb/pending``

Release 3.0: the three-engine block ldet3
-----------------------------------------

The plan for ``ldet3`` was reviewed by reading only, against the requirements, and its
figures were recomputed and held: 183 rows by 4,549 sites at the trial area
(replaced by a 5:1 die, G4), 1,170 um2 of SRAMs, 90 and 103 pins on the north and west edges,
accepted slots 0-7, 11-18 and 22-29, a latency of 90 cycles, two scale slots enough at a switch
gap of 85 cycles, 6 of 8 read ports used on the pair-0 sample SRAM and 3 of 8 on pair 1, and 36
core cycles of reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With three engines two switches can come 85 cycles apart, under the 90-cycle latency, so a
       bare LOAD, or SCALE then LOAD without a poll, right after a switch loads the second
       pending scale slot. The four-engine proof sets that slot aside, and no mutant had ever
       been graded at three engines, so a mutant of the second slot could survive.
     - serious
     - The mutants of both scale slots were graded at three engines (70 of them), and four on
       slot 1 survived. A SCALE write before each LOAD never brought two switches 85 edges
       apart twice in a row, so the directed test in ``test=scale_switch`` chains three LOADs,
       each at the first transfer APB takes, from switches at slots 22 and 11, changes the
       scale by an APB reset, and compares every soft decision with the model. It catches all
       four. Two mutants that bring the scale two edges early change no output with three
       engines, whose slots before each window are idle.
     - ``make slot-bench-bad`` (two slot-1 faults rejected at both periods); ``ldet3``
       sign-off ``mutants`` and ``coverage``; the grading table in ``runs/r27_release_3_0.rst``
   * - G2
     - Every flow script now takes the engine count and the outline from the block's settings.
       If one macro origin, pin or strap of ``ldet`` moved by a site, both grades would need a
       new layout and new views, and nothing would notice.
     - serious
     - The four-engine layout must come out of the shared scripts as released in 2.1, shown by
       comparing the rebuilt floorplan and routed design with release 2.1's.
     - the comparison in ``runs/r26_ldet3_first_layout.rst`` (floorplan and routed DEF,
       netlist and views identical); ``rebuilt`` of the four-engine views under both grades'
       sign-off
   * - G3
     - The die ceiling of 13,465 um2 comes from the trial netlist's 6,311 um2 with no margin,
       and no run had synthesized the frozen RTL with three engines.
     - moderate
     - The outline is derived from the first synthesis of ``ldet3`` at 1.111 ns (6,257.0 um2),
       which gives a die of 13,355.8 um2, under the ceiling.
     - the derivation in the specification (The three-engine block ldet3) and in r26's record;
       ``ldet3`` sign-off ``goals``
   * - G4
     - A 5:1 core inside the margin gives a 4.65:1 die, 1.9 um taller than a 5:1 slot of the
       same area.
     - moderate
     - ``ldet3`` has a 5:1 die, to within a row: 258.984 by 51.57 um (5.02:1). ``ldet`` keeps
       its frozen outline (a 4.98:1 core, a 4.69:1 die).
     - the floorplan check on ``ldet3`` (die ratio) in CI and at sign-off; the README's outline
       rows
   * - G5
     - The plan's smaller figures: 17.5 um of rows above each SRAM, about 200 ``pclk`` flops,
       engines about 70 um wide, and a run of about 160 um from the centre slice to engine 0,
       two hops of about 80 um against the 70 um stage rule.
     - minor
     - Engine 0's transport and lane registers stand in a region midway to the centre slice,
       and the first placed run reports their slack. Every hop keeps over 280 ps, so the
       latency stays at 90 cycles with no further stage.
     - the path-class report for the transport and lanes in r26's record; the floorplan check
       of the midpoint stage; ``make congestion-map`` above the SRAMs

Release 3.1: spare cells for metal-only ECOs
--------------------------------------------

The plan for the spare cells was reviewed by reading, with its figures recomputed from the
cell sizes and the floorplan. The plan held where these rows do not change it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A spare flip-flop with its clock pin tied low is an unclocked register. The timer's
       setup check reports it, and sign-off's ``constrained`` check, which requires that check
       to be clean, fails in both modes of all three configurations. CI's flow stops at global
       placement, before the spares exist, so it would not see it.
     - serious
     - The spare flip-flops' clock pins join ``core_clk`` before the clock tree is built, and
       the tree builder hangs them on the nearest branch. D, SI and SE stay tied low. The extra
       sinks count in the skew and power figures.
     - the sign-off trial on the first ``ldet3`` layout with spares, and the clean-checkout
       sign-off of all three configurations (``constrained``, ``clocks``, ``structure``);
       both in ``runs/r29_first_spares.rst`` and ``runs/r30_release_3_1.rst``
   * - H2
     - The scan-chain trace and the floorplan check counted every SDFH cell as a scan flop, so
       spare flip-flops would have been reported as scan flops on no chain, and ``make
       check-scan`` would fail inside ``make signoff``. A spare section run on the global
       placement would find no clusters.
     - moderate
     - Both scripts count ``spare_*`` flip-flops apart and fail if one is on a chain. The
       floorplan check's spare section reports on a placement before insertion that the spares
       are not yet inserted, which is not a pass.
     - ``make check-scan`` and the floorplan check on the placed and routed layouts, in CI and
       at sign-off; ``make check-spares-bad`` (a spare on a chain, in both checks; a cluster
       without its XOR2)
   * - H3
     - Each SRAM slot is 12.36 um wide with its halos, so some grid column always lands on
       one. A cluster moved above the SRAM leaves the cells beside the SRAM's foot 26.4 um or
       more from any cluster, against 20 um.
     - moderate
     - A grid point on an SRAM or its halo is replaced by one cluster at each side of the halo,
       at the point's height. The floorplan check measures the farthest standard cell from a
       cluster and holds it to 20 um (Manhattan): 19.15 um in ``ldet``, 18.13 um in ``ldet3``.
     - the floorplan check's spare section on both blocks; ``make check-spares-bad`` (the
       north-west cluster removed, a cell 32 um from the nearest one)
   * - H4
     - The plan watched only ``ldet_1000`` (+25.3 ps). Release 3.0's ``ldet3`` was tighter for
       setup, +23.4 ps with engine 1's forward recursion at 15.0 ps, beside the congestion
       peak above engine 1's forward-metric SRAM, where clusters split at SRAM halos go.
     - moderate
     - ``ldet3`` is named the tightest for setup and loop slack, ``ldet`` and ``ldet_1000``
       for hold, and every engine's loop slack is recorded before and after the spares in all
       three configurations.
     - the before-and-after table in ``runs/r30_release_3_1.rst``
   * - H5
     - The plan's cluster held fourteen cells and a tie, not sixteen, and its area assumed
       ``xp`` sizes, which synthesis and the flow bar.
     - minor
     - The mix is named cell by cell in sizes the flow allows: 15 cells, 7.56 um of row and
       2.04 um2 a cluster.
     - the floorplan check's cells per cluster by function; the derivation in the
       specification (Spare cells)

Release 3.2: the level-set gate on out_valid, as a metal-only ECO
-----------------------------------------------------------------

The plan for the gate and its ECO was reviewed by reading the RTL, the testbench, the spare
table and the sign-off documentation, with the gate's timing worked through edge by edge. The
plan held where these rows do not change it. One figure of the plan did not hold: with three
engines the earliest switch after a core reset, a LOAD held across it, is window 1, not 2,
since that block's second window starts at slot 11. The testbench expects window 1 at three
engines and window 2 at four.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The valid term is the QN output of the scan flop ``valid_delay[LATENCY-2]``, and that net
       is also the scan link to the next flop's SI. Moving every load of the net to the new gate
       would put the gate on the chain, so shift would corrupt the rest of that chain, and the
       chain trace, which follows only buffers and inverters, would stop at the gate. The OR of
       two inverted outputs also takes a NOR2 and an inverter, not one gate.
     - moderate
     - The ECO stage moves only the functional sinks of the net (one OR2 in each block) to the
       gate; the scan sink stays on the flop's QN, and ``levels_in_force`` is stitched in
       elsewhere. The chain trace fails when a chain passes through a used spare gate.
     - ``make check-scan`` with the used-spares list on both ECO layouts (one chain one bit
       longer, none lost); ``make check-used-spares-bad`` (chains through a used NOR2 and a
       used buffer); ``runs/r32_first_eco.rst``
   * - J2
     - One committed list of used spares, read by every run of the spare checks, would fail
       release 3.1's layouts and CI's placements, on which every spare is still tied, open and
       off the chains.
     - moderate
     - The spare checks read the list only where ``USED_SPARES`` names it, which only the ECO
       targets do; release 3.1's layouts and CI get none. The ECO stage writes the list and
       ``make eco-used-spares`` compares it with ``eco/ldet_used_spares.csv`` and
       ``eco/ldet3_used_spares.csv``.
     - CI with the lists committed; the floorplan check on both ECO layouts;
       ``make check-used-spares-bad`` (an unlisted spare connected, five lists that differ
       from the layout, a missing list)
   * - J3
     - The gate hides the first windows after every core reset. The slots run starts traffic
       0 to 40 slots after a core reset and requires the first output exactly ``LATENCY``
       after the first input, and runs that stream before their first LOAD expect decisions
       that are now zero. The reset of ``valid_delay`` no longer reaches an output, so its
       lost-reset mutant survives.
     - moderate
     - The patched testbench and model move the slot and latency checks to the first window at
       or after the switch, expect zeros before it, and bind a checker into the output stage
       that holds the pipeline behind the gate in the masked windows. ``make proof-levels``
       proves that the stale bits of ``valid_delay`` leave before the gate can open.
     - the slots, extremes and reset runs in ``make bench``, ``bench3`` and ``bench
       BLOCK=ldet3`` (release 3.2: the same runs on the patched copies); ``make
       levels-bench-bad``; ``make proof-levels`` and ``runs/levels_survivors.rst``; the mutant
       check of every configuration
   * - J4
     - With LOADED clear, an APB reset before the acknowledge of firmware's LOAD leaves the
       core switching at window ``k`` while SWITCH reads 0, so a testbench or firmware that
       predicts the gate from SWITCH expects output from window 0.
     - minor
     - The rule is stated as "from the first window scored with a set transferred since the
       core reset", and the interface description notes that SWITCH reads 0 in this case.
     - the APB-reset-during-LOAD case of the testbench, checked against the core's switch

The gate in the source and the new layouts
------------------------------------------

Moving the gate into the source and laying both blocks out anew from it showed the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - With three engines the two or three slots before every window start are idle, so a gate
       that opens one or two edges early lets no beat through and changes no port. No run of
       sign-off's bench can reject such a mutant, with or without a port check of the opening
       edge.
     - minor
     - None in the design. The proof shows that no output changes, and the bound checker in
       sign-off's extra bench sees ``levels_in_force`` itself. With four engines the bench's
       port check of the first beat rejects both copies.
     - ``make proof-levels`` (its fourth property, three engines); ``make
       levels-port-bench-bad`` (four engines, the bench as sign-off compiles it);
       ``runs/r35_levels_in_source.rst``
   * - K2
     - The clock tree's branch balance adds a delay cell of 17 to 24 ps against a 10 ps
       tolerance. On ``ldet``'s new placement each cell overshot the latest branch and the loop
       went round all five branches until its cap of 24 cells: 60 ps more insertion delay and
       41.7 ps of skew instead of 30.0 ps.
     - moderate
     - A delay cell that does not narrow the spread between the branches is taken out again and
       the balance ends (``flow/cts_repair.tcl``).
     - ``make check-clocks`` on both new layouts; ``runs/r37_layouts_from_source.rst``
   * - K3
     - The broken cases of the loop and clock checks looked for the metric registers at the top
       of the netlist, so on ``ldet3``, whose cells sit below ``u_ldet``, ``make
       check-loops-bad`` stopped before it broke anything. The target had never run on
       ``ldet3``.
     - minor
     - Both cases accept any prefix, and ``make signoff`` runs ``own-checks-bad`` on both
       blocks.
     - ``make own-checks-bad BLOCK=ldet3``; ``runs/r37_layouts_from_source.rst``
   * - K4
     - The old broken copy of the four-state check, a valid pipeline without reset, passes once
       the gate holds ``out_valid`` at a known zero, so ``make xcheck-bad`` no longer showed
       that the check can fail.
     - minor
     - ``make xcheck-bad`` breaks the reset of ``levels_in_force`` instead, which the check
       rejects. ``make proof-levels`` shows that the unreset pipeline no longer reaches a port.
     - ``make xcheck-bad``; ``make proof-levels``
   * - K5
     - ``ldet``'s worst loop slack at 1.0 ns on the flow's extraction fell from 39.2 to 22.2 ps
       in release 3.1. The repair after the clock tree mends only the ends that fail. In
       release 3.1 it found 20, all clock-gate enables, and left the loops as placement had
       built them. On the new layouts it found 572 and rebuilt the loops as well.
     - minor
     - None. Every loop meets setup with the specification's margins in every release, and the
       figure is read again at each release.
     - ``make check-loops`` at 1.0 and 1.111 ns; ``runs/r37_layouts_from_source.rst``

Release 4.0: power recovery
---------------------------

Designing the clock tree's leaf level and gating the rarely loaded registers showed the
following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The clock-tree builder sizes its cells by load within each cell's family, outside the
       list it is given. With an LVT list it still built the trees behind clock gates from
       ``BUFx12f`` and ``BUFx24`` SLVT buffers, and the tree drew 7.65 mW on the estimate
       instead of 5.5.
     - moderate
     - The tree script bars SLVT buffers and those above BUFx8 while the builder runs
       (``LDET_CTS_DONT_USE``) and frees them for the timing repair after it.
     - ``make check-clocks`` (leaves by cell and class, all LVT); trials e5 to f3 of
       ``runs/r42_release_4_0.rst``
   * - M2
     - A clock gate that drives its registers itself gives them a slow edge when they are far:
       with six registers within 34 um, 84 ps at TT on the placed layout, over the 60 ps that
       sign-off allows at clock pins.
     - serious
     - A gate drives its registers directly only within 12 um (about 50 ps); wider sets get a
       tree of BUFx3 leaves.
     - sign-off's clock check (``clock_slew_ps``); trials e1 and e5 of
       ``runs/r42_release_4_0.rst``
   * - M3
     - Synthesis gives no clock gate to a register that a timing exception names, so the level
       copy ``u_config.levels``, which loads once per level set, stays ungated behind the
       crossing's exceptions.
     - minor
     - None in this release (0.14 mW of bound power). Exceptions written through the shadow
       registers' pins would free it, but they are shared by layout and sign-off.
     - ``runs/r42_release_4_0.rst`` (measure 2)
   * - M4
     - Gating the broadcast stages adds a mutant that no port shows: the first stage's bank
       held during a transfer differs only if the inactive bank changes within the transfer,
       which the sequencer does not do. The locked testbench cannot be given a test for it.
     - minor
     - None to the design. A proof shows that the bank holds through every transfer, so the
       mutant changes no output.
     - ``make proof-broadcast`` (and ``-bad``), ``make broadcast-survivor-bench``;
       ``runs/broadcast_survivor.rst``
   * - M5
     - The router's power recovery, with a setup margin, overshoots the margin by 4 to 12 ps in
       its last step and then takes the whole change back, at every margin and share tried.
     - minor
     - Our own threshold-class script held the margin but saved 0.12 mW in ``ldet``, under the
       0.2 mW that pays for the step, so no sizing step is in the flow.
     - ``runs/r42_release_4_0.rst`` (measure 3)
   * - M6
     - The tree script freed the cells it had barred as one list, which held the xp inverters
       that the flow bars everywhere. The repair after the tree then used 4,233 SLVT xp
       inverters in ``ldet``, and the SLVT share rose from 8.7% to 14.6%.
     - moderate
     - The repair script sets the flow's own list of barred cells again after the freeing
       (``flow/cts_repair.tcl``).
     - ``make check-slvt`` (6.7% and 5.1%); ``runs/r42_release_4_0.rst``
   * - M7
     - ``make proof-survivors`` of ``ldet3`` takes 1,057 s alone on the RTL with gated
       broadcast stages (663 s before), and beside the sign-off lanes of ``make signoff`` it ran
       out of its 1,200 s, so r44's own checks of ``ldet3`` failed.
     - minor
     - The proofs' time-out is an hour. A proof that runs out of time still fails.
     - ``make signoff`` (r47); ``runs/r42_release_4_0.rst``

Release 4.1: a core reset during an APB reset
---------------------------------------------

A four-state run with both resets at their 40 ns minimum, the APB reset falling 23.3 ns after
the core reset, showed the following.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The core leaves its reset while the APB side's request register still holds its
       power-up value, because the APB reset acts only at the third ``pclk`` edge. The core
       copies the shadow registers, which have no reset, and opens the soft-decision port
       with levels that nobody loaded, while STATUS, SWITCH and LOADED read 0. A LOAD still
       raised when both resets arrive in this order is served the same way.
     - serious
     - ``presetn`` and the ``pclk`` side's reset reach the core through a synchronizer. A core
       reset while the APB side is in reset, from the pin's fall to the end of its reset, makes
       the core wait for the end of that reset before it takes a request. A running core still
       serves a request raised before an APB reset acts.
     - ``make xcheck`` (both blocks, both resets together and with the APB reset 23.3 ns
       late), ``make reset-order`` (both orders and overlaps from random start states) and
       ``make reset-order-bad``
   * - N2
     - The new placement of ``ldet`` gave the clock-tree builder room in the rows, and it split
       the leaves of the branch trees to meet the libraries' 35 ps edge at SS. The tree grew
       from 955 to 1,223 cells, and the standard-cell power rose from 25.02 to 25.82 mW, over
       its goal of 25.5 mW.
     - serious
     - The tool settings aim the leaves at 50 ps at SS, under the directly driven gates' edge
       and sign-off's 60 ps limit at clock pins (specification, Clock tree).
     - sign-off's ``goals`` and ``clocks`` (``clock_slew_ps``) under every configuration;
       ``make check-clocks``; placement seeds 1 and 2 in ``runs/r49_release_4_1.rst``
