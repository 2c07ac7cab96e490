r10: timing repair on the extracted routes
==========================================

``flow/eco_timing.tcl`` now writes its extraction to a SPEF file and reads it back, as the final
report does, so that the timer sees the routed wires. On r09's routes it then reads::

    worst slack max 20.3
    worst slack min 8.6

which is close to what sign-off found on them. Each repair now runs only where its check
fails. A setup repair here resizes cells across the block for area, and a hold repair pads
ends that already meet the margin (443 buffers in a trial with a 6 ps margin that every end
met). Hold keeps 6 ps in hand on the routed design, because the flat timing of the chip reads
a block's hold a few ps worse than the block alone. r09's routes meet both, so nothing was
repaired, and the layout went to the fillers and the GDS as routed.

=========================  ==========  ==========
Figure                     r09         r10
=========================  ==========  ==========
setup WNS, func SS         +19.5 ps    +29.6 ps
hold WNS, FF (both modes)  +0.9 ps     +8.8 ps
setup TNS, hold TNS        0, 0        0, 0
cell area, utilization     8,079 um2   8,273 um2
                           61.5%       62.7%
=========================  ==========  ==========

The worst setup path is the branch-metric difference in engine 1's first backward unit
(``g_unit[0].tag`` to ``u_bmu.difference[34]``). The worst hold path is a scan shift into
``u_output.g_engine[3].write_count[0]``, which the shift mode times at FF with the same slack.

Sign-off
--------

The whole run used the project's own configuration and took 11 minutes. 26 checks passed and
three failed:

- mutants: with no mutant on, the workload run fails on the RTL as Yosys reads it
  (``MISMATCH core edge 417 (segment 0, beat 271, window 33 ...)``), while bench passes on the
  same RTL in Verilator. This is a fault of the RTL or the bench, not of the layout.
- crossings: ``reset/core_rst_n``: each engine's ``reset_local`` register is taken as the
  first stage of a reset synchronizer and drives 326 pins, clock-gate enables among them,
  where the scheme allows one flip-flop of its own clock. The RTL or the ``[[crossing]]`` entry must
  change.
- record: ``runs/signoff.csv`` has no row for ``ldet`` yet.

=========================  =========================================
Figure                     r10
=========================  =========================================
core_clk latency, skew     324 ps, 66 ps (SS)
clock slew, port skew      25 ps (TT), 24 ps (SS)
router and DRC markers     0, 0 (25,860 in rules that stock blocks break)
static drop, VDD and VSS   1.56%, 1.42%, fed at the block's 13 M9 pins
power at TT                71.1 mW, 41.9 mW of it in the SRAMs
wire length                274,000 um, none above M7
bench latency, throughput  87 cycles, 1 sample per engine per cycle
=========================  =========================================

The SRAM has a typical-only timing view, so paths through it, their slack and the power and
drop figures are estimates. DRC ran on 36 of the die's 174 windows. The drop is fed at every
M9 pin of the block, and the chip's bumps were not modelled.
