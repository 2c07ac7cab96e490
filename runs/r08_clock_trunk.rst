r08: the core_clk trunk
=======================

The clock enters at the west edge at mid height. ``flow/cts_trunk.tcl`` gives it a trunk of
BUFx16f cells along mid height: a root by the pin, one repeater, a buffer at the centre slice,
and from there a junction for each half of the block and one for the centre slice. Each
junction drives the taps of its branches, one per engine and one for the centre slice, and
every tap stands at the mean position of its sinks, so both taps of a pair hang equally far
from their junction. The tree builder then works below the taps. The SRAM clock pins are
taken off before the tree and hung on it afterwards (``flow/cts_repair.tcl``).

Trees below the taps
--------------------

The builder builds only the nets that it is given, and the first try gave it the taps and
the outputs of all 1,183 clock gates in one call. The gated branches then came out late,
because each gate's tree was built without regard to the tree above it. Building the gate
trees first and the tap trees in a second call lets the builder balance the registers behind
the gates against the others. The table has the spread of the register clock pins after the
tree, on the placement that r09 and r10 route, with estimated wires, at SS with the late derate (ps):

==================================  =======  =======  ======  ===============
Tree                                min      mean     max     spread
==================================  =======  =======  ======  ===============
builder alone, from the pin         362      376      397     35
trunk, taps and gates in one call   256      343      447     191
trunk, gates first (the flow)       338      364      387     49
==================================  =======  =======  ======  ===============

Without the trunk the builder gives a little less spread at 12 ps more latency. The trunk
stays, because it keeps the tree as the floorplan plans it and its branches can be read and
tuned one by one. The mean arrival per branch lies between 351 ps (engine 3) and 378 ps
(engine 0), a spread that r13 takes out with delay cells above the early taps.

SRAM clocks
-----------

An SRAM's two clock pins load 50 fF. Joined straight to the net of the nearest leaf buffer,
they slowed that leaf, so that both the SRAM and the registers on the leaf came late. Each
SRAM now gets a BUFx16f of its own beside its pins, fed from the net that feeds the nearest
leaf buffer driving only registers, with no clock gate above it:

==========================================  ====================  ==================
SRAM clock                                  SRAM clock pins (ps)  latest register
==========================================  ====================  ==================
on the nearest leaf net                     401 to 478            478
own buffer beside the leaf (the flow)       344 to 411            411
==========================================  ====================  ==================

At sign-off (r10) the SRAMs' own minimum-period check passes with 954 ps to spare, and no path
into or out of an SRAM is among the worst.

The first call of the builder needs about 16 GB for the 1,183 gate nets, against under 1 GB
for the builder alone. The whole clock-tree stage takes 36 s.
