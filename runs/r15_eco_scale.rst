r15: release 1.1, the soft-symbol scale by ECO
==============================================

r15 is the first layout of release 1.1. It starts from r14's routed database (release 1.0,
rebuilt byte for byte from the committed RTL and scripts) and adds SCALE as a functional ECO:
``make eco-patch`` synthesizes the patched RTL and lists the new and changed registers with
their logic cones, and ``make eco-layout`` places that patch into the routed database, hangs
the new flops on the nearest free-running clock leaves and scan chains, routes only the
touched nets, repairs the failing ends and runs the flow's final report and GDS. The stage
takes about 45 seconds at eight threads.

The index path
--------------

Before the ECO, release 1.0's index path (LLR read register, magnitude, table, sign,
``out_soft``) had 173.6 ps of setup slack at SS on the flow's extraction (``make
eco-index-path``). The first patch kept the magnitude in front of the table and copied the
synthesized cone as it was. At global route that cone missed by 286 ps: the negation's carry
chain, the scaled index select and the table made 20 levels, against release 1.0's 15, and
the ECO cells spread up to 24 um from where they belonged::

    -286.0 slack (VIOLATED)  u_output.read_llr[23]/QN -> ... 19 cells ... -> u_output.out_soft[16]/D

No stage may be added, so the magnitude is now registered beside ``read_llr`` from the same
selected word (``read_magnitude``, 28 flops), and synthesis builds the output stage's new
logic for 600 ps (``constraints/ldet_eco_synthesis.sdc``). A ``keep`` on the selected word
lets the cones start at ``read_llr``'s D nets instead of copying the read multiplexer, which
took the patch from 1,007 cells to 438. At global route the patch then missed by 17 ps before
repair, and after routing:

=============================================== ============ ============
path (SS, flow extraction)                      release 1.0  release 1.1
=============================================== ============ ============
index path into ``out_soft``                    +173.6 ps    +446.1 ps
worst path of the block                         +21.9 ps     +21.3 ps
=============================================== ============ ============

The five worst setup paths of the block are the same before and after, the branch-metric
differences behind the bank tags (``make eco-index-path``)::

    release 1.0                                      release 1.1
    21.9 ps  g_engine[1] unit 0 tag -> difference[34]  21.3 ps
    22.8 ps  g_engine[0] unit 1 tag -> difference[34]  22.8 ps
    24.0 ps  g_engine[3] unit 0 tag -> difference[10]  24.0 ps
    25.8 ps  g_engine[0] unit 0 tag -> difference[10]  25.8 ps
    26.0 ps  g_engine[0] forward tag -> difference[46] 26.0 ps

Repair held to the ECO
----------------------

The place-and-route tool's setup repair first resized 8,413 cells of release 1.0 in one sizing
step, because it aims about 11 ps past zero and took on every path that met by less, and its
hold repair then padded narrowly met ends with 340 buffers. The ECO now repairs with a margin
under zero, a few cells at a time, sizing up, buffering and swapping only, and pads only the
ends that miss hold: 6 cells resized and 11 hold buffers. A first sign-off found 169 nets
without parasitics, all on the new flops, whose bracketed names had been created without the
escapes that the database uses, and 15 APB inputs that met the patch without their port
buffer. A second found 48 output-stage cells outside the centre slice. All three are fixed in
``eco/scale_apply.tcl``.

Sign-off
--------

``make eco-signoff`` on this layout::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       6 of 6 items passed, 155 s
            note: clock_tree: frozen.except allows 54 changes
    PASS  mutants      2 of 2 items passed, 853 s
            note: survivor 106 (control): ldet_output.sv:171: 'pending_count[0] != 7'd0' stuck at 0
            note: survivor 110 (control): ldet_output.sv:178: u_output.pending_load[1] inverted
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldet_eco: run once with --record, and commit it

A run with ``--record`` then wrote release 1.1's rows into ``runs/signoff.csv``.

=================================== ============== ==============
figure                              release 1.0    release 1.1
=================================== ============== ==============
cells added / removed / resized     --             503 / 235 / 3
cells moved / nets rerouted         --             0 / 1,019
placed cells                        52,869         53,137
registers                           9,301          9,355
setup slack, func at SS             +29.7 ps       +29.7 ps
setup slack, shift at SS            +3.66 ns       +3.51 ns
hold slack at FF                    +9.8 ps        +6.0 ps
clock skew (sign-off)               46.7 ps        46.8 ps
IR drop VDD                         1.56%          1.56%
power at TT, workload               70.5 mW        70.5 mW
SLVT share                          8.4%           8.51%
=================================== ============== ==============

The [frozen] table keeps ports, pins, pin order, outline and the clock tree, whose only
changes are the 54 new flops (``frozen.except``). Hold came down from 9.8 to 6.0 ps on the
new scan connections, which hold repair takes to its 6 ps margin on the router's extraction;
``make check-hold`` reads 6.3 ps there and 6.0 ps on sign-off's, with the router's optimism
still 4.3 ps.

The own checks pass on the ECO layout: scan shift through all eight chains (9,611 bits, none
lost), the four-state check on the patched RTL, the three-engine testbench, the read-buffer
proof on the patched RTL, the SLVT share, the loop slack per engine (60.1, 60.8, 73.4, 65.9 ps
worst of each engine), the clock report (48.8 ps over 9,162 ``core_clk`` flip-flops), the hold
check and the floorplan check.

Release
-------

``make signoff`` with ``--release`` from a clean checkout of commit ``a1ea64b`` rebuilt both
releases in about 40 minutes at eight threads. Release 1.0's layout and release 1.1's ECO
layout came out byte for byte equal to the ones above, and both runs passed with nothing
pending::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldet: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  frozen       6 of 6 items passed, 134 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldet_eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check compares the limits file with the locked copy kept beside the project's working
checkout. A checkout elsewhere has none, so there, as in CI, it was not applicable; it passed in
the runs of the working checkout above. The own checks passed for both releases.

Failed or unchecked
-------------------

Mutants 106 and 110 survive sign-off, whose testbench builds four engines. Both disable the
second pending slot, which no four-engine input reaches: switches are at least 88 edges apart
there, and slot 0 is free after 86. ``make eco-bench-bad`` plants both (as
``scale_single_slot`` and ``scale_slot_reloaded``) and the three-engine runs reject each.
A three-engine extra testbench in the configuration was tried and fails to build in
sign-off's mutant copies, which take no ``ENGINES`` parameter. Mutant 97 survives as in release
1.0 and is covered by the read-buffer proof. By the design's own testbench alone, which is what
binds at a release, 16 of 20 control mutants are caught (the clock-gate mutant of release 1.0
is the fourth, caught by the extra testbench). Figures through the SRAMs are estimates, as in
release 1.0.
