Runs
====

Each run of the flow on the block's RTL, with the figures of the last stage it reached. Timing
is at the SS corner with 5% OCV, 35 ps of setup uncertainty, scan flops and clock gates; hold is
at the FF corner. Before the clock tree the clocks are ideal, and up to global routing the
wires are estimated. The figures of routed runs are sign-off's, on its own extraction, and
their hold is the worse of the func and shift modes. All figures rest on the SRAM's
typical-only model and are estimates. The RTL was still changing between runs (45,002 to
46,511 cells). From r16 on the core clock of ``ldet`` is 1.0 ns and the WNS of those runs is at
1.0 ns. The runs of ``ldet3`` (three engines, from r26) are at 1.111 ns. Runs marked "flow"
give the flow's own extraction of the routed layout. Overflow from r16 on is the global
router's count of tracks short on gcell edges.

====  =======  ==================  ========  ======  =====================  ========  ===  ========================
Run   Engines  Stage reached       WNS (ps)  TNS     Hold WNS / TNS (ends)  Overflow  DRC  Area (um2), utilization
====  =======  ==================  ========  ======  =====================  ========  ===  ========================
r01   4        detailed placement  +53       0       not recorded           not rec.  --   not recorded
r02   4        detailed placement  +37       0       -5.9 / -466 (177)      0.097     --   9,052 (58.3%)
r03   3        detailed placement  +40       0       -6.2 / -420 (140)      0.095     --   7,105 (58.3%)
r04   3        detailed placement  +46       0       -6.6 / -245 (99)       0.096     --   7,101 (58.3%)
r05   4        clock tree (trial)  +20       0       +9.8 / 0 (0)           --        --   9,222
r06   4        detailed placement  -164..64  --      see record             --        --   15 placements
r07   4        detailed placement  +50       0       -6.5 / -377 (154)      0.096     --   9,069 (58.3%)
r08   4        clock tree          +21       0       +10.0 / 0 (0)          --        --   9,512 (61.2%)
r09   4        routed, sign-off    +19.5     0       +0.9 / 0 (0)           0         0    9,555 (61.5%)
r10   4        routed, sign-off    +29.6     0       +8.8 / 0 (0)           0         0    9,749 (62.7%)
r11   4        routed, sign-off    +32.3     0       +8.8 / 0 (0)           0         0    9,728 (62.6%)
r12   4        routed, sign-off    +27.4     0       +9.1 / 0 (0)           0         0    9,587 (62.8%)
r13   4        routed, sign-off    +29.7     0       +9.8 / 0 (0)           0         0    9,596 (62.9%)
r14   4        routed, release     +29.7     0       +9.8 / 0 (0)           0         0    9,596 (62.9%)
r15   4        ECO, sign-off       +29.7     0       +6.0 / 0 (0)           0         0    9,635 (63.1%)
r16   4        routed, sign-off    +31.4     0       see record             3 tracks  0    9,696 (62.4%), die 17,008
r17   4        routed, flow        +18.5     0       +10.0 / 0 (0)          1 track   0    9,670 (63.4%)
r18   4        routed, flow        +18.9     0       +9.6 / 0 (0)           --        0    36 flops more
r19   4        routed, flow        +21.7     0       +10.0 / 0 (0)          1 track   0    10,096 (66.2%)
r20   4        routed, flow        +21.9     0       +9.4 / 0 (0)           2 tracks  0    9,934 (65.1%)
r21   4        routed, flow        +18.9     0       +9.1 / 0 (0)           3 tracks  0    9,891 (64.8%)
r22   4        routed, sign-off    +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r23   4        routed, release     +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r24   4        routed, sign-off    +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r25   4        routed, release     +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r26   3        routed, sign-off    +23.4     0       +9.8 / 0 (0)           2 tracks  0    7,543 (62.7%), ldet3
r27   4        routed, sign-off    +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r27   3        routed, sign-off    +23.4     0       +9.8 / 0 (0)           2 tracks  0    7,543 (62.7%), ldet3
r28   4        routed, release     +25.3     0       +9.0 / 0 (0)           3 tracks  0    9,820 (64.8%)
r28   3        routed, release     +23.4     0       +9.8 / 0 (0)           2 tracks  0    7,543 (62.7%), ldet3
r29   3        routed, sign-off    +25.6     0       +9.0 / 0 (0)           1 track   0    7,661 (63.7%), ldet3, trial
r30   4        routed, sign-off    +28.0     0       +9.2 / 0 (0)           1 track   0    9,998 (65.5%)
r30   3        routed, sign-off    +25.6     0       +9.0 / 0 (0)           1 track   0    7,661 (63.7%), ldet3
r31   4        routed, release     +28.0     0       +9.2 / 0 (0)           1 track   0    9,998 (65.5%)
r31   3        routed, release     +25.6     0       +9.0 / 0 (0)           1 track   0    7,661 (63.7%), ldet3
r32   4        ECO, sign-off       see rec.  0       +7.5 / 0 (0)           --        0    9,998 (65.5%), first ECO
r32   3        ECO, sign-off       +25.6     0       +9.0 / 0 (0)           --        0    7,661 (63.7%), ldet3, trial
r33   4        ECO, sign-off       +28.0     0       +9.2 / 0 (0)           --        0    9,998 (65.5%), release 3.2
r33   3        ECO, sign-off       +25.6     0       +9.0 / 0 (0)           --        0    7,661 (63.7%), ldet3, release 3.2
r34   4        ECO, release        +28.0     0       +9.2 / 0 (0)           --        0    9,998 (65.5%), release 3.2
r34   3        ECO, release        +25.6     0       +9.0 / 0 (0)           --        0    7,661 (63.7%), ldet3, release 3.2
r36   4        routed, sign-off    +33.1     0       +9.8 / 0 (0)           1 track   0    9,985 (65.4%), from source
r36   3        routed, sign-off    +28.0     0       +6.7 / 0 (0)           1 track   0    7,733 (64.3%), ldet3, from source
r37   4        routed, sign-off    +33.1     0       +9.8 / 0 (0)           1 track   0    9,985 (65.4%), from source
r37   3        routed, sign-off    +28.0     0       +6.7 / 0 (0)           1 track   0    7,733 (64.3%), ldet3, from source
r41   4        routed, sign-off    +33.1     0       +9.8 / 0 (0)           1 track   0    9,985 (65.4%), from source
r41   3        routed, sign-off    +28.0     0       +6.7 / 0 (0)           1 track   0    7,733 (64.3%), ldet3, from source
r43   4        routed, sign-off    +29.1     0       +10.8 / 0 (0)          1 track   --   9,727 (63.7%), release 4.0, trial
r43   3        routed, sign-off    +29.6     0       +9.3 / 0 (0)           1 track   --   7,490 (62.2%), ldet3, release 4.0, trial
r44   4        routed, sign-off    +29.1     0       +10.8 / 0 (0)          1 track   0    9,727 (63.7%), release 4.0
r44   3        routed, sign-off    +29.6     0       +9.3 / 0 (0)           1 track   0    7,490 (62.2%), ldet3, release 4.0
r45   4        routed, release     +29.1     0       +10.8 / 0 (0)          1 track   0    9,727 (63.7%), release 4.0
r45   3        routed, release     +29.6     0       +9.3 / 0 (0)           1 track   0    7,490 (62.2%), ldet3, release 4.0
r47   4        routed, sign-off    +29.1     0       +10.8 / 0 (0)          1 track   0    9,727 (63.7%), release 4.0
r47   3        routed, sign-off    +29.6     0       +9.3 / 0 (0)           1 track   0    7,490 (62.2%), ldet3, release 4.0
r49   4        routed, sign-off    +27.3     0       +9.7 / 0 (0)           --        --   release 4.1 RTL, trial
r49   3        routed, sign-off    +33.6     0       +9.5 / 0 (0)           --        --   ldet3, release 4.1 RTL, trial
r51   4        routed, sign-off    +27.3     0       +9.7 / 0 (0)           --        0    9,766 (64.0%), power over goal
r51   3        routed, sign-off    +33.6     0       +9.5 / 0 (0)           --        0    7,466 (62.0%), ldet3
r52   4        routed, sign-off    +24.4     0       +9.9 / 0 (0)           --        0    9,759 (64.0%), release 4.1
r52   3        routed, sign-off    +31.2     0       +10.2 / 0 (0)          --        0    7,465 (62.0%), ldet3, release 4.1
r54   4        routed, release     +24.4     0       +9.9 / 0 (0)           --        0    9,759 (64.0%), release 4.1
r54   3        routed, release     +31.2     0       +10.2 / 0 (0)          --        0    7,465 (62.0%), ldet3, release 4.1
====  =======  ==================  ========  ======  =====================  ========  ===  ========================

Records: ``synthesis.rst`` (cells by unit), ``r02_llr_regions.rst`` (r01, r02), ``r04_three_engines.rst`` (r03, r04),
``r05_clock_tree_trial.rst``, ``r06_centre_region.rst`` (r06, r07), ``r08_clock_trunk.rst``,
``r09_first_route.rst``, ``r10_routed_repair.rst``, ``r13_branch_balance.rst`` (r11 to r13),
``r13_signoff.rst`` (the passing sign-off run and the loop slack per engine),
``r14_release.rst`` (release 1.0, built from a clean checkout), ``buffer_proof.rst``
(the proof behind mutant 97), and ``r15_eco_scale.rst`` (release 1.1, SCALE added by ECO on
r14's database), ``scale_slot_proof.rst`` (the proof behind mutants 106 and 110),
``r16_first_1000.rst`` (release 1.1's RTL at 1.0 ns), ``r17_closure_1000.rst`` (r17 to r21,
the closure levers at 1.0 ns), ``r22_release_2_0.rst`` (release 2.0 from a clean checkout,
both grades, and its release run r23) and ``r24_free_pclk.rst`` (release 2.1: the testbench's
free ``pclk`` and drain sweep, both grades signed off on release 2.0's layout, and its
release run r25), and ``r26_ldet3_first_layout.rst`` (the first layout of the three-engine
block ``ldet3``, its outline, floorplan and first sign-off, and the four-engine layout rebuilt
from the shared scripts).
``ldet3_survivors.rst`` holds the tests and proofs that answer the survivors of ``ldet3``'s
first mutant draw, and ``r27_release_3_0.rst`` release 3.0's build from a clean checkout, with
both blocks signed off, the testbench's changes and the grading of the scale-slot mutants at
three engines, and its release run r28. ``r29_first_spares.rst`` holds the first layouts with
spare cells and the sign-off trial of ``ldet3`` on them, and ``r30_release_3_1.rst`` release
3.1's build from a clean checkout, with release 3.0's figures beside the new ones, and its
release run r31.
``r32_first_eco.rst`` holds the netlist look-up, the first ECO layouts of release 3.2 and the
sign-off trial of ``ldet3_eco``, ``levels_survivors.rst`` the tests and proof of the level
gate's mutants, and ``r33_release_3_2.rst`` release 3.2's build from a clean checkout, with
release 3.1's figures beside the ECO's, and its release run r34. ``r35_levels_in_source.rst``
holds release 3.2's gate in the source: the bench and proof targets on the source, the port
check of the gate's opening edge, and the mutant draws of all three configurations.
``r37_layouts_from_source.rst`` holds both blocks laid out from the source: the working
build r36, in which the clock tree's branch balance was fixed, the clean-checkout builds r37
and r41 with release 3.2's figures beside the new ones, and the cause of the loop slack that
release 3.1 lost. ``r38_power_baseline.rst`` breaks r37's power down by unit, threshold-voltage class
and cell type, with recovery measures, and ``r39_ci_lanes.rst`` times CI in three lanes.
``r42_release_4_0.rst`` holds release 4.0: the clock-tree and sizing trials (r42), the working
build's layouts (r43), the clean-checkout builds r44 and r47 and the release runs r45, with
r37's figures beside the new ones and the saving of each measure, and CI on the new sources
(r46, r48).
``broadcast_survivor.rst`` holds the proof that answers the survivor of ``ldet``'s release 4.0
mutant draw in the first broadcast stage's bank.
``r49_release_4_1.rst`` holds release 4.1: the fault of a core reset during an APB reset and
its checks, the first layouts of the new RTL (r49, r51), the leaf aim of the clock tree and its
trials, the clean-checkout builds r50 to r52, CI (r53, r55) and the release runs (r54), with release
4.0's figures beside the new ones.
``signoff.csv`` holds r52's sign-off figures under ``ldet`` (900 MHz), ``ldet_1000``
(1,000 MHz) and ``ldet3``. Those of r47, r37, of release 3.2 (r33) and of releases 1.0 and 1.1
are in that file at their own commits.
