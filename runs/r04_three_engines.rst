r03 and r04: the three-engine build
===================================

With ``ENGINES=3`` the second pair has one engine. r03 put its sample SRAM east of that
engine, 2 um from the core's east edge, and the floorplan check failed::

    FAIL: g_pair\[1\].u_sample_buffer.u_ram.u_macro has no rows to its east

The SRAM is written from the input register in the centre slice and read by engine 2, so in
r04 it stands between the centre slice and the engine, and the east end of the block is
engine 2's own. That also shortened the sample writes, and the setup slack rose.

=======================  =====  =====
Figure                   r03    r04
=======================  =====  =====
setup WNS (ps)           +40    +46
hold ends below 0        140    99
floorplan check          fail   pass
=======================  =====  =====

Synthesis gives 35,734 cells (7,293 registers) for three engines against 46,189 (9,301) for
four; the core is 246.5 by 49.4 um against 279.1 by 55.9 um.
