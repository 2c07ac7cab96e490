r32: the netlist look-up, the first ECO layouts of release 3.2, and the sign-off trial of ldet3
=============================================================================================

r32 is the first run of release 3.2's ECO stage (``flow/eco_levels.tcl``) on release 3.1's
routed databases of ``ldet`` and ``ldet3``. It adds the level-set gate on ``out_valid`` and
raises the version field of ID to ``0x03`` with spare cells alone, then reroutes the nets
whose pins changed. Its first use was a sign-off trial on ``ldet3``, to see how each check
treats spares that are now in use, before the testbench was patched and anything else was
built on the layouts.

Release 3.1 rebuilt
-------------------

The build folder was new, so ``make final`` rebuilt both blocks from the RTL. The synthesized
netlists, the routed DEFs and the routed netlists are byte for byte those of r30, release
3.1's build from a clean checkout. The GDS files differ only in the time stamps of their
library and structure headers (record types BGNLIB and BGNSTR). ``git diff 3a1775a -- rtl tb
model constraints`` is empty, and no flow script or block setting that builds 3.1 changed.

Netlist look-up
---------------

``scripts/eco_nets.py`` reads the routed netlist and the cells' Liberty functions. It takes the
valid term as the QN net of the last ``valid_delay`` stage and splits that net's sinks into
scan inputs (an SI pin, or a buffer tree that reaches only SI pins) and functional sinks. The
scale-load term (``pending_count[0] == 1 || pending_count[1] == 1``) and the APB read enable
are found by function: the script walks the fan-in of the ``scale`` registers and of
``apb_rdata[8]`` and keeps the nets that equal the RTL term, or its complement, on 4,096
biased random vectors over the registers and ports that feed them. The core reset is the
inverted side of the buffer tree of ``u_core_reset.u_bypass``, and the address bits come from
the buffers of ``apb_addr[5:2]``. Sign-off's equivalence then proves the whole result.

============================== ============================== ==============================
term                           ``ldet``                       ``ldet3``
============================== ============================== ==============================
valid register                 ``valid_delay[85]``            ``valid_delay[88]``
valid term (QN)                ``u_output._0118_``            ``u_ldet.u_output._0121_``
functional sinks               1, the OR2 of the clear term   1, the OR2 of the clear term
                               (``u_output._3759_/A``)        (``u_ldet.u_output._2533_/A``)
scan sinks                     1, ``valid_delay[84]/SI``      1, ``g_engine[1].buffer[130]/SI``
scale-load term, inverted      ``u_output._1648_``            ``u_ldet.u_output._1974_``
core reset, nets in the tree   15                             11
read enable, inverted          ``_27418_``                    ``net1783``, ``net3514``
============================== ============================== ==============================

Synthesis built the clear term of the output register as one OR2 of the valid term and the
reset, followed by a buffer and inverter tree, so the gate needs no more than one NOR2 and one
inverter at the tree's root (the plan's risk of a duplicated valid term did not arise). The
valid term's one scan sink stays on the flop's QN.

Mapping onto spares
-------------------

Each change point takes the nearest free spare of each function, measured from the valid
register and its functional sink (output stage) or from ``apb_rdata[8]`` (APB). Distances are
Manhattan, from the change point to the spare's centre.

======================================= ======================= =========== =======================
function, its nets                      ``ldet``                distance    ``ldet3`` (distance)
======================================= ======================= =========== =======================
``levels_in_force`` (SDFHx1)            ``spare_2_06_sdfh_0``   13.1 um     ``spare_2_07_sdfh_0``
                                                                            (10.1 um)
set and clear: AOI22 of QN and the      ``spare_2_06_aoi22_0``  14.1 um     ``spare_2_07_aoi22_0``
inverted scale-load term, and the reset                                     (9.5 um)
valid and ``levels_in_force``: NOR2     ``spare_2_06_nor2_0``   13.7 um     ``spare_2_07_nor2_1``
of the two QN nets                                                          (7.7 um)
clear of the output register: INVx2     ``spare_2_06_inv_1``    12.3 um     ``spare_2_07_inv_1``
                                                                            (8.6 um)
address bits 3:2 zero: NOR2             ``spare_2_00_nor2_1``   12.8 um     ``spare_2_00_nor2_0``
                                                                            (9.4 um)
address bits 5:4 zero: NOR2             ``spare_2_00_nor2_0``   13.0 um     ``spare_2_00_nor2_1``
                                                                            (11.2 um)
address ``0x000`` inverted: NAND2       ``spare_2_00_nand2_0``  13.9 um     ``spare_2_00_nand2_1``
                                                                            (7.8 um)
read data bit 8 inverted: INVx1         ``spare_2_00_inv_0``    13.0 um     ``spare_2_00_inv_0``
                                                                            (9.3 um)
bit 8 or a read of ID: OAI22            ``spare_2_00_oai22_0``  13.5 um     ``spare_2_00_oai22_0``
                                                                            (7.8 um)
======================================= ======================= =========== =======================

Nine spares in two clusters per block: the output stage's cluster on the top row beside the
north-edge output pins, and the west cluster of the top row beside the APB pins. The ECO stage
writes the list of their pins and nets, which ``eco/ldet_used_spares.csv`` and
``eco/ldet3_used_spares.csv`` hold.

In release 3.1 the tree builder had put each spare flip-flop on a leaf near it, here one of
engine 1's gated leaves, whose arrival differs from the output stage's, so ``levels_in_force``
moves to a leaf of the output stage. The first run took the valid register's own leaf. The
register goes into the scan chain in front of the nearest scan flop on its new leaf, other
than the valid register's own scan sink, which makes one chain a bit longer and inverts its
data from there on. The very first run of ``ldet`` stitched it in front of ``valid_delay[84]``,
which moved the valid term's scan sink off the flop's QN; the stage now leaves that link alone.

Layouts
-------

Both ECO stages routed 24 nets (15 of which had wires in release 3.1) with no violation after
the third optimization pass. The whole ECO layout, with the flow's final report and the GDS,
took 27 s for ``ldet3`` and 49 s for ``ldet``. Every one of the
83,701 (``ldet3``) and 109,332 (``ldet``) instances, fillers and taps included, kept its cell,
place and orientation. Two runs of ``ldet`` at eight threads gave the same DEF and netlist.

Comparing the routed DEFs with release 3.1's, the wires and vias that changed lie on these
layers. Nothing changed in the special (power) nets.

======== =================================== ===================================
block    changed                             unchanged
======== =================================== ===================================
ldet     M1 to M7, V1 to V6                  V7, M8, V8, M9, V9
ldet3    M1 to M6, V1 to V5 (first run);     V7, M8, V8, M9, V9
         M1 to M7, V1 to V6 (final)
======== =================================== ===================================

The new paths on the flow's extraction, both corners:

======================= ================== ==================
path                    ``ldet``           ``ldet3``
======================= ================== ==================
into levels_in_force    setup +440.6 ps,   setup +369.8 ps,
                        hold +42.0 ps      hold +41.8 ps
from levels_in_force    setup +470.8 ps,   setup +538.1 ps,
                        hold +34.3 ps      hold +31.9 ps
into apb_rdata[8]       setup +213.1 ps,   setup +209.4 ps,
                        hold +26.0 ps      hold +29.8 ps
======================= ================== ==================

The tightest hold of the new paths is the scan link out of ``levels_in_force``, far above the
8 ps margin, so no repair was needed.

Sign-off trial of ldet3
-----------------------

``signoff run signoff/ldet3_eco.toml --only logic`` on the first ``ldet3`` ECO layout, with
``[frozen]`` keeping ports, pins, pin order, outline, placement, base layers and the clock tree:

::

    FAIL  frozen       9 of 10 items passed, 141 s
            fail clock_tree: 1 changes: spare_2_07_sdfh_0 (was on clkbuf_leaf_91_clock_tap_engine1_net.Y,
            is on clkbuf_leaf_70_clock_tap_centre_net.Y)

That is the clock move above, so the configurations list the spare flip-flop under
``except`` with that reason. A second trial, ``--only logic,timing,layout,decks``, with the
layers of the table above frozen:

============== ======================================================================================
check          how it treated the rewired spares
============== ======================================================================================
frozen         16 of 16 items; cells added, removed, resized and moved 0, nets rerouted 26 (the
               stage's 24 and two neighbours, ``_07314_`` and ``u_ldet.u_output._1952_``, whose
               wires the router moved)
equiv          7,348 of 7,348 registers proved equal to the patched RTL's synthesis: the spare
               flip-flop ``spare_2_07_sdfh_0`` paired with ``levels_in_force`` with no setting
rtl            6 of 6 items against the patched RTL
structure      7 of 7, as in release 3.1, with the same three listed unread inputs
crossings      9 of 9; ``levels_in_force`` is in the core clock's domain only
constrained    19 of 19
lvs            7 of 7
drc, routing   pass
slack          36 of 36; setup +25.6 ps, hold +9.0 ps, as release 3.1
power, ir      error: the workload run failed on the final netlist because release 3.1's
               testbench expects ID ``0x4C440203`` and the ECO netlist reads ``0x4C440303``
============== ======================================================================================

``ldet_eco`` ran the same groups: frozen 14 of 14 with 24 nets rerouted, and every check that
ran passed but power and ir, for the same reason. Its hold slack at FF was +7.5 ps, against
+9.2 ps in release 3.1, on the scan link from ``read_llr[0]`` to ``read_llr[1]``. That path is
captured on clock leaf 86, the valid register's, which a BUFx2 drives; the new sink and its
wire made that leaf 1.7 ps later. The stage now takes, among the leaves of the valid
register's clock tap within 20 um of the output stage, the one whose captured paths have the
most hold slack on the start's extraction (leaf 85 in ``ldet``, 20.0 ps; leaf 74 in
``ldet3``). With it ``ldet_eco`` gave hold +9.2 ps and ``ldet3_eco`` +9.0 ps, as release 3.1,
and the scan stitch moved to ``pending_scale[0]`` (``ldet``) and ``read_magnitude[3]``
(``ldet3``). In ``ldet3`` the new leaf's wire and the scan enable then used M7, so M7 and V6
left the frozen layers of ``ldet3_eco``. The function group (bench, coverage, mutants, gate-level
runs) waited for the patched testbench. The sign-off command needed no pending row and no
own check in place of one of its checks.
