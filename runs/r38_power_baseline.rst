r38: power baseline of ldet, ldet_1000 and ldet3
================================================

The next full-layer release is meant to recover power, so we broke the block's power down by
unit from the sign-off runs before anything is changed. Nothing was implemented here. The
figures come from ``make power-report``, which reads a sign-off run's per-instance power table
(TT corner, functional mode, extracted parasitics, the activity of the testbench's sustained
workload), the run's ``report.json`` and activity, and the routed netlist. The runs are r37's,
on the layouts built from the source with the level gate and the fixed clock branch balance.
For r37::

    make power-report POWER_RUN=<r37>/signoff/ldet POWER_NETLIST=<r37>/layout/final.v POWER_DIR=build/power/r37_ldet
    make power-report POWER_RUN=<r37>/signoff/ldet_1000 POWER_NETLIST=<r37>/layout/final.v POWER_DIR=build/power/r37_ldet_1000
    make power-report BLOCK=ldet3 POWER_RUN=<r37>/ldet3/signoff/ldet3 POWER_NETLIST=<r37>/ldet3/layout/final.v POWER_DIR=build/power/r37_ldet3

Each writes ``power_report.txt``, ``units.csv`` and ``instances.csv`` into ``POWER_DIR``
(by default ``build/power/NAME``, and ``build/ldet3/power/ldet3`` for ``ldet3``). All three
reports ended in ``POWER REPORT PASS``.

How the totals are held to sign-off
-----------------------------------

The per-instance table adds up to sign-off's internal, switching and leakage power exactly.
Sign-off's ``power_mw`` is larger by the fixed power that the limits give each SRAM for the
drop analysis (``[power] macro_mw``). That is 2 mW per SRAM at 900 MHz, 12 mW for the six SRAMs
of ``ldet`` and 10 mW for the five of ``ldet3``, and 2.22 mW per SRAM at 1,000 MHz, 13.32 mW
for ``ldet_1000``. The report adds that fixed part back and then requires the table plus it to
match ``power_mw`` and ``macro_power_mw``, and the table's parts to match the other three
figures, each within 0.01 mW (``POWER_TOLERANCE_MW``). The unit rows must add up to the table's
total. We also rebuilt sign-off's clock, sequential, combinational and macro classes from our
own trace of the clock network, and all four agreed with ``report.json`` to 0.001 mW in each
configuration, which tells us that the trace finds the same clock network as sign-off. For
``ldet`` in r37::

    Sign-off's classes rebuilt from the table (clock = tree buffers and clock gates), mW
      clock              9.819   sign-off     9.819
      sequential         9.053   sign-off     9.053
      combinational     10.122   sign-off    10.122
      macro             41.932   sign-off    41.932

    pass  table total plus the macros' fixed power against power_mw: 70.9263 mW against 70.9263 mW (difference -0.0000 mW, allowed 0.01 mW)
    pass  leftover row: 0.001% of the total (at most 1.0%)

The unit tables below give table power, without the fixed power of the SRAMs. No recovery
measure can reduce that part.

Workload
--------

The power is that of one run of the testbench, ``+test=workload +seed=1``, which sign-off
simulates on the routed netlist without cell delays and at the signed-off period (1.111 ns,
1.0 ns for ``ldet_1000``). The run resets both domains, reads the ID register, transfers one
level set over APB and waits 20 cycles. It then offers a beat in every cycle for 3,000 cycles
with four engines (4,000 with three, so that 3,000 beats are taken), stops and drains for the
latency plus 40 cycles. That is 12,000 samples, about a third of the 32,768 user bits of a
single 4 KiB sector before any coding overhead.

The samples come from a partial-response channel with taps 10, 16, 6 and -4, so the noiseless
levels lie between -36 and +36. Each written bit is an independent random bit, with no
modulation code, preamble or sync mark. The noise is the sum of four uniform draws in -9 to +9,
halved, which is close to Gaussian with a standard deviation of about 5.5. The scale drawn for
this seed is 2 for all 12,000 lanes. In r37's ``ldet`` run 11,059 of the 12,000 soft symbols
saturate at table entry 63 (11,058 in ``ldet_1000``'s and 11,062 in ``ldet3``'s), so the
soft-symbol outputs toggle less than they would at a smaller scale.

The share of idle cycles is read from the activity of the input and output handshakes in r37:

=============================  ============  ============  ============
activity (share of the time)   ldet          ldet_1000     ldet3
=============================  ============  ============  ============
``in_valid`` high              84.2%         83.4%         65.4%
``out_accept`` high            98.4%         98.2%         74.1%
``out_valid`` high             84.2%         83.4%         65.4%
workload length                3,563 cycles  3,597 cycles  4,588 cycles
=============================  ============  ============  ============

With four engines ``in_valid`` falls only once, so the 15.8% of idle time is the start-up and
the drain. With three engines ``out_accept`` follows the slot pattern, which takes 24 beats of
every 32, and the bench offers beats only where they are accepted. During idle cycles the bench
still drives random values on ``in_data``.

A drive reads differently. Sectors follow each other for much longer than 12,000 samples, with
short gaps for preambles and sync marks, and long idle periods between commands and at servo
wedges. The levels and the scale change from zone to zone, and modulation coding limits the
run lengths. The clock gates of the recursions open for about 84% of the time here, which is the
whole busy part of the run, so the gated units would draw about 1/0.842 of their figures in a
continuous read. Glitches are not counted, because the activity comes from a simulation without
delays, and the adders of the branch metric units and recursions would show more power with them.

Mapping instances to units
--------------------------

Synthesis keeps the RTL names of registers, clock gates, SRAM wrappers and the LLR units, but
most combinational cells and every cell that the layout added have names of their own. The
report places every instance by the first rule that applies:

#. Fill, decap and tap cells, which are in the power table but not in the netlist, form their
   own row. Any other instance of the table that the netlist lacks fails the report.
#. Clock tree. Each clock pin (a flip-flop's or clock gate's ``CLK``, an SRAM's ``rclk`` and
   ``wclk``) is traced back through buffers and inverters to a clock gate or a port. Every
   buffer and inverter met on the way belongs to the clock tree row. Clock gates stay with
   their units. A clock driven by any other cell fails the report.
#. Spare cells (``spare_*``) form their own row.
#. Instances with an RTL path go to the unit of that path (table below). A path that no rule
   knows fails the report.
#. Clock gates that synthesis inserted (``clockgate$_N``) go to the unit of most of the
   registers behind them.
#. Every other cell (synthesized logic, repair, hold and port buffers, tie cells) goes to the
   unit that holds most of its nearest loads. The search runs backwards from every placed
   instance and output port, one level of logic at a time, so a cell belongs to the unit whose
   register, SRAM or port it feeds through the fewest cells. Output ports count as the output
   stage (``out_llr``, ``out_soft``, ``out_valid``), the sequencer (``out_accept``) and the APB
   slave (``apb_*``).
#. Whatever is left, a cell from which no path leads to a placed unit, is the leftover row. It
   must stay below 1% of the total.

==================================================  ===========================================================
unit                                                RTL paths (below ``u_ldet`` in ``ldet3``)
==================================================  ===========================================================
APB slave                                           ``u_apb``, ``u_apb_reset``
level transfer, configuration and broadcast         ``u_config``, ``u_broadcast``
sequencer and input register                        ``u_sequencer``, ``u_core_reset``
sample buffer logic, per pair                       ``g_pair[p].u_sample_buffer`` apart from its SRAM
sample buffer SRAM, per pair                        ``g_pair[p].u_sample_buffer.u_ram``
branch metric units and level banks, per engine     ``u_forward_bmu``, ``g_unit[u].u_bmu``, ``bank``
forward recursion                                   ``u_forward_acs``, ``u_forward_gate``, ``forward_*``, ``metric_write_*``
warm-up and backward units                          ``g_unit[u]`` apart from its metric unit
LLR unit and forward-metric read                    ``u_llr``, ``llr_*``, ``metric_read*``
forward-metric SRAM                                 ``u_forward_ram``
engine control and transport register               ``step``, ``reset_local``, ``info_*``, ``own_*``, ``next_tag``, ``g_engine[e].transport_*``
output stage                                        ``u_output``
==================================================  ===========================================================

Note that the warm-up and the backward recursion share hardware. Each engine has two backward
units, and each runs the warm-up over the next window and then the backward pass over its own,
swapping roles every 32 cycles. No instance serves only one role, so the table gives both units
in one row. Over a busy window each role takes half of that row.

In ``ldet``'s r37 run the rules placed 16,091 instances by RTL name, 1,978 as clock tree, 771
inferred clock gates by the registers behind them and 36,369 cells by their nearest loads. The
leftover row holds 9 cells (0.001 mW): the eight buffers of ``scan_out``, which hang off the
last flip-flop of each chain, and one inverter in front of one of them. ``ldet3``'s leftover
row holds the same eight buffers and a pair of inverters in front of one (10 cells, 0.002 mW).

Power by unit
-------------

Table power in mW, and its share of each configuration's table total, from r37's runs:

=================================  ===============  ===============  ===============
unit                               ldet (900 MHz)   ldet_1000        ldet3
=================================  ===============  ===============  ===============
APB, configuration and sequencer   0.604 (1.0%)     0.668 (1.0%)     0.546 (1.1%)
sample buffers, logic              1.301 (2.2%)     1.445 (2.2%)     1.133 (2.4%)
sample buffers, SRAM               10.233 (17.4%)   11.341 (17.4%)   10.201 (21.4%)
branch metric units                7.324 (12.4%)    8.099 (12.4%)    5.551 (11.7%)
forward recursions                 1.886 (3.2%)     2.084 (3.2%)     1.356 (2.8%)
warm-up and backward units         3.039 (5.2%)     3.352 (5.1%)     2.088 (4.4%)
LLR units                          4.051 (6.9%)     4.463 (6.8%)     3.103 (6.5%)
forward-metric SRAMs               20.436 (34.7%)   22.641 (34.7%)   15.352 (32.2%)
engine control                     0.181 (0.3%)     0.200 (0.3%)     0.138 (0.3%)
output stage                       1.125 (1.9%)     1.250 (1.9%)     1.002 (2.1%)
clock tree                         8.637 (14.7%)    9.558 (14.7%)    7.042 (14.8%)
spare cells                        0.109 (0.2%)     0.122 (0.2%)     0.094 (0.2%)
fill, decap and tap cells          0.000            0.000            0.000
leftover                           0.001            0.001            0.002
table total                        58.926           65.225           47.608
SRAMs' fixed power                 12.000           13.320           10.000
sign-off ``power_mw``              70.926           78.545           57.608
=================================  ===============  ===============  ===============

``power_report.txt`` lists each engine. The four engines of ``ldet`` differ by less than 6% in
their branch metric units, LLR units and SRAMs, and by up to 11% in the smaller rows (forward
recursions 0.454 to 0.502 mW). The SRAM rows hold the SRAMs' own power (4.98 to 5.00 mW each at
900 MHz) and 0.11 to 0.14 mW each of cells whose nearest load is the SRAM. The sample SRAMs take
a larger share in ``ldet3``, because it keeps two sample SRAMs for three engines.

Clock gating by unit, from the same runs, for ``ldet`` and then ``ldet3``. "Gated" is the share
of the unit's flip-flops whose clock comes from a clock gate, "duty" the mean duty of the enable
pin of the gate in front of each gated flip-flop over the workload, "always on" the power of the
unit's ungated flip-flops and of the clock tree buffers that serve it above every gate, which
all toggle in every cycle:

=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========
unit                               flops   gates   gated   duty   always on  ldet3 flops  ldet3 gates  ldet3 gated
=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========
APB, configuration and sequencer   588     0       0%      --     0.988      554          0            0%
sample buffers, logic              786     19      13.5%   0.321  1.571      747          23           14.5%
branch metric units                2,560   456     100%    0.512  0.774      1,920        342          100%
forward recursions                 1,120   92      70.0%   0.316  1.008      840          69           70.0%
warm-up and backward units         1,672   192     93.8%   0.316  0.689      1,254        144          93.8%
LLR units                          1,132   144     73.5%   0.842  0.924      849          108          73.5%
engine control                     188     24      70.2%   0.061  0.109      141          18           70.2%
output stage                       1,310   256     78.2%   0.031  1.277      1,043        192          73.6%
spare cells                        100     0       0%      --     0.145      86           0            0%
all units                          9,456   1,183   74.1%   0.404  7.661      7,434        896          71.1%
=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========

The "all units" row of "always on" also holds the 0.175 mW of tree buffers that serve the SRAMs.
The duty of a gate is the share of the workload's time that its ``ENA`` pin was high, taken from
the activity that sign-off computed the power with. The recursion gates open for 84% of the time,
the whole busy part of the run. Mean duties below that mix these gates with the gates of
registers that load once per beat or per window, such as the level banks, the read buffers and
the output stage's reversal buffers (whose gates average 3%). The clock tree draws 8.637 mW in
``ldet``, 4.278 mW of it in 1,250 buffers below a clock gate, and the 1,183 clock gates draw
1.182 mW.

Against r33
-----------

Release 3.2's layouts are release 3.1's, whose power r33 measured, and r37's layouts differ
from them. Sign-off's totals in mW:

===================  =========  =========  =============  =============  =========  =========
figure               ldet r33   ldet r37   ldet_1000 r33  ldet_1000 r37  ldet3 r33  ldet3 r37
===================  =========  =========  =============  =============  =========  =========
``power_mw``         70.783     70.926     78.385         78.545         57.435     57.608
clock                9.648      9.819      10.678         10.868         7.856      7.949
sequential           9.007      9.053      9.957          10.007         7.149      7.105
combinational        10.201     10.122     11.269         11.182         7.477      7.593
macro                41.926     41.932     46.481         46.487         34.953     34.961
leakage              0.902      0.907      0.902          0.907          0.737      0.736
===================  =========  =========  =============  =============  =========  =========

The r33 figures are those of its ``report.json`` files.

Power rose by 0.14 to 0.17 mW in each configuration. In ``ldet`` the clock class rose by
0.171 mW while the combinational class fell by 0.079 mW, and in ``ldet3`` the clock class took
0.093 mW of the 0.173 mW. In r37's ``ldet`` layout the clock tree has one balancing delay cell
instead of r33's six, and the mean ``core_clk`` arrival at SS is 293.5 ps instead of 308.7 ps.
The tree still holds 1,978 buffers against r33's 1,839 and draws 8.637 mW against 8.472 mW. The
flip-flop count grew by one in each block (9,456 in ``ldet``, 7,434 in ``ldet3``), both in the
output stage.

Vt classes
----------

Leakage at TT is 0.907 mW in ``ldet`` (0.736 mW in ``ldet3``), and 85% of it (88% in ``ldet3``)
is the SRAM model's.

=============  ==============  ====================  ==============  ====================
class          ldet cells      ldet leakage (mW)     ldet3 cells     ldet3 leakage (mW)
=============  ==============  ====================  ==============  ====================
LVT            29,098          0.0124                18,656          0.0063
RVT            70,836          0.0049                60,445          0.0042
SLVT           9,068           0.1163                5,886           0.0811
SRAM           6               0.7734                5               0.6445
=============  ==============  ====================  ==============  ====================

The cell counts include the fill, decap and tap cells, which come in all three classes (15,410
LVT, 33,405 RVT and 4,225 SLVT of ``ldet``'s 53,040). Of the SLVT leakage of ``ldet``, 0.083 mW
is in the 1,335 ``BUFx12f`` SLVT buffers, 1,327 of which are in the clock tree.

Cell types
----------

The 20 cell types that draw the most power in ``ldet`` (r37, 900 MHz):

========================  ======  ========  =====
cell                      count   mW        share
========================  ======  ========  =====
fakeregfile_64x64         6       29.932    50.8%
SDFHx1_ASAP7_75t_R        7,923   6.882     11.7%
BUFx12f_ASAP7_75t_SL      1,335   5.447     9.2%
SDFHx1_ASAP7_75t_L        1,245   1.716     2.9%
ICGx1_ASAP7_75t_R         1,183   1.182     2.0%
INVx1_ASAP7_75t_R         5,229   0.823     1.4%
FAx1_ASAP7_75t_L          1,524   0.688     1.2%
INVx1_ASAP7_75t_L         2,725   0.553     0.9%
FAx1_ASAP7_75t_R          1,434   0.545     0.9%
BUFx6f_ASAP7_75t_SL       126     0.516     0.9%
AO32x1_ASAP7_75t_R        3,157   0.470     0.8%
BUFx2_ASAP7_75t_R         2,057   0.459     0.8%
BUFx5_ASAP7_75t_L         76      0.414     0.7%
BUFx16f_ASAP7_75t_L       20      0.404     0.7%
BUFx4_ASAP7_75t_R         1,166   0.402     0.7%
AO32x1_ASAP7_75t_L        1,217   0.333     0.6%
BUFx3_ASAP7_75t_SL        199     0.322     0.5%
INVx1_ASAP7_75t_SL        1,058   0.316     0.5%
OA21x2_ASAP7_75t_R        864     0.311     0.5%
BUFx2_ASAP7_75t_L         215     0.281     0.5%
========================  ======  ========  =====

``ldet_1000`` has the same layout and the same order, with every dynamic figure about 11% higher.
``ldet3``'s list starts the same way (SDFHx1 R 6.879 mW, BUFx12f SL 4.059 mW, INVx1 R 1.011 mW,
ICGx1 0.907 mW after its five SRAMs).

Two facts stand out. The SRAM model charges 1.345 pJ for every edge of ``rclk`` and of ``wclk``,
whatever the enables do, and the wrapper ties both clock pins to the ungated core clock, so each
SRAM draws 4.84 mW at 900 MHz even when idle. And most of the clock tree's leaves are
``BUFx12f`` SLVT buffers. 1,278 of them drive 7,400 of the 10,651 clock pins (9,456 flip-flops,
1,183 clock gates and 12 SRAM pins), about six each, and they cost 3.91 fJ of internal energy
per output edge against 1.76 fJ for ``BUFx6f``.

Recovery measures
-----------------

Estimates for ``ldet`` at 900 MHz, from r37's figures above, against sign-off's 70.9 mW. None was
tried. "Continuous read" scales the busy part of the run to the whole time (duties divided by
0.842); it is an extrapolation, not a run. The slacks in the risk columns are r37's: setup at
1.0 ns (``ldet_1000``, the same layout) and hold at FF in ``ldet`` (+6.7 ps in ``ldet3``).

=========================================  =============  ==============  =====================================  =====================================
measure                                    this workload  continuous      risk to setup at 1.0 ns (+33.1 ps)     risk to hold (+9.8 ps)
                                                          read
=========================================  =============  ==============  =====================================  =====================================
gate each SRAM clock pin with its port's   7.1 mW (10%)   3.0 mW (4.2%)   medium: the gate delays the SRAM       medium: a later SRAM clock takes
enable (two clock gates per SRAM)                                         clock, which costs the read data into  hold margin from the write address
                                                                          ``metric_read`` and the LLR units      and data
smaller leaf buffers (``BUFx12f`` to       2.0 mW (2.9%)  about 2.4 mW    medium: slower leaf edges and a new    medium: the tree must be rebuilt and
``BUFx6f``) or more pins per leaf                                         skew on every path. The worst ACS      the routed hold repair rerun
                                                                          loop has +68.0 ps on the flow's
                                                                          extraction
clock gates on rarely loaded registers     0.3 to 0.8 mW  0.3 to 0.8 mW   low: the enables already exist as      low
(``u_config.levels``,                      (bound 2.2)                    register enables
``u_broadcast.level_data``, sample
buffer valid ring and data registers)
idle gate per engine at its clock tap      0.7 mW         none            high: a gate in each engine's branch   medium: transport register and
                                                                          moves every path between the engine    output stage, where the worst hold
                                                                          and the centre slice                   sits (the reversal buffers)
spare flip-flops off the clock             0.15 mW        0.15 mW         none                                   an ECO that uses a spare flip-flop
                                                                                                                 must route and check its clock
SLVT and LVT logic swapped to RVT          0.13 mW at     0.13 mW         high on the loops, low elsewhere,      slightly better
                                           most                           where almost nothing is saved
=========================================  =============  ==============  =====================================  =====================================

How each figure was derived:

* SRAM clock gating. The report gives each SRAM's internal power and its enables' duty. Half of
  the internal power belongs to each clock pin, so the edges in cycles with the enable low cost
  ``internal / 2 x (1 - duty)`` per port: 0.75 to 0.80 mW for each forward-metric SRAM (84% busy)
  and 2.02 mW for each sample SRAM (read 67.6%, write 49.1%), 7.1 mW in all. In a continuous read
  the forward-metric SRAMs are busy all the time and only the sample SRAMs' idle edges remain
  (read 80%, write 58%). The figure rests on the model of the SRAM, which is typical-only and
  charges every clock edge alike. A real SRAM spends little on a clock edge with its enables
  low, so the real saving may be much smaller. ``ldet_1000`` gives 8.0 mW and ``ldet3`` 7.3 mW.
* Leaf buffers. The 1,327 ``BUFx12f`` SLVT buffers of the tree draw 3.723 mW of internal power.
  At ``BUFx6f``'s 1.76 fJ per edge instead of 3.91 fJ that becomes 1.67 mW, 2.0 mW less
  (``ldet3`` 1.6 mW, ``ldet_1000`` 2.3 mW). Their switching power (wire and clock pins) stays.
  We rate the setup risk medium, because the worst ACS loop at 1.0 ns has +68.0 ps on the
  flow's extraction (+22 ps in r33) and the block's worst setup path has +33.1 ps.
* Registers without a gate. The bound column of the report is the internal power that ungated
  flip-flops spend in cycles where their output does not change, 2.219 mW in ``ldet``: 0.652 mW
  in the sample buffers, 0.435 mW in the APB, configuration and sequencer, 0.314 mW in the
  forward recursions, 0.278 mW in the LLR units and 0.269 mW in the output stage. The forward
  and LLR parts are the SRAM write and read data registers (``metric_write_data``,
  ``metric_read``), which change in nearly every busy cycle, so no real enable saves much there.
  The level copies in ``u_config`` and ``u_broadcast`` load once per level set and account for
  most of the configuration's 0.311 mW. The recursions' own metric registers are already
  gated, and they must update in every cycle of a busy window, so nothing more is gained there.
* Idle gate per engine. During idle cycles the engines still draw 4.56 mW in clock tree
  buffers above their gates, ungated flip-flops and their clock gates, the SRAMs apart. Times
  the 15.8% of idle time that is 0.7 mW, or 0.46 mW for each 10% of idle time in a drive's read.
  ``ldet3`` has 34.6% of idle time and would save 1.2 mW. The same gate would also stop the
  forward-metric SRAM clocks, which overlaps with the first measure.
* Spare flip-flops. The 100 spare flip-flops are on the clock tree and draw 0.109 mW, and the
  buffers that serve them 0.036 mW.
* Vt swaps. The report prices each LVT and SLVT cell at the mean leakage of its RVT twin in the
  same layout: 0.116 mW of SLVT leakage would become 0.001 mW, and 0.012 mW of LVT leakage
  0.001 mW. Leakage at TT is too small for swaps to matter, and the SRAM model holds most of it.

Checks shown to fail
--------------------

``make power-report-bad`` makes broken copies of a run's table under ``build/power/bad``
(``build/ldet3/power/bad`` for ``ldet3``) and passes only if the report rejects each one with its
own message. It passed on both tables. The output after the commands that make the copies, on
``ldet``'s table::

    make power-report-bad POWER_RUN=<r37>/signoff/ldet POWER_NETLIST=<r37>/layout/final.v

    FAIL: build/power/bad/no_leakage.tsv has no column leakage_w (header: instance cell internal_w switching_w total_w)
    the check rejects a table without the leakage column
    FAIL: build/power/bad/not_a_number.tsv line 100, column internal_w: '1.2.3' is not a number
    the check rejects a table with a value that is not a number
    FAIL: instance u_extra.hold_reg (BUFx2_ASAP7_75t_R) is in the power table but not in the netlist
    the check rejects a table with an instance that the netlist lacks
      FAIL  table total plus the macros' fixed power against power_mw: 71.9263 mW against 70.9263 mW (difference +1.0000 mW, allowed 0.01 mW)
      FAIL  internal power against internal_power_mw: 47.7310 mW against 46.7310 mW (difference +1.0000 mW, allowed 0.01 mW)
      FAIL  macro power plus the fixed power against macro_power_mw: 42.9315 mW against 41.9315 mW (difference +1.0000 mW, allowed 0.01 mW)
    POWER REPORT FAIL: table total plus the macros' fixed power against power_mw, internal power against internal_power_mw, macro power plus the fixed power against macro_power_mw
    FAIL: table total plus the macros' fixed power against power_mw
    FAIL: internal power against internal_power_mw
    FAIL: macro power plus the fixed power against macro_power_mw
    the check rejects a table whose total exceeds sign-off's by 1 mW
    FAIL: no power table at build/power/bad/missing.tsv
    the check rejects a table that is missing

On ``ldet3``'s, which is new::

    make power-report-bad BLOCK=ldet3 POWER_RUN=<r37>/ldet3/signoff/ldet3 POWER_NETLIST=<r37>/ldet3/layout/final.v

    FAIL: build/ldet3/power/bad/no_leakage.tsv has no column leakage_w (header: instance cell internal_w switching_w total_w)
    the check rejects a table without the leakage column
    FAIL: build/ldet3/power/bad/not_a_number.tsv line 100, column internal_w: '1.2.3' is not a number
    the check rejects a table with a value that is not a number
    FAIL: instance u_extra.hold_reg (BUFx2_ASAP7_75t_R) is in the power table but not in the netlist
    the check rejects a table with an instance that the netlist lacks
      FAIL  table total plus the macros' fixed power against power_mw: 58.6084 mW against 57.6084 mW (difference +1.0000 mW, allowed 0.01 mW)
      FAIL  internal power against internal_power_mw: 39.1268 mW against 38.1268 mW (difference +1.0000 mW, allowed 0.01 mW)
      FAIL  macro power plus the fixed power against macro_power_mw: 35.9606 mW against 34.9606 mW (difference +1.0000 mW, allowed 0.01 mW)
    POWER REPORT FAIL: table total plus the macros' fixed power against power_mw, internal power against internal_power_mw, macro power plus the fixed power against macro_power_mw
    FAIL: table total plus the macros' fixed power against power_mw
    FAIL: internal power against internal_power_mw
    FAIL: macro power plus the fixed power against macro_power_mw
    the check rejects a table whose total exceeds sign-off's by 1 mW
    FAIL: no power table at build/ldet3/power/bad/missing.tsv
    the check rejects a table that is missing

Not run and not checked
-----------------------

* No measure was implemented, simulated or timed. The savings are estimates from one workload,
  and the continuous-read column is an extrapolation.
* The SRAM figures rest on a typical-only abstract model, and every SRAM figure here is an
  estimate. The fixed power per SRAM (2 mW, 2.22 mW at 1,000 MHz) comes from the limits and no
  measure changes it.
* Glitch power is not counted, because the activity comes from a simulation without delays.
* The nearest-load rule places 36,369 cells of ``ldet``. We did not compare its result with a
  synthesis that keeps the hierarchy, so a boundary cell can sit in a neighbouring unit. The
  large rows of the four engines agree within 6%, and the totals match sign-off.
* The warm-up and the backward recursions could not be measured apart, since the same two units
  do both.
* ``make power-report-bad`` ran on ``ldet``'s and ``ldet3``'s tables, not on ``ldet_1000``'s.
* Sign-off's classes of r33's ``ldet_1000`` and ``ldet3`` runs were not recorded, so the
  comparison with r33 is not complete.
* Sign-off was not run for this record. Its figures are read from r37's sign-off outputs.
