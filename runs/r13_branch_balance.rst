r11 to r13: route reserve, the mended RTL and the branch balance
================================================================

r11
---

r11 legalized the trunk cells before the tree builder works below them, where r10 had left
them on top of other cells until after the tree. The changed tree moved some wires, and global
routing again ended with one M6 edge a track over the adjusted capacity, at the same pin edge
of engine 2's SRAM::

    violation type: Horizontal congestion
        srcs: net:_08722_ net:_08724_ ... net:clknet_leaf_29_clock_tap_engine2_net
        comment: capacity:7 usage:8 congestion:1
        bbox = (182.4000, 11.4000) - (182.9700, 11.9700)

Only M6 runs east and west over an SRAM, since the SRAM blocks M1 to M4 and M8 carries
power. With the reserve on M5 to M7 at 10% instead of 15%, global routing ends with no
overflow in every run since, and detailed routing stays clean. The RTL changed while r11's
sign-off ran, so its coverage failed on a kit cell that the RTL had gained; its timing
(setup +32.3 ps, hold +8.8 ps) is that of the older RTL.

r12
---

r12 is the same flow on the RTL that mends the reset bypass, the read buffers' valid bits and
the switch window (45,002 synthesized cells). The whole sign-off passed but for crossings::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.reset_n_registered
         (core_clk) to u_config.u_status_sync.first_stage[0] (pclk)
    fail synchroniser/u_core_reset.reset_registered: matches no crossing

The register was renamed in the RTL, and the ``[[crossing]]`` entry in ``signoff/ldet.toml``
still names it ``u_core_reset.reset_registered``. Nothing in the layout is at fault.

r12's clock tree had its skew in one branch. Every branch was balanced below its tap, but
engine 2's registers were clocked about 45 ps after the others (mean arrival in the routed
layout, SS without derates):

==========  =======  =======  =======  =======  =====
r12         engine0  engine1  engine2  engine3  other
==========  =======  =======  =======  =======  =====
mean (ps)   319      315      364      318      313
==========  =======  =======  =======  =======  =====

r13
---

``flow/cts_repair.tcl`` now balances the branches against each other before timing repair. It
finds each register's tap by tracing the tree, and puts a delay cell (BUFx4f) in front of the
tap of the branch that is clocked earliest, one at a time, until every branch's mean lies
within 10 ps of the latest. r13 needed 12 cells on the four early taps, and its branches then
lie between 364 and 372 ps. The tree is 40 ps later, but the delay cells sit above each tap,
on the part of the clock path that a branch's own paths share, so only the paths between
branches pay for them, and they gain more in skew.

=========================  =========  =========
Figure (sign-off)          r12        r13
=========================  =========  =========
setup WNS, func SS         +27.4 ps   +29.7 ps
hold WNS, FF (both modes)  +9.1 ps    +9.8 ps
core_clk latency (SS)      318 ps     358 ps
core_clk skew (SS)         79 ps      47 ps
port skew, core_clk        26 ps      17 ps
hold buffers, tree and     2,170      2,152
global route               733        739
=========================  =========  =========

The hold buffers stay, because nearly all of them are on short scan paths inside a branch.

r13's whole sign-off failed only on the crossings entry that r12 found. Placement, routing
(no marker), DRC (no marker; 26,393 in the 13 rules that stock blocks break, on 36 of 168
windows), LVS, equivalence, gate simulation, power (70.5 mW at TT) and drop (1.56% on VDD, fed
at the 13 M9 pins) passed, as did every timing check in both modes at SS, TT and FF. The worst
setup path is again a branch-metric difference (engine 3, ``g_unit[0].tag`` to
``u_bmu.difference[10]``), and the worst hold path at FF, 9.8 ps in both modes, a scan shift from
``g_pair[0].u_sample_buffer.write_address[4]`` into engine 1.
