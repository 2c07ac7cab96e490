r01 and r02: LLR units beside their SRAM pins
=============================================

The first placement of the RTL (r01) met timing with 53 ps to spare, but the floorplan check
found three of the four LLR units on the far side of their forward-metric SRAMs from its
pins::

    FAIL: g_engine\[0\].u_engine.u_forward_ram.u_macro pins face engine 0's LLR unit
          (its registers at 17.3 um, SRAM centre 39.6 um, pins east)
    FAIL: g_engine\[1\].u_engine.u_forward_ram.u_macro pins face engine 1's LLR unit
          (its registers at 85.4 um, SRAM centre 106.8 um, pins east)
    FAIL: g_engine\[3\].u_engine.u_forward_ram.u_macro pins face engine 3's LLR unit
          (its registers at 275.4 um, SRAM centre 253.8 um, pins west)

The pins face the centre, where the result lanes go, and the forward recursion, which writes
the SRAM, stood beside them. The LLR unit, which reads the SRAM, went wherever its backward
units happened to land, so in engines 0 and 3 it sat at the outer end of the block and every
read crossed the SRAM, and the result lane grew by the engine's width. Which side it took also
changed from run to run (engine 2 moved between 169 um and 209 um).

The fix gives each LLR unit a region of its own beside the SRAM's pins, as wide as its cells
need at half density (about 7 um by the core height). The sequencer (the input register)
joins the output stage in the centre slice, where r01 had pushed it out to the west end
(median at 25 um). Synthesis now keeps the LLR and sequencer modules, so that every one of
their cells carries its name.

===============================  ==========  ==========
Figure                           r01         r02
===============================  ==========  ==========
core_clk minimum period (ps)     1058        1074
setup WNS (ps)                   +53         +37
LLR units on the pin side        1 of 4      4 of 4
sequencer median x (um)          25          in centre
floorplan check                  3 failures  all pass
===============================  ==========  ==========

The worst path of r02 is a branch-metric unit, all logic (24 cells, 960 ps) from the unit's
bank tag to its metric differences::

    Startpoint: g_engine[0].u_engine.g_unit[0].tag$_DFFE_PP_
    Endpoint: g_engine[0].u_engine.g_unit[0].u_bmu.difference[22]$_DFFE_PP_
                                     37.19   slack (MET)

The 16 ps that the regions cost fall on such paths, whose units now have less room; the
regions stay, since the plan's structure does not hold without them. Hold at placement misses
by up to 6 ps on 177 ends, mostly the SRAM inputs, which need 50 ps; the clock tree stage
repairs them. Nothing was routed.

.. image:: r02_place.png
