r09: the first routed layout
============================

r09 took r08's clock tree through global and detailed routing, a timing repair on the routed
design and the GDS merge, and ran the whole sign-off on it.

Global route
------------

With the platform's reserve of a quarter of every layer's tracks, global routing ended with
one M6 edge a track over its capacity, above engine 2's forward-metric SRAM, where wires
cross between the SRAM's grid straps::

    M6              265942         80228           30.17%             1 /  0 /  3
    violation type: Horizontal congestion
        bbox = (182.4000, 18.2400) - (182.9700, 18.8100)

M5 to M7 hold no cell pins, so they need less of that reserve. ``flow/route_layers.tcl``
keeps a quarter on M2 to M4 and 15% on M5 to M7, and global routing then ends with no
overflow. The tightest spot, at the same SRAM, is 106% of what the router expects to fill
there, on 0.2% of the die. Detailed routing finished with no violation in 5 s.

Repair on the routed design
---------------------------

The first routed repair read its extraction without passing it to the timer, which takes
parasitics through a SPEF file, so it repaired timing without any wires. It then resized
23,171 cells (6,032 down and 9,709 to another threshold voltage) and took 2.0% of the area
back. Sign-off passed, but with hold at FF only just met, on a scan path in both modes::

    hold/func/FF   0.000921 ns, g_engine[0].u_engine.bank[152]$_DFFE_PP_/QN
                   to u_broadcast.level_index[2]$_DFF_P_/SI
    setup/func/SS  0.019543 ns, g_engine[3].u_engine.forward_tag$_DFFE_PP_/QN
                   to g_engine[3].u_engine.u_forward_bmu.difference[40]$_DFFE_PP_/D

r10 mends the repair.

Sign-off
--------

design.json was not yet written, so this run used a copy of the configuration with a
stand-in that has no bench, and bench, gatesim, coverage, mutants, power, ir and goals could
not run. Of the rest, structure failed on three unread inputs (``apb_addr[1:0]``,
``apb_enable``) and crossings on 536 crossings with no ``[[crossing]]`` entry, and record
had no row. Placement, grid, macros, routing, LVS, DRC, equivalence, the RTL match and every
timing check passed:

=========================  ==========================
Figure                     r09
=========================  ==========================
setup WNS, func SS         +19.5 ps
hold WNS, FF (both modes)  +0.9 ps
core_clk latency, skew     324 ps, 66 ps (SS)
clock slew, port skew      25 ps, 24 ps
router and DRC markers     0, 0 (25,918 in rules that stock blocks break)
cell area, utilization     8,079 um2, 61.5%
=========================  ==========================
