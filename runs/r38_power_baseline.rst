r38: power baseline of ldet, ldet_1000 and ldet3
================================================

.. note::

   Every figure below comes from r33's sign-off runs of release 3.1's layouts, not from the
   layouts of the next release. The tables will be made again from the new layouts' sign-off
   runs and replace these, under the new run's name.

The next full-layer release is meant to recover power, so we broke the block's power down by
unit from the sign-off runs before anything is changed. Nothing was implemented here. The
figures come from ``make power-report``, which reads a sign-off run's per-instance power table
(TT corner, functional mode, extracted parasitics, the activity of the testbench's sustained
workload), the run's ``report.json`` and activity, and the routed netlist. For r33::

    make power-report POWER_RUN=<r33>/signoff/ldet POWER_NETLIST=<r33>/layout/final.v
    make power-report POWER_RUN=<r33>/signoff/ldet_1000 POWER_NETLIST=<r33>/layout/final.v
    make power-report BLOCK=ldet3 POWER_RUN=<r33>/ldet3/signoff/ldet3 POWER_NETLIST=<r33>/ldet3/layout/final.v

Each writes ``power_report.txt``, ``units.csv`` and ``instances.csv`` under
``build/power/NAME`` (``build/ldet3/power/ldet3`` for ``ldet3``).

How the totals are held to sign-off
-----------------------------------

The per-instance table adds up to sign-off's internal, switching and leakage power exactly.
Sign-off's ``power_mw`` is larger by the 2 mW per SRAM that the limits give each SRAM for the
drop analysis (``[power] macro_mw``), 12 mW for the six SRAMs of ``ldet`` and 10 mW for the five
of ``ldet3``. The report adds that fixed part back and then requires the table plus it to match
``power_mw`` and ``macro_power_mw``, and the table's parts to match the other three figures,
each within 0.01 mW (``POWER_TOLERANCE_MW``). The unit rows must add up to the table's total. We
also rebuilt sign-off's clock, sequential, combinational and macro classes from our own trace of
the clock network, and all four agreed with ``report.json`` to 0.001 mW in each configuration,
which tells us that the trace finds the same clock network as sign-off::

    Sign-off's classes rebuilt from the table (clock = tree buffers and clock gates), mW
      clock              9.648   sign-off     9.648
      sequential         9.007   sign-off     9.007
      combinational     10.201   sign-off    10.201
      macro             41.926   sign-off    41.926

    pass  table total plus the macros' fixed power against power_mw: 70.7825 mW against 70.7825 mW
    pass  leftover row: 0.002% of the total (at most 1.0%)

The unit tables below give table power, without the fixed 2 mW per SRAM. No recovery measure
can reduce that part.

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
this seed is 2 for all 12,000 lanes, and 11,059 of the 12,000 soft symbols saturate at table
entry 63, so the soft-symbol outputs toggle less than they would at a smaller scale.

The share of idle cycles is read from the activity of the input and output handshakes:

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

In ``ldet``'s r33 run the rules placed 16,087 instances by RTL name, 1,839 as clock tree, 771
inferred clock gates by the registers behind them and 36,603 cells by their nearest loads. The
leftover row holds 10 cells (0.001 mW): the eight buffers of ``scan_out``, which hang off the
last flip-flop of each chain, and the two buffers that feed them. ``ldet3``'s leftover row holds
eight cells of the same kind.

Power by unit
-------------

Table power in mW, and its share of each configuration's table total, from r33's runs:

=================================  ===============  ===============  ===============
unit                               ldet (900 MHz)   ldet_1000        ldet3
=================================  ===============  ===============  ===============
APB, configuration and sequencer   0.614 (1.0%)     0.679 (1.0%)     0.562 (1.2%)
sample buffers, logic              1.332 (2.3%)     1.479 (2.3%)     1.138 (2.4%)
sample buffers, SRAM               10.206 (17.4%)   11.310 (17.4%)   10.235 (21.6%)
branch metric units                7.364 (12.5%)    8.145 (12.5%)    5.412 (11.4%)
forward recursions                 1.919 (3.3%)     2.120 (3.3%)     1.321 (2.8%)
warm-up and backward units         2.971 (5.1%)     3.278 (5.0%)     2.108 (4.4%)
LLR units                          4.062 (6.9%)     4.475 (6.9%)     3.145 (6.6%)
forward-metric SRAMs               20.437 (34.8%)   22.643 (34.8%)   15.347 (32.4%)
engine control                     0.175 (0.3%)     0.194 (0.3%)     0.133 (0.3%)
output stage                       1.120 (1.9%)     1.244 (1.9%)     0.995 (2.1%)
clock tree                         8.472 (14.4%)    9.374 (14.4%)    6.946 (14.6%)
spare cells                        0.109 (0.2%)     0.122 (0.2%)     0.094 (0.2%)
fill, decap and tap cells          0.000            0.000            0.000
leftover                           0.001            0.001            0.001
table total                        58.783           65.065           47.435
SRAMs' fixed power                 12.000           12.000           10.000
sign-off ``power_mw``              70.783           78.385           57.435
=================================  ===============  ===============  ===============

``power_report.txt`` lists each engine. The four engines of ``ldet`` differ by less than 3% in
their branch metric units, LLR units and SRAMs, and by up to 12% in the smaller rows (forward
recursions 0.450 to 0.504 mW). The SRAM rows hold the SRAMs' own power (4.98 to 5.00 mW each at
900 MHz) and 0.10 to 0.14 mW each of cells whose nearest load is the SRAM. The sample SRAMs take a larger share in
``ldet3``, because it keeps two sample SRAMs for three engines.

Clock gating by unit, from the same runs, for ``ldet`` and then ``ldet3``. "Gated" is the share
of the unit's flip-flops whose clock comes from a clock gate, "duty" the mean duty of the enable pin of the gate in front of
each gated flip-flop over the workload, "always on" the power of the unit's ungated flip-flops
and of the clock tree buffers that serve it above every gate, which all toggle in every cycle:

=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========
unit                               flops   gates   gated   duty   always on  ldet3 flops  ldet3 gates  ldet3 gated
=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========
APB, configuration and sequencer   588     0       0%      --     0.942      554          0            0%
sample buffers, logic              786     19      13.5%   0.321  1.683      747          23           14.5%
branch metric units                2,560   456     100%    0.512  0.592      1,920        342          100%
forward recursions                 1,120   92      70.0%   0.316  1.019      840          69           70.0%
warm-up and backward units         1,672   192     93.8%   0.316  0.524      1,254        144          93.8%
LLR units                          1,132   144     73.5%   0.842  0.987      849          108          73.5%
engine control                     188     24      70.2%   0.061  0.098      141          18           70.2%
output stage                       1,309   256     78.2%   0.031  1.213      1,042        192          73.7%
spare cells                        100     0       0%      --     0.139      86           0            0%
all units                          9,455   1,183   74.1%   0.404  7.372      7,433        896          71.1%
=================================  ======  ======  ======  =====  =========  ===========  ===========  ===========

The duty of a gate is the share of the workload's time that its ``ENA`` pin was high, taken from
the activity that sign-off computed the power with. The recursion gates open for 84% of the time,
the whole busy part of the run. Mean duties below that mix these gates with the gates of
registers that load once per beat or per window, such as the level banks, the read buffers and
the output stage's reversal buffers (whose gates average 3%). The clock tree draws 8.472 mW in ``ldet``,
4.400 mW of it in 1,255 buffers below a clock gate, and the 1,183 clock gates draw 1.176 mW.

Vt classes
----------

Leakage at TT is 0.902 mW in ``ldet`` (0.737 mW in ``ldet3``), and 86% of it is the SRAM model's.

=============  ==============  ====================  ==============  ====================
class          ldet cells      ldet leakage (mW)     ldet3 cells     ldet3 leakage (mW)
=============  ==============  ====================  ==============  ====================
LVT            28,319          0.0115                19,123          0.0066
RVT            72,127          0.0050                58,308          0.0041
SLVT           8,880           0.1122                6,265           0.0819
SRAM           6               0.7734                5               0.6445
=============  ==============  ====================  ==============  ====================

The cell counts include fill, decap and tap cells, which are LVT. Of the SLVT leakage of
``ldet``, 0.082 mW is in the 1,324 ``BUFx12f`` SLVT buffers, 1,322 of which are clock tree
leaves.

Cell types
----------

The 20 cell types that draw the most power in ``ldet`` (r33, 900 MHz):

========================  ======  ========  =====
cell                      count   mW        share
========================  ======  ========  =====
fakeregfile_64x64         6       29.926    50.9%
SDFHx1_ASAP7_75t_R        8,381   7.401     12.6%
BUFx12f_ASAP7_75t_SL      1,324   5.488     9.3%
SDFHx1_ASAP7_75t_L        903     1.278     2.2%
ICGx1_ASAP7_75t_R         1,183   1.176     2.0%
INVx1_ASAP7_75t_R         5,128   0.822     1.4%
FAx1_ASAP7_75t_L          1,588   0.732     1.2%
INVx1_ASAP7_75t_L         2,832   0.583     1.0%
BUFx4_ASAP7_75t_R         1,210   0.548     0.9%
FAx1_ASAP7_75t_R          1,325   0.503     0.9%
AO32x1_ASAP7_75t_R        3,225   0.494     0.8%
BUFx16f_ASAP7_75t_L       23      0.477     0.8%
BUFx2_ASAP7_75t_R         2,016   0.458     0.8%
BUFx16f_ASAP7_75t_SL      20      0.380     0.6%
OA21x2_ASAP7_75t_R        907     0.331     0.6%
INVx1_ASAP7_75t_SL        1,019   0.324     0.6%
AO32x1_ASAP7_75t_L        1,155   0.318     0.5%
BUFx6f_ASAP7_75t_SL       99      0.307     0.5%
BUFx5_ASAP7_75t_L         61      0.290     0.5%
BUFx3_ASAP7_75t_SL        191     0.263     0.4%
========================  ======  ========  =====

``ldet_1000`` has the same layout and the same order, with every dynamic figure about 11% higher.
``ldet3``'s list starts the same way (SDFHx1 R 6.803 mW, BUFx12f SL 3.948 mW, INVx1 R 0.986 mW,
ICGx1 0.910 mW after its five SRAMs).

Two facts stand out. The SRAM model charges 1.345 pJ for every edge of ``rclk`` and of ``wclk``,
whatever the enables do, and the wrapper ties both clock pins to the ungated core clock, so each
SRAM draws 4.84 mW at 900 MHz even when idle. And the clock tree's leaves are 1,322 ``BUFx12f`` SLVT
buffers for 10,650 clock pins (9,455 flip-flops, 1,183 clock gates and 12 SRAM pins), about eight
each, and they cost 3.90 fJ of internal energy per output edge against 1.78 fJ for ``BUFx6f``.

Recovery measures
-----------------

Estimates for ``ldet`` at 900 MHz, from r33's figures above, against sign-off's 70.8 mW. None was
tried. "Continuous read" scales the busy part of the run to the whole time (duties divided by
0.842); it is an extrapolation, not a run.

=========================================  =============  ==============  =====================================  =====================================
measure                                    this workload  continuous      risk to setup at 1.0 ns (+28.0 ps)     risk to hold (+9.2 ps)
                                                          read
=========================================  =============  ==============  =====================================  =====================================
gate each SRAM clock pin with its port's   7.1 mW (10%)   3.0 mW (4.2%)   medium: the gate delays the SRAM       medium: a later SRAM clock takes
enable (two clock gates per SRAM)                                         clock, which costs the read data into  hold margin from the write address
                                                                          ``metric_read`` and the LLR units      and data
smaller leaf buffers (``BUFx12f`` to       2.0 mW (2.9%)  about 2.4 mW    medium to high: slower leaf edges      medium: the tree must be rebuilt and
``BUFx6f``) or more pins per leaf                                         and a new skew, where the backward     the routed hold repair rerun
                                                                          loops have +22 ps on the flow's
                                                                          extraction
clock gates on rarely loaded registers     0.3 to 0.8 mW  0.3 to 0.8 mW   low: the enables already exist as      low
(``u_config.levels``,                      (bound 2.2)                    register enables
``u_broadcast.level_data``, sample
buffer valid ring and data registers)
idle gate per engine at its clock tap      0.7 mW         none            high: a gate in each engine's branch   medium: transport register and
                                                                          moves every path between the engine    output lanes, where the worst hold
                                                                          and the centre slice                   sits today
spare flip-flops off the clock             0.14 mW        0.14 mW         none                                   an ECO that uses a spare flip-flop
                                                                                                                 must route and check its clock
SLVT and LVT logic swapped to RVT          0.12 mW at     0.12 mW         high on the loops, low elsewhere,      slightly better
                                           most                           where almost nothing is saved
=========================================  =============  ==============  =====================================  =====================================

How each figure was derived:

* SRAM clock gating. The report gives each SRAM's internal power and its enables' duty. Half of
  the internal power belongs to each clock pin, so the edges in cycles with the enable low cost
  ``internal / 2 x (1 - duty)`` per port: 0.76 to 0.80 mW for each forward-metric SRAM (84% busy)
  and 2.02 mW for each sample SRAM (read 67.6%, write 49.1%), 7.1 mW in all. In a continuous read
  the forward-metric SRAMs are busy all the time and only the sample SRAMs' idle edges remain
  (read 80%, write 58%). The figure rests on the model of the SRAM, which is typical-only and
  charges every clock edge alike. A real SRAM spends little on a clock edge with its enables
  low, so the real saving may be much smaller. ``ldet_1000`` gives 8.0 mW and ``ldet3`` 7.3 mW.
* Leaf buffers. The 1,322 ``BUFx12f`` SLVT buffers of the tree draw 3.728 mW of internal power.
  At ``BUFx6f``'s 1.78 fJ per edge instead of 3.90 fJ that becomes 1.70 mW, 2.0 mW less
  (``ldet3`` 1.6 mW, ``ldet_1000`` 2.2 mW). Their switching power (wire and clock pins) stays.
* Registers without a gate. The bound column of the report is the internal power that ungated
  flip-flops spend in cycles where their output does not change, 2.214 mW in ``ldet``: 0.653 mW
  in the sample buffers, 0.436 mW in the APB, configuration and sequencer, 0.312 mW in the
  forward recursions, 0.278 mW in the LLR units and 0.267 mW in the output stage. The forward
  and LLR parts are the SRAM write and read data registers (``metric_write_data``,
  ``metric_read``), which change in nearly every busy cycle, so no real enable saves much there.
  The level copies in ``u_config`` and ``u_broadcast`` load once per level set and account for
  most of the configuration's 0.311 mW. The recursions' own metric registers are already
  gated, and they must update in every cycle of a busy window, so nothing more is gained there.
* Idle gate per engine. During idle cycles the engines still draw 4.38 mW in clock tree
  buffers above their gates, ungated flip-flops and their clock gates, the SRAMs apart. Times
  the 15.8% of idle time that is 0.7 mW, or 0.44 mW for each 10% of idle time in a drive's read.
  ``ldet3`` has 34.6% of idle time and would save 1.2 mW. The same gate would also stop the
  forward-metric SRAM clocks, which overlaps with the first measure.
* Spare flip-flops. The 100 spare flip-flops are on the clock tree and draw 0.109 mW, and the
  buffers that serve them 0.030 mW.
* Vt swaps. The report prices each LVT and SLVT cell at the mean leakage of its RVT twin in the
  same layout: 0.112 mW of SLVT leakage would become 0.001 mW, and 0.012 mW of LVT leakage
  0.001 mW. Leakage at TT is too small for swaps to matter, and the SRAM model holds most of it.

Checks shown to fail
--------------------

``make power-report-bad`` makes broken copies of ``ldet``'s table under ``build/power/bad`` and
passes only if the report rejects each one with its own message. On r33's table::

    FAIL: build/power/bad/no_leakage.tsv has no column leakage_w (header: instance cell internal_w switching_w total_w)
    the check rejects a table without the leakage column
    FAIL: build/power/bad/not_a_number.tsv line 100, column internal_w: '1.2.3' is not a number
    the check rejects a table with a value that is not a number
    FAIL: instance u_extra.hold_reg (BUFx2_ASAP7_75t_R) is in the power table but not in the netlist
    the check rejects a table with an instance that the netlist lacks
    FAIL: table total plus the macros' fixed power against power_mw
    FAIL: internal power against internal_power_mw
    FAIL: macro power plus the fixed power against macro_power_mw
    the check rejects a table whose total exceeds sign-off's by 1 mW
    FAIL: no power table at build/power/bad/missing.tsv
    the check rejects a table that is missing

Not run and not checked
-----------------------

* The tables are r33's. The new layouts' sign-off runs were not finished when this record was
  written.
* No measure was implemented, simulated or timed. The savings are estimates from one workload,
  and the continuous-read column is an extrapolation.
* The SRAM figures rest on a typical-only abstract model, and every SRAM figure here is an
  estimate. The fixed 2 mW per SRAM comes from the limits and no measure changes it.
* Glitch power is not counted, because the activity comes from a simulation without delays.
* The nearest-load rule places 36,603 cells of ``ldet``. We did not compare its result with a
  synthesis that keeps the hierarchy, so a boundary cell can sit in a neighbouring unit. The
  rows of the four engines agree within 3%, and the totals match sign-off.
* The warm-up and the backward recursions could not be measured apart, since the same two units
  do both.
* ``make power-report-bad`` ran on ``ldet``'s table only.
