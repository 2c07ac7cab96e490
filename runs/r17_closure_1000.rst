r17 to r21: closing the block at 1.0 ns in the frozen outline
==============================================================

r17 repeats r16 in the frozen outline (205 rows of 5,105 sites), with the RTL and settings of
release 1.1 and the flow's SDC at 1.0 ns. It is the start of every comparison below. The four
runs after it each try one lever of the plan, in its order, on r17's settings. All figures are
setup slack at SS with 5% OCV on the flow's extraction of the routed layout (``make
path-classes`` and ``make check-loops``, in ps), and every run reached the GDS with no router
marker. Release 1.1's own layout (r15, 1.111 ns) had +21.3 ps by the same measure, with its
loops at 60.1 to 73.4 ps.

What r17 shows
--------------

Synthesis and repair for 1.0 ns closed the block on their own, because release 1.1 had been
built for area at 1.111 ns. Synthesis gave 45,990 cells and the routed core was 63.4% full.
The worst paths are the branch-metric differences behind the bank tags and the level banks,
and the add-compare-select loops come next::

    18.5 ps  g_engine[2].u_engine.g_unit[1].tag/QN -> g_engine[2].u_engine.g_unit[1].u_bmu.difference[..]/D
    19.1 ps  g_engine[2].u_engine.forward_tag/QN -> g_engine[2].u_engine.u_forward_bmu.difference[..]/D
    20.4 ps  g_engine[3].u_engine.u_llr.partial[..]/QN -> g_engine[3].u_engine.u_llr.llr[..]/D

The tag path (r18)
------------------

Each metric unit's tag register drives the select of all 16 levels of 8 bits. r18 gave each
unit four copies of its tag, one for each group of four levels, which added 36 flip-flops and
no stage. The tag path went from +18.5 to +18.9 ps only. The path report shows why: synthesis
folds the bank select into the first adder of the distance (an OR2 and an OA21 ahead of a
chain of full adders), and the tag register drives seven loads and one buffer. The time goes
into the distance, square, saturation and difference, about 800 ps of adders, not into the
tag's fan-out. The level-bank path, which has no fan-out to speak of, is only 10 ps better. The
copies were not kept. Selecting the levels an edge ahead would take the select out of the path
too, but would cost 128 flip-flops in each of the twelve units for at most the 10 ps between
the two paths.

The adders (r19 to r21)
-----------------------

Layout repair cannot shorten an adder chain, so the remaining lever was synthesis. r19
synthesized the branch metrics and the loops for 900 ps (a bound in a synthesis-only SDC).
The loops gained 37 ps, but the branch-metric units grew by 4,700 cells and the routed core
reached 66%, over the floorplan check's 65%, for 5 ps on the worst path. r20 bounded the loops
alone at 850 ps, and r21 at 900 ps.

===============================  ======  ======  ======  ======  ======
class                            r17     r18     r19     r20     r21
===============================  ======  ======  ======  ======  ======
add-compare-select loop          26.8    29.3    63.6    55.4    39.2
bank tag into branch metrics     18.5    18.9    23.7    21.7    18.9
samples into branch metrics      26.8    38.5    34.1    40.5    23.1
branch metrics into the loop     60.7    103.3   53.4    62.6    30.0
level banks                      26.0    28.6    21.7    31.0    21.4
LLR unit                         20.4    22.6    41.8    65.7    40.3
output stage                     31.5    116.2   123.4   129.6   98.8
sample inputs                    287.9   234.2   277.5   182.1   253.1
decision outputs                 215.8   202.9   218.9   191.2   217.2
routed core utilization          63.4%   --      66.2%   65.1%   64.8%
===============================  ======  ======  ======  ======  ======

Classes that no lever touched move by up to 100 ps between runs (the output stage, the
branch metrics into the loop), which is how much a new placement alone changes them. The
loops are the only class that every synthesis bound lifted. r20 gave the most, but at 65.1%
it breaks the floorplan check's limit. r21 keeps the loops 12 ps clear of r17's worst at
64.8% and 1.2% more cell area, and is kept. The remaining worst paths are the bank tags and
levels into the branch metrics, at about +19 ps on the flow's extraction.

Worst loop slack per engine (forward, backward unit 0, backward unit 1):

=======  ==================  ==================
engine   r17                 r21
=======  ==================  ==================
0        33.9, 39.5, 32.8    39.2, 68.8, 80.4
1        31.8, 34.9, 30.4    62.1, 70.5, 62.7
2        26.8, 37.5, 62.1    79.1, 46.3, 76.7
3        45.4, 52.3, 40.7    84.1, 53.3, 82.1
=======  ==================  ==================

SLVT cells are 12.6% of r17's and 8.9% of r21's, far under 32%, so no lever of threshold
voltage was needed. The floorplan was left as it is, since the worst paths lie inside the
metric units and not on the wires between slices. Not tried: placing each recursion's
add-compare-select cells as a cluster, which the loops at +39 ps did not call for.
