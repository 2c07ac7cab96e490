Synthesis by unit
=================

Cells by unit at the SS corner, from ``make synth-units``, which keeps every module and
optimises across their borders. The flow's own netlist is flat but for the output stage and
the LLR units, and a little larger: 46,511 cells and 9,301 registers with four engines, 35,878
and 7,293 with three. Its area is 8,061 um2 and 6,311 um2, SRAMs included.

=================================  =========  =========  ===========
Unit                               4 engines  3 engines  plan (each)
=================================  =========  =========  ===========
engine, each                       9,090      9,180      10,000
  branch metric units (three)      4,271      4,327      3,500
  add-compare-select (three)       1,555      1,541      3,000
  LLR unit                         1,514      1,521      1,800
  control, buffers, level banks    1,674      1,710
sample buffer, each                1,160      1,097      300
output stage                       2,741      2,206      3,500
sequencer                          320        346
level broadcast                    259        222
APB and configuration              915        914        1,200
top level, sample SRAM wrappers    902        760
total                              43,817     34,167     46,000
=================================  =========  =========  ===========

After the scan swap, placement and repair, four engines place 49,723 cells besides the taps,
and three engines 38,138, so four lands nearer the 50,000 of the plan. The sample buffers are
four times their estimate: each holds the read buffers of its six streams (two words of 64
bits) and the write staging.
