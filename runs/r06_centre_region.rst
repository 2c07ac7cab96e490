r06 and r07: what the centre slice holds
========================================

Placements of r02's floorplan with other seeds showed an outlier::

    seed 1: +37 ps    seed 2: +31 ps    seed 3: -167 ps

In the failing placement engine 2's forward branch-metric unit lay on both sides of the centre
slice, at 130 um and at 160 um, with a 30 um net inside a chain of full adders::

    (FAx1_ASAP7_75t_L) _58929_/SN   slew 223 ps   delay 184 ps

The region of the centre slice keeps every other cell out, and r02 had put the sequencer in it
beside the output stage. The sequencer is tied to the configuration at the west end as much as
to the input pins, so held in the middle it drew engine logic across the slice. Three seeds
of each choice (setup WNS at detailed placement, ps):

=============================================  ====  ====  =====  ==================================
Centre region, other settings                  1     2     3      Floorplan check
=============================================  ====  ====  =====  ==================================
output stage and sequencer (r02)               -164  +8    +44    pass
none                                           +16   +64   +38    about 200 output cells outside
output stage only                              +37   +49   +36    pass
output stage only, no LLR regions              +60   +38   +41    two LLR units on the far side
output stage only, synthesis derate +5%        +40   +33   +32    pass (area +1.2%)
output stage only, as r07                      +50   +43   +39    pass
=============================================  ====  ====  =====  ==================================

The centre region now holds the output stage alone, and the sequencer stays free. The LLR
regions cost no more than the spread between seeds, and stay. A late derate 5% beyond the
layout's in synthesis gave more area and no better placement, so synthesis keeps the
constraints' own derate.

.. image:: r07_place.png
