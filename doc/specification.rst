ldet loop detector specification
================================

The loop detector ``ldet`` sits in the read channel of a hard-disk-drive SoC between the
front-end DSP and the timing and gain error detectors. The DSP delivers four equalized
8-bit samples per cycle, at 900 MHz for a 3.6 GS/s channel or at 1,000 MHz for a 4.0 GS/s
channel. ``ldet`` returns, a fixed number of cycles later, one soft decision per sample: a
saturated 8-bit log-likelihood ratio (LLR) and a 6-bit soft symbol. The main iterative
detector and its LDPC decoder are a separate partition, and the SoC has one loop detector.

The detector is a sliding-window max-log soft-output detector on an 8-state trellis for a
four-tap partial-response target. The sample stream is cut into 32-sample windows, and the
windows are dealt round-robin to ``ENGINES`` identical engines (four in the planned build,
three in the lower-rate build). Each engine runs one sample per cycle. The block is hardened
as one flat ASAP7 macro of about 50,000 placed cells with six 64x64 SRAMs.

Release 3.1 adds spare cells to both layouts, for fixes made in the metal layers alone (see
`Spare cells`_); the function and the RTL are release 3.0's. Release 3.0 adds ``ldet3``, a
second block with three engines for a 2.7 GS/s drive at 900 MHz, built from the same RTL with
a layout of its own (see `The three-engine block ldet3`_). Release 2.0 is one routed layout of ``ldet`` that is signed off at two clock grades,
900 MHz and 1,000 MHz (see `Clock grades`_). Release 2.1 keeps that layout and closes the 1,000 MHz grade
with a testbench whose ``pclk`` runs free against the core clock (see `Testbench clocks`_).
Their function is release 1.1's. Release 1.1 added one register
to release 1.0, SCALE, through which firmware scales the LLR magnitude before the soft-symbol
table. The ports, latency, throughput and ``out_llr`` are the same in all three releases, and
with SCALE at 0 every output is release 1.0's, bit for bit.

The ports and registers are given in the interface description (``interface.rst``). This
document defines what the block computes, then how it is built.

Function
--------

Beat slots and windows
~~~~~~~~~~~~~~~~~~~~~~

Every ``core_clk`` edge at which the input register captures ``in_valid`` and ``in_data`` is
a beat slot. Slots are numbered from the end of core reset: counting the first rising edge
that samples ``core_rst_n`` high as edge 0, slot 0 is the beat captured at edge 5 (see Resets
in the interface description), and the slot
number then increases by one every cycle until the next core reset.

With four engines every slot is accepted. With three engines an epoch of 32 slots carries
24 accepted slots in three groups of eight, and the idle slots fall between them:

=========== ======================== ==========================
ENGINES     accepted slots (mod 32)  idle slots (mod 32)
=========== ======================== ==========================
4           0 to 31                  none
3           0-7, 11-18, 22-29        8-10, 19-21, 30-31
=========== ======================== ==========================

``out_accept`` announces each accepted slot two edges ahead, so the DSP can register it and
drive the beat on the following edge. A beat offered in an idle slot (``in_valid`` high) is
dropped and sets the sticky ``DROPPED`` status bit.

Accepted slots are taken in order, eight to a window. Window ``k`` (counted from 0 at slot 0)
holds samples ``0`` to ``31``, where sample ``4b + l`` is lane ``l`` of the window's beat ``b``
(lane 0, in ``in_data[7:0]``, is the oldest sample of a beat). Window ``k`` is processed by
engine ``k mod ENGINES``. A beat with ``in_valid`` low in an accepted slot is an erased beat:
its four samples enter the window with every branch metric equal to zero.

Formats
~~~~~~~

========================= ================================================================
quantity                  format
========================= ================================================================
sample, reference level   8-bit two's complement
branch metric             unsigned 5 bits: ``min(31, (x - r)^2 >> 4)``
state metric              8-bit unsigned, modulo 256
LLR                       signed 8 bits, saturated to -127 to +127
soft symbol               signed 6 bits, -31 to +31
========================= ================================================================

Trellis
~~~~~~~

The target has memory three, so a state holds the last three written bits. State
``s = {b[j-1], b[j-2], b[j-3]}`` has the newest bit in bit 2. Writing bit ``u`` at sample
``j`` moves state ``s`` to ``s' = {u, s[2:1]}`` along the branch labelled
``p = {u, s} = {b[j], b[j-1], b[j-2], b[j-3]}``. The 16 reference levels ``r[0]`` to ``r[15]``
are the noiseless equalizer outputs of the 16 branch labels, so firmware writes
``r[p] = sum over t of h[t] * (2 b[j-t] - 1)`` for a target ``h[0..3]``. For example, the target
``h = (10, 16, 6, -4)`` gives ``r[15] = 28`` (all ones) and ``r[0] = -28`` (all zeros).

The branch metric of sample ``x`` on branch ``p`` is ``bm[p] = min(31, (x - r[p])^2 >> 4)``,
with ``x - r[p]`` taken as a 9-bit signed number. Every branch metric of an erased sample is 0.

Branch and state metrics are costs: the smaller metric is the better path.

Recursions
~~~~~~~~~~

All state metric arithmetic is modulo 256. The add-compare-select (ACS) of state ``t`` takes
two candidates ``c0`` and ``c1``, each a metric plus a branch metric, and keeps ``c1`` exactly
when ``(c1 - c0) mod 256`` is 128 or more (``c1`` is the smaller as a modulo number);
otherwise it keeps ``c0``. Because the two candidates differ by at most 124 (see `Sizes and
margins`_), this comparison always picks the true minimum.

For window ``k`` with branch metrics ``bm[j][p]``, ``j = 0 .. 31``:

* Forward: ``a[0][s] = 0`` for every state, and
  ``a[j+1][s'] = ACS over s in {(s'[1:0], 0), (s'[1:0], 1)} of a[j][s] + bm[j][{s'[2], s}]``,
  with ``c0`` the candidate from ``s = {s'[1:0], 0}``. Here ``{s'[1:0], c}`` means the state
  whose bits 2:1 are ``s'[1:0]`` and bit 0 is ``c``.
* Warm-up: over window ``k+1`` with its own branch metrics ``bm'``, ``g[32][s] = 0`` and
  ``g[j][s] = ACS over u in {0, 1} of g[j+1][{u, s[2:1]}] + bm'[j][{u, s}]``, with ``c0`` the
  candidate for ``u = 0``.
* Backward: ``c[32][s] = g[0][s]``, and ``c[j][s]`` follows the same rule as the warm-up over
  window ``k``'s own branch metrics.

Window ``k+1`` is the next window in slot order, whichever engine processes it, and it may be
erased in part or whole.

LLR
~~~

For sample ``j`` of window ``k``, the forward and backward metrics are first referred to state 0
so that their sums are ordinary signed numbers::

    A[s] = signed8(a[j][s] - a[j][0])
    B[s] = signed8(c[j+1][s] - c[j+1][0])
    S(s, u) = A[s] + bm[j][{u, s}] + B[{u, s[2:1]}]        (signed, 10 bits)
    m0 = min over s of S(s, 0)
    m1 = min over s of S(s, 1)
    llr = saturate(m0 - m1, -127, +127)

``signed8`` reads an 8-bit value as two's complement. A positive LLR favours a written 1.

Soft symbol
~~~~~~~~~~~

The soft symbol is ``tanh(L/2)`` of the LLR in natural units, scaled to 31, where one LLR step
is 1/16 of a natural-log unit (``L = llr / 16``). It is read from a 64-entry table indexed by
the upper six bits of the 7-bit magnitude ``|llr|``, with the sign of the LLR applied::

    index = |llr| >> 1
    soft  = (llr < 0) ? -T[index] : T[index]
    T[i]  = round(31 * tanh((2 i + 0.5) / 32))

Each entry is the value at the centre of its index's pair of magnitudes (``2i`` and ``2i + 1``).
Storing one half of an odd function and applying the sign follows the ROM design in
*Hyperbolic Sine and Cosine ROM Design* (Engineering and Technology Journal, 2023), section
3.5, and the table-driven evaluation of hyperbolic functions in *Low-Power and Low-Latency
Hardware Implementation of Approximate Hyperbolic and Exponential Functions for Embedded
System Applications* (IEEE Access, 2024), sections II.A and III. The table is generated by
``model/gen_tanh_table.py``, which writes ``rtl/ldet_tanh_table.sv``:

===== ============================================================
index T[index]
===== ============================================================
0-15  0 2 4 6 8 10 12 13 15 16 18 19 20 21 22 23
16-31 24 25 25 26 26 27 27 28 28 28 29 29 29 29 30 30
32-47 30 30 30 30 30 30 30 31 31 31 31 31 31 31 31 31
48-63 31 31 31 31 31 31 31 31 31 31 31 31 31 31 31 31
===== ============================================================

Soft-symbol scale
~~~~~~~~~~~~~~~~~

The LLR is a difference of squared distances in branch-metric units, so it carries no noise
variance, and the table above gives the expected symbol at one noise level only. Firmware knows
the channel's noise level, because it writes the reference levels and runs the gain loop.
Since release 1.1 it can therefore scale the LLR magnitude before the table with the 2-bit
SCALE register. With ``m = |llr|`` (0 to 127) the index becomes:

======= ==================== ===============================================
SCALE   index                soft symbol
======= ==================== ===============================================
0       ``m >> 1``           release 1.0's, and the reset value
1       ``min(63, m)``       about ``31 tanh(L)``, the LLR weighted by 2
2       ``min(63, 2m)``      about ``31 tanh(2L)``, the LLR weighted by 4
3       ``m >> 2``           about ``31 tanh(L/4)``, the LLR weighted by 1/2
======= ==================== ===============================================

The table and the sign are applied as before, and ``out_llr`` does not change. Scale 1
saturates at entry 63 from ``m = 63`` on and scale 2 from ``m = 32`` on, so both reach entry
63, and scale 2 reaches only the even entries below it. Release 1.0 behaves as scale 0 at all
times. For example:

===== ==== ====================== ======================
llr   m    index for SCALE        soft symbol for SCALE
           0, 1, 2, 3             0, 1, 2, 3
===== ==== ====================== ======================
-40   40   20, 40, 63, 10         -26, -31, -31, -18
+9    9    4, 9, 18, 2            8, 16, 25, 4
-3    3    1, 3, 6, 0             -2, -6, -12, 0
===== ==== ====================== ======================

The scale in force for a window is the one of the level set that scores it (see `Reference
levels and banks`_).

Output order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The output stage restores sample order. The soft decisions of the beat captured at edge ``n``
leave the output register at edge ``n + LATENCY``, in the same lanes, with ``out_valid`` equal
to that beat's ``in_valid``:

======== ========= ===================================
ENGINES  LATENCY   bound
======== ========= ===================================
4        87        92 core cycles, input register to
3        90        output register
======== ========= ===================================

``out_valid``, ``out_llr`` and ``out_soft`` are all zero in every cycle whose beat was erased,
idle, dropped, or lost to a core reset. A testbench can therefore compare every output bit in
every cycle.

Reference levels and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware writes the 16 levels into four shadow registers over APB, then writes ``LOAD``.
The core copies the whole set into the inactive bank of every engine and switches banks at
the next window boundary. Every sample is scored with the bank that was active when its window
entered, in all three recursions, so a window's branch metrics depend only on its own set.
The ``SWITCH`` register gives the index of the first window scored with the new set.

Since release 1.1 the set also holds the scale. SCALE is copied with the four level registers
in the same ``core_clk`` cycle, and the scale switches with the level banks at the same window
start, the window numbered in ``SWITCH``. Every soft symbol of a window scored with a set uses
that set's scale. The scale travels with the windows, so the windows of the old set that are
still leaving the output register keep the old scale even when the next set has already been
copied into the inactive bank.

After a core reset both banks hold zero and the scale is 0 until a set is loaded. The levels
and scale in force for window ``k`` are therefore those of the latest transfer whose
``SWITCH`` index is at most ``k``, or zero levels and scale 0 if there is none since the core
reset.

Clock grades
------------

The 900 MHz grade is the block that this specification was first written for. The 1,000 MHz
grade serves a 4.0 GS/s drive with the same block in the same place on the SoC floorplan, four
samples per cycle as before. Both grades sign off one routed database and keep the function,
the latency in cycles, the outline, the pins, the layers, the SLVT cap of 32% and the static
drop limit of 3% per rail. At either grade ``pclk`` runs at 100 MHz, both clocks run at
100 MHz in scan shift, and hold is checked at FF with 8 ps of uncertainty. The port budgets
are the same in ns, because the wires across the block edge do not change. The grades differ
in the core period and in what follows from it:

=============================== ============================= ===================================
item                            900 MHz grade                 1,000 MHz grade
=============================== ============================= ===================================
sign-off level                  ``ldet``                      ``ldet_1000``
channel rate, four engines      3.6 GS/s                      4.0 GS/s
``core_clk`` period             1.111 ns                      1.0 ns
functional scan-port budget     222 ps                        200 ps
SRAM power in the drop analysis 2 mW per SRAM                 2.22 mW per SRAM
sign-off configuration          ``signoff/ldet.toml``         ``signoff/ldet_1000.toml``
design description              ``design.json``               ``design_1000.json``
functional SDC                  ``constraints/ldet_func.sdc`` ``constraints/ldet_1000_func.sdc``
=============================== ============================= ===================================

The functional scan ports are budgeted at a fifth of the core period. The SRAM power of the
1,000 MHz grade is the 900 MHz figure scaled with the clock, and each grade's sign-off runs the
sustained workload at its own period for the power and the drop. Scan shift is the same at both
grades (``constraints/ldet_shift.sdc``). The layout flow builds for 1.0 ns
(``constraints/ldet_flow.sdc``), and the 900 MHz grade signs off that same database with its
own SDC and limits.

Each grade's sign-off runs the testbench, the gate-level runs on both netlists, coverage and
the mutants at its own core period (see `Testbench clocks`_).

Implementation
--------------

The RTL was frozen at commit ``2efb36e``. From then on an RTL change needs a reason from a
report, a review or a failing test, given in its commit.

Release 1.1 first carried SCALE as a patch that an ECO applied to release 1.0's layout. That
patch is now merged into ``rtl/`` (commit ``570d04a``), and make builds release 2.0 from the
RTL alone. The sections below describe the merged RTL, and `Scale path`_ gives how it carries
the scale. Releases 1.0 (commit ``b6574f1``) and 1.1 (commit ``9188088``) are rebuilt from a
clone of their own commit.

The block is one flat hierarchy of the modules below, one module per file in ``rtl/``.
``rtl/files.f`` lists them in compile order, relative to the repository root. The SRAM's
simulation model (``macros/fakeregfile_64x64.v``) is not in the list.

Units
~~~~~

======================= ============================================================ =======
module                  contents                                                     cells
======================= ============================================================ =======
``ldet``                reset synchronizers, one transport register and one beat
                        information register per engine, and the units below
``ldet_pkg``            slot pattern, window schedule and read leads (a package)
``ldet_sequencer``      slot counter and ``out_accept``, input register, window          331
                        count, bank tags and switch, ``bank_free``, DROPPED
``ldet_broadcast``      level broadcast, one register stage per engine                   374
``ldet_sample_buffer``  per engine pair: write staging, beat valid ring, read          1,365
                        schedule of six streams, SRAM, read data register
``ldet_engine``         read buffers, two level banks, three metric units, three       9,396
                        recursions and their clock gates, forward-metric SRAM,
                        LLR unit, control
``ldet_bmu``            16 branch metrics and 8 candidate differences per cycle        1,364
``ldet_acs``            eight-state add-compare-select, one step per cycle               545
``ldet_llr``            16 branch sums, two 8-input minima, saturated difference       1,406
``ldet_output``         lane registers, reversal buffers, tanh tables, valid           2,786
                        delay line, output register
``ldet_apb``            APB3 slave, register file, shadow levels, SCALE
``ldet_config``         level transfer handshake and copy register
``ldet_sync``,          synchronizer, reset synchronizer, clock gate and SRAM
``ldet_reset_sync``,    wrappers, tanh table
``ldet_clock_gate``,
``ldet_ram_64x64``,
``ldet_tanh_table``
======================= ============================================================ =======

The cell counts are release 1.0's and come from synthesis of each module alone at the SS corner
with a 1.111 ns clock (``ldet_engine`` includes its metric units, recursions and LLR unit).
Each engine has three ``ldet_bmu`` and three ``ldet_acs`` instances. The whole block
synthesizes to about 46,000 cells and 9,300 flip-flops with four engines, and about 35,000
cells and 7,300 flip-flops with three.

Engines and windows
~~~~~~~~~~~~~~~~~~~

Engine ``e`` takes windows ``e``, ``e + ENGINES``, ``e + 2 ENGINES`` and so on, one every 32
slots. Its windows start at slot ``8e`` of each epoch with four engines and at slots 0, 11 and
22 with three. We call the windows of an engine even or odd by their position in that sequence.

Each engine has one forward recursion and two backward units. In the 32 cycles in which the
forward recursion runs over window ``w``, the backward unit of ``w``'s parity warms up over
window ``w + 1``, and the other unit runs the backward pass over the engine's previous window.
A unit's warm-up carries straight on into the backward pass over its own window, since the
backward pass starts from the warm-up result, so no metrics are copied and no multiplexer
sits in the recursion. The two units swap roles every 32 cycles.

Every recursion restarts from zero metrics at an edge where it would otherwise compute a value
that nothing uses. The forward recursion restarts instead of its 32nd step, and a backward
unit instead of the step over sample 0 of its backward pass.

Each recursion has its own metric unit, fed from a sample register that a read buffer of two
SRAM words (16 samples and their four beat valid bits) loads every cycle. A metric unit
scores with the bank tagged to the window it reads, so a backward unit changes bank when it
moves from the warm-up to its own window.

Window schedule
~~~~~~~~~~~~~~~

The table follows window ``w`` and counts edges from the edge at which its first beat enters
the input register. Sample ``j`` is sample ``j`` of window ``w`` unless the row says ``w + 1``.
With three engines every row from the forward pass on is three edges later; the first four
rows do not move.

=================================================================== =====================
event (the edge at which the register is loaded)                    edge
=================================================================== =====================
beat ``b`` of ``w`` in the input register                           ``b``
word ``i`` of ``w`` (beats ``2i`` and ``2i + 1``) written to the
sample SRAM                                                         ``2i + 3``
beats 6 and 7 of ``w + 1`` in the engine's transport register       15, 16
beats 6 and 7 of ``w + 1`` in the warm-up unit's read buffer        16, 17
forward: sample ``j`` into the metric unit's sample register        ``14 + j``
forward: branch metrics of sample ``j`` registered                  ``15 + j``
forward: restart from zero metrics                                  15
forward: step over sample ``j`` (``j`` = 0 to 30)                   ``16 + j``
forward metrics of sample ``j`` written to the forward SRAM         ``17 + j``
warm-up: sample 31 of ``w + 1`` into the sample register, from the
transport register                                                  17
warm-up: restart from zero metrics                                  18
warm-up: step over sample ``j`` of ``w + 1``                        ``50 - j``
backward: step over sample ``j`` (``j`` = 31 to 1)                  ``82 - j``
forward metrics of sample ``j`` read from the forward SRAM          ``80 - j``
LLR unit: sums, minima and LLR of sample ``j``                      ``82 - j``, ``83 - j``,
                                                                    ``84 - j``
LLR of sample ``j`` in the lane register                            ``85 - j``
LLR of sample ``j`` written to the reversal buffer                  ``86 - j``
beat ``b`` of ``w`` in the read register                            ``86 + b``
beat ``b`` of ``w`` in the output register                          ``87 + b``
=================================================================== =====================

A step at edge ``t`` uses the branch metrics registered at ``t - 1``. The SRAM rows give the
edge at which the macro itself captures the write or the read address. Its address and data
registers are loaded one edge earlier, and read data is registered one edge later.

Latency
~~~~~~~

The longest wait is at the start of the backward pass: window ``w``'s soft decisions need the
warm-up over ``w + 1``, which can only start when ``w + 1``'s last beat has arrived.

============================================================= =========== ===========
step on the critical path                                     4 engines   3 engines
============================================================= =========== ===========
beat 0 of ``w`` in the input register                         0           0
last beat of ``w + 1`` in the input register                  15          18
transport register at the engine                              16          19
sample 31 of ``w + 1`` in the warm-up sample register         17          20
its branch metrics                                            18          21
first and last warm-up step                                   19, 50      22, 53
LLR of sample 0 of ``w``                                      84          87
lane register                                                 85          88
reversal buffer and read register                             86          89
output register                                               87          90
============================================================= =========== ===========

The latency is 87 cycles with four engines and 90 with three, against the bound of 92. The
transport to the engines has one register stage, and the warm-up's sample register is the
second stage at the engine, so sample 31 goes from the transport register straight into the
sample register. With three engines, engine 2's next window starts 10 slots later instead of
11; its sample 31 waits one edge in the read buffer, so that all engines keep one schedule.

Sample 0 of a window reaches the reversal buffer at the same edge as the read register takes
beat 0, so the read register takes lane 0 of beat 0 from the lane register.

Sample SRAMs
~~~~~~~~~~~~

Each engine pair has one sample SRAM, and both SRAMs store every window. The SRAM is a ring of
16 windows of four words, so window ``k`` uses words ``4 (k mod 16)`` to ``4 (k mod 16) + 3``
and word ``i`` holds sample ``8i + s`` in bits ``8s + 7 : 8s``. The even beat of a
word waits in a staging register, and the word is written with the odd beat. A ring of 64 pairs
of flip-flops beside the SRAM holds the beat valid bits of every word.

The read port serves six streams: for each engine of the pair, the forward recursion and the
two backward units. A stream reads one word every eight cycles at a fixed phase. The forward
stream reads words 0 to 3 of its window. A backward unit reads words 2, 1 and 0 of the next
window for its warm-up and then words 3 to 0 of its own window, seven reads in 64 cycles, since
word 3 of the next window comes from the transport register. A word reaches the stream's read
buffer three edges after its address register is loaded (SRAM, read data register, read
buffer). The lead of a stream is the number of edges between the loading of its address
register and the edge at which the stream's sample register takes the word's first sample.
The phase is the edge of the address register modulo 8, counted from slot 0.

======== ======== ============== ===== ===== =============== ===== =====
                  four engines               three engines
----------------- -------------------------- ---------------------------
engine   stream   lead           phase       engine          lead  phase
======== ======== ============== ===== ===== =============== ===== =====
0 and 2  forward  4              2           0               4     5
0 and 2  unit 0   4              5           0               4     0
0 and 2  unit 1   5              4           0               5     7
1 and 3  forward  5              1           1               6     6
1 and 3  unit 0   6              3           1               4     3
1 and 3  unit 1   9              0           1               5     2
                                             2               4     3
                                             2               4     6
                                             2               5     5
======== ======== ============== ===== ===== =============== ===== =====

The three rows of engine 2 with three engines are its forward stream, unit 0 and unit 1, on
the second SRAM. Unit 0 serves the engine's even windows and unit 1 its odd ones. Phases 6
and 7 of both SRAMs are free with four engines, and phases 1 and 4 of the first SRAM with
three.

Forward-metric SRAMs
~~~~~~~~~~~~~~~~~~~~

Each engine writes the eight forward metrics of sample ``j`` (state ``s`` in bits
``8s + 7 : 8s``) to word ``32 (m mod 2) + j``, where ``m`` counts the engine's windows, and
reads them back for the LLR unit in the next 32 cycles, sample 31 first. Both halves use the
same address order in every window. At any cycle one half is being written and the other read,
so a read never meets a write of its own word.

Level banks and switching
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer tags each window with the active bank when its first beat enters the input
register. When ``levels_load`` comes from ``ldet_config``, the broadcast sends the copy
register as four words of four levels on four cycles down a chain of one register per engine,
into the inactive bank of every engine. The last word reaches the last engine
``ENGINES + 4`` edges after ``levels_load`` rises. From the next edge on, the sequencer switches
the banks at the next window start, records that window's index as ``switch_window`` and
pulses ``switch_done``.

For each bank the sequencer counts the edges since the last window tagged with it entered,
up to 127. A window takes its last branch metrics at edge 81 (84 with three engines), in its
backward pass. ``bank_free`` is a register, high when the count of the inactive bank has
reached that edge and no transfer is between ``levels_load`` and its switch. The next copy can
therefore come 83 cycles after the last window with the old tag entered (75 after the switch
with four engines), and its first bank write 3 cycles after the copy. Every engine, and the sequencer, checks that no bank is
written while a window tagged with it is still scored.

Scale path
~~~~~~~~~~

The APB slave keeps SCALE beside the shadow levels, and ``ldet_config`` loads it
into a 2-bit copy register ``scale`` with ``levels`` at the copy. An APB reset clears SCALE one
edge after the request has fallen, because the core may still copy the set for two core edges
after that, and the shadow levels have no reset for the same reason.

The sequencer takes the copy into ``beat_scale`` at the window start where it switches the
banks. That is the edge at which the window's first beat enters the input register and
``switch_done`` rises. The output stage then delays the scale by the latency instead of
carrying a tag with every window. At ``switch_done`` it loads ``beat_scale`` into one of two
pending slots with a count of ``LATENCY - 2``. The slot's scale moves into the scale register
of the output stage ``LATENCY - 1`` edges after the switch edge, one edge before the first beat
of the switch window reaches the output register, so that beat is the first to leave with the
new scale. Two switches come at least 88 edges apart with four engines and 85 with three, which
is less than the 90-cycle latency but more than half of it. One pending slot would therefore
not be enough with three engines, and two always are. A core reset clears ``beat_scale``, both
slots and the scale register.

With four engines the second slot is never loaded once the core has been reset, because slot 0
is free again 86 edges after its load and switches come at least 88 edges apart. ``make
proof-scale-slot`` proves this on the RTL with a model checker, and ``make
proof-scale-slot-bad`` finds the counterexample when the sequencer counts a bank as free after
73 edges instead of 81 (``tests/cases/bank_free_window_early.patch``). Faults that disable the
second slot therefore change no output of the four-engine build after reset. The three-engine
testbench rejects them (``make scale-bench-bad``).

With three engines a switch 85 or 86 edges after the one before goes to slot 1, and a third
switch as close again finds slot 0 free while slot 1 still counts. Only such a chain shows
whether slot 1 keeps its own scale until it applies it. A slot 1 that also loads at every
switch, or that takes ``beat_scale`` in every cycle, gives the middle set's windows the scale
of the set before or after it, and changes no other output. The ``scale_switch`` run
builds these chains (see `Testbench clocks`_), and ``make slot-bench-bad`` requires it to reject
both faults on ``ldet3`` (``tests/cases/scale_slot_every_switch.patch`` and
``tests/cases/scale_slot_follows.patch``).

With three engines the two slots before every window start are idle (8-10, 19-21 and 30-31),
so a scale that reaches the output register one or two edges early changes no output of the
three-engine build.

The index multiplexer sits between the LLR magnitude and the table in front of the output
register, so the latency is unchanged.

Clock gating
~~~~~~~~~~~~

Each engine has three ``ldet_clock_gate`` instances, one per recursion, with ``scan_en`` as
test enable. The gate of the forward recursion opens for the 32 edges of a window (restart and
31 steps) only if the window has a valid beat, and each backward unit's gate opens for the 64
edges of its window (restart, warm-up and backward pass) on the same condition. Soft decisions
of a window without a valid beat are all zero at the output, so stopping its recursions changes
no output. A warm-up over an erased next window of a valid window still runs, from its restart,
and stays at zero metrics. The metric units, the LLR stages and the forward SRAM ports have
enables under the same condition, and synthesis turns those and the other register enables
into clock gates.

Synthesis gates every set of at least two register bits that share an enable (``tools/synth.tcl``).
From release 4.0 this takes in the sample buffers' valid ring, whose 64 two-bit entries load
once per written pair of beats. The level broadcast's stages load only in the cycles that
raise their own ``level_write``, and the sample buffer's ``write_address`` and ``write_data``
only with the SRAM write, so that synthesis gates them too. The banks and the SRAM read these
registers only under those strobes, so no output changes, which equivalence and the testbench
show. In ``ldet`` 1,349 gates now hold 6,778 of the 9,456 flip-flops (1,171 and 6,238
before). Some registers stay ungated on purpose:

- ``u_config.levels`` and the other registers that a crossing's exception names
  (``shadow_levels``, ``scale``, ``switch_window``, ``switch_index``), since synthesis gates
  no register under a timing exception;
- counters with a synchronous reset (``window_count``, ``bank_age``, ``pending_count``),
  whose enable takes in the core reset, which is timed to a port;
- the sample buffer's ``word_data``, because a gate would delay the clock that launches the
  long read paths to the engines.

Reversal buffers
~~~~~~~~~~~~~~~~

Each engine's LLRs arrive at the output stage sample 31 first and are written into a buffer
of 32 entries, one sample per cycle, while beats are read out in slot order. An even window
writes sample ``j`` to entry ``j``; an odd window writes it to entry ``j`` XOR 28, which
reverses the order of beats and keeps the lanes. The read register reads entries
``4b`` to ``4b + 3`` of the beat's row, with the row reversed for odd windows. Entry
``4b + l`` of one window is overwritten by the next window ``4 + 3b - l`` edges after it was
read, so at least one edge later.

Resets
~~~~~~

The core reset from ``u_core_reset`` drives the sequencer, the broadcast, the beat information
registers and the output stage. Each engine and sample buffer registers it once more beside
its own logic, so it leaves reset one edge later than the centre. Slot 0 is captured one edge
later still, and the outputs come from the output stage, so the difference is not seen at the
ports.
Control registers, counters, valid bits, enables and both level banks are reset; datapath
registers are not. The local counters of the engines, sample buffers and output stage start
from values that put their first window at slot 0.

Sizes and margins
~~~~~~~~~~~~~~~~~

Branch metrics are at most 31, and every state can be reached from every other in three steps,
so after any number of steps the state metrics of one recursion lie within 93 of each other
and two candidates within 124, inside the 128 that the modulo comparison needs. Referred to
state 0, forward and backward metrics lie within -93 to +93, so a branch sum lies within -186
to +217 (10 bits signed) and the difference of the two minima within -403 to +403 before
saturation.

==================================================== ============ ============
margin                                               4 engines    3 engines
==================================================== ============ ============
latency against the bound of 92                      87 (5 spare) 90 (2 spare)
forward metrics of sample 31, write to read          1 edge       1 edge
forward SRAM word, last read to next write           1 edge       1 edge
sample word, write to first read (forward stream)    7 edges      9 edges
sample word of the next window, write to warm-up     2 edges      6 edges
read
sample ring slot, last read to next write            61 edges     100 edges
sample ring windows live at once                     at most 9    at most 7
read buffer word, arrival to first use               1 edge       1 edge
reversal buffer entry, read to overwrite             1 edge       1 edge
==================================================== ============ ============

Leads from 4 to 12 edges keep both words of a read buffer in order; the SRAM write of the
next window's words limits the leads of the backward units to 10 and those of the forward
streams to 11.

The add-compare-select loop is one register, a three-input sum for the compare beside the
two candidate additions, and the select. Built for speed at the SS corner it takes about
390 ps. Every other path has at most about 600 ps of logic when the block is built for a
650 ps clock; the longest runs from a metric unit's bank tag through the level multiplexer,
the branch metric and the candidate difference. Releases 1.0 and 1.1 were synthesized at
1.111 ns, where synthesis traded that slack for area. These figures are from synthesis with an
estimate of the wires, not from a layout. `Timing at 1,000 MHz`_ gives what the 1.0 ns build
needs.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

From west to east the core holds the APB and configuration slice, engine 0, the sample SRAM of
engines 0 and 1, engine 1, the centre slice with the output stage, engine 2, the
sample SRAM of engines 2 and 3, and engine 3. With three engines, the second sample SRAM stands
between the centre slice and engine 2. Each forward-metric SRAM sits in the middle of its
engine, pins towards the engine's LLR unit. Sample and soft-decision pins are on the north
edge above the centre, and APB, clocks, resets and scan on the west edge. The floorplan script
finds the SRAMs by their instance names, ``g_engine[e].u_engine.u_forward_ram`` and
``g_pair[p].u_sample_buffer.u_ram``.

The outline follows from the synthesized area. At RTL freeze the cells take about
6,530 um2 and the six SRAMs 1,404 um2 (8.36 by 28 um each). At the starting utilization of 52%
that asks for a core of 15,258 um2, and a 5:1 rectangle of whole rows and sites gives a core of
275.67 by 55.35 um inside a 2.16 um margin, so the die is 279.99 by 59.67 um (16,707 um2). The
APB slice is 10 um wide and the centre slice 25 um. The centre slice must hold the output
stage, about 2,800 cells and 640 um2 before buffering, which fills 46% of it. The engines share
the rest, about 54 um each. The SRAMs stand upright on the south edge, flush with the core,
with a 2 um halo for pin access and hold buffers. After the scan swap, the clock tree and
repair the routed core of release 1.0 was 62.9% full (run r13). The outline is now fixed, and
`Area in the fixed outline`_ gives release 2.0's figures.

Wires longer than about 70 um get one register stage, the same for every engine: the transport
and beat information registers between the input register and each engine, the lane registers
between each engine and the output stage, and the broadcast stages. The sample buffer's read
data register sits at its SRAM and drives both engines of the pair.

``core_clk`` clocks everything but the APB slave and the ``pclk`` side of ``ldet_config``. The
SRAMs take ``core_clk`` on both ports.

Clock tree
~~~~~~~~~~

``core_clk`` reaches its registers through three levels. A trunk of BUFx16f LVT buffers,
placed by ``flow/cts_trunk.tcl``, enters at mid height on the west edge and runs to the centre
slice, with a junction for each half of the block and one tap per engine and one for the
centre slice. Below each tap the clock-tree builder makes a branch tree, and delay cells
between a junction and its tap bring the branches' mean arrivals within 10 ps of each other
(``flow/cts_repair.tcl``). The clock gates hang below the branch trees: the three
hand-instantiated gates of each engine and those that synthesis makes from register enables.
``pclk`` gets a small tree of its own in the APB slice, and each SRAM a BUFx16f beside its
clock pins, fed from the nearest ungated leaf.

From release 4.0 the leaf level follows the floorplan instead of the builder's defaults. The
builder's stock leaves were BUFx12f SLVT buffers driving about six clock pins each, and one
stood below nearly every clock gate, so the tree took 8.6 mW of ``ldet``'s 29.0 mW of
standard-cell power (``runs/r38_power_baseline.rst``). Three rules now hold, set in
``flow/config.mk``:

- A clock gate drives its registers itself when it has at most 8 of them and the gate and its
  registers lie within 12 um (half perimeter). ICGx1 is the only gate that synthesis uses, and
  on the placed layout its edge at the register pins at TT grows with that span: about 37 ps at
  6 um, 50 ps at 12 um, 62 ps at 20 um and 84 ps at 34 um with six registers. 12 um keeps it
  10 ps inside the 60 ps that sign-off allows at clock pins, which leaves room for the routed
  wire. Synthesis puts 2 to 6 registers behind each inferred gate, so the count rarely binds.
- A gated set that is larger or wider gets a tree of its own, with BUFx3 leaves of up to 8
  registers within 50 um. The builder may size these up within its list.
- The branch trees use LVT buffers from BUFx2 to BUFx8, with BUFx8 leaves of up to 24 sinks
  within 25 um. No path needs SLVT in the tree, because the tree sets the arrival of every
  register alike. The builder sizes its cells by load within each cell's family, also outside
  its list, so the SLVT buffers and those above BUFx8 are barred while it runs and freed again
  for the timing repair after it.

The leaf figures come from the density of the branch trees' sinks (ungated flip-flops, clock
gates and the roots of gated trees) in each region, on the routed layouts of r47:

============================ ===================== ===================== ====================
region                       ``ldet`` sinks        ``ldet3`` sinks       sinks per 1,000 um2
============================ ===================== ===================== ====================
engine branch (with its LLR  553 to 771            644 to 756            157 to 201
unit and sample SRAM half)
centre slice                 546                   467                   313 to 418
APB slice (``pclk``)         195                   195                   one tree, 10 leaves
============================ ===================== ===================== ====================

In an engine 24 sinks take about 130 um2, a square of 11.5 um whose half perimeter is 23 um,
so the 25 um span and the count bind together there. In the centre slice the same 24 sinks
take 60 um2, and the count binds. The LLR units sit inside their engine's branch and need no
setting of their own.

The builder also aims each leaf at an edge, and splits a leaf below its count wherever the
rows beside it leave room for more leaves. Left to the libraries' pace, that aim is 35 ps at
SS for the branch trees, and the split then follows the placement more than the sinks. Under
one engine's tap the same settings gave 82 buffers on release 4.0's placement and 332 on the
next one, and ``ldet``'s tree took 1,223 cells instead of 955 (r51). The tool settings
therefore aim the leaves at 50 ps at SS (``tools/``), about 40 ps at TT. That stays under the
50 ps at TT of the gates that drive their registers directly, which set the block's slowest
clock edge, and well inside sign-off's 60 ps. The builder still balances skew with leaves
smaller than the limit, so the BUFx8 leaves hold 10.2 sinks on average and all leaves 5.8
(``make check-clocks``, which counts the leaves by cell and the gates that drive their
registers directly).

The result on the routed layout of ``ldet`` (r52, the flow's extraction, SS without derates):
1,167 of 1,361 clock gates drive their registers directly, the tree has 880 leaves (256
BUFx8, 422 BUFx6f, the rest smaller, all LVT) and 977 cells in all against r37's 1,978, and
the mean ``core_clk`` arrival is 313.1 ps with 42.6 ps of skew over the flip-flops (r37: 293.5
and 32.8 ps). The branches' means lie between 308.9 and 318.8 ps. In ``ldet3`` 904 of 1,069
gates drive their registers directly, the tree has 749 leaves, and the skew is 42.9 ps (r37:
56.5 ps).

Power
~~~~~

Sign-off prices power at TT in functional mode, on the activity of the testbench's sustained
workload and the extracted layout. The SRAMs' part rests on the kit's SRAM model, which charges
the same energy on every edge of each clock pin whatever the enables do, and on the fixed
2 mW per SRAM (2.22 mW at 1,000 MHz) that the drop analysis counts. The design controls the
rest, the standard-cell power, and each configuration holds it as a goal:

================ ===================== ============================ ===================
configuration    standard-cell power   r37 (release 3.2 in source)  ``power_mw``, r37
================ ===================== ============================ ===================
``ldet``         at most 25.5 mW       29.0 mW                      70.9 mW
``ldet_1000``    at most 28.2 mW       32.1 mW                      78.5 mW
``ldet3``        at most 20.0 mW       22.6 mW                      57.6 mW
================ ===================== ============================ ===================

``make power-report`` breaks a sign-off run's power down by unit (``runs/r38_power_baseline.rst``
describes its rules), and the run records give the figures of each release.

Release 4.0, power recovery
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.0 (the commit titled "Release 4.0") lowers the standard-cell power of both blocks
with the function, ports, registers, latency, floorplan and outline of release 3.2, as a
full-layer spin. It takes two measures: the clock tree's leaf level (Clock tree) and clock
gates on rarely loaded registers (Clock gating). A third, cells sized down or moved to a
slower threshold class after routing where setup allows, saved 0.1 mW in ``ldet`` and was
left out (``runs/r42_release_4_0.rst``). SRAM clock gating and an idle gate per engine are not
part of it, because they would add clock gates to the RTL that the testbench's clock-gate
rules do not allow, and much of the SRAM gating's estimated saving is a figure of the SRAM
model.

Release 4.1, a core reset during an APB reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.1 (the commit titled "Release 4.1") adds the core's wait for the end of an APB reset
that overlaps a core reset (Module interfaces, ``ldet_config``), and keeps release 4.0's
ports, registers, latency, floorplan, outline and power goals. It is a full-layer spin of both
blocks, in which the clock tree's leaves aim at 50 ps (Clock tree). The run record
``runs/r49_release_4_1.rst`` gives its figures beside release 4.0's.

Timing at 1,000 MHz
~~~~~~~~~~~~~~~~~~~

Every setup path is timed at the SS corner (0.63 V, 100 C) with 35 ps of uncertainty and 5%
OCV on cells and nets. Of the 1,000 ps period, 965 ps remain after the uncertainty. The late
derate counts every cell and wire of the data path 5% slow, so a path between two registers may
take about 919 ps at its nominal delay, clock-to-output and setup included, before the derate
of the clock branches below their common point. At 1.111 ns the same figure is 1,025 ps, so
the 1,000 MHz grade takes about 106 ps out of every register path.

Release 1.1's routed layout, built for area at 1.111 ns, had +29.7 ps on its worst functional
path (bank tag into the branch-metric difference) and +60.1 ps on its worst add-compare-select
loop. With the same cells these would miss 1.0 ns by about 80 and 50 ps. Logic depth is not
the limit, since the loop takes about 390 ps and every other path about 600 ps when built for
speed (`Sizes and margins`_). Release 2.0 is therefore synthesized and repaired for 1.0 ns.
No stage may be added, because the locked testbench fixes the latency.

==================================================== ==================
path class, after synthesis and repair for 1.0 ns    setup slack
==================================================== ==================
bank tag into the branch-metric difference           +18.5 ps
add-compare-select loops, by engine                  +26.8 to +62.1 ps
level-bank path                                      +26.0 ps
LLR unit                                             +20.4 ps
samples into the branch metrics                      +26.8 ps
==================================================== ==================

These slacks are at SS with 5% OCV on the flow's extraction, in the fixed outline, as
``make path-classes`` reports them (run r17). Layout repair cannot shorten an adder chain, so
synthesis builds the loops for 900 ps (``constraints/ldet_synthesis.sdc``, read by synthesis
alone), which lifted the worst loop to +39.2 ps for 1.2% more cell area (run r21). Bounding the
branch metrics as well added 4,700 cells and overfilled the outline for 5 ps. On the routed
layout that both grades sign off, the worst functional setup slack at 1.0 ns is +25.3 ps at
sign-off (bank tag into the branch-metric difference of engine 2, run r22), and the worst
add-compare-select loop slack is +39.2 ps (engine 0, forward recursion, on the flow's
extraction). The records of runs r17 to r21 give every class before and after.

Add-compare-select loop
^^^^^^^^^^^^^^^^^^^^^^^

Each state adds the branch metrics to its two predecessors' metrics and, beside these two
additions, makes the 8-bit modulo compare of the candidates. The select then loads the new
metric. The loop is a recursion, so it cannot be pipelined or retimed, and it must fit in one
cycle together with its wires. The butterflies' wires are the loop's wires, so they must stay
inside one recursion's cluster of eight add-compare-select cells. SLVT cells can speed up the
loops and the tag paths within the 32% cap (8.5% of cells in release 1.1).

Bank tag path
^^^^^^^^^^^^^

Each of an engine's three metric units has its own tag register. The path runs from the tag
through the bank select of 16 levels of 8 bits (128 select lines), the distance, the square and
its saturation, then the candidate difference, into its register. We tried copies of the tag
inside each unit, four per unit, one for each group of four levels. They moved the path only
from +18.5 to +18.9 ps, because synthesis already merges the bank select into the first adder
of the distance, so the limit is the adder depth of the branch metric and not the tag's
fan-out. The copies were not kept.

Port paths
^^^^^^^^^^

Port budgets count from the mean clock arrival at the block's registers, so the clock latency
takes nothing from them. The sample, decision and APB budgets are the same in ns at both
grades, so the shorter period comes entirely out of the time inside the block:

================================= ================ ================ ================
port path                         outside          inside, 1.0 ns   inside, 1.111 ns
================================= ================ ================ ================
sample input to its register      450 ps           550 ps           661 ps
register to decision output       500 ps           500 ps           611 ps
functional scan ports             period / 5       800 ps           889 ps
APB, on ``pclk`` at 10 ns         5.5 ns           4.5 ns           4.5 ns
================================= ================ ================ ================

The inside figures are before the 35 ps of setup uncertainty (300 ps on ``pclk``).

Clock skew
^^^^^^^^^^

Sign-off holds every port register within 5% of the period of the mean arrival, because an
early or late port register spends the port's budget. That is 50 ps at 1.0 ns against 55.6 ps
at 900 MHz, and one clock tree serves both grades, so the 1.0 ns bound applies. Left alone,
the clock-tree builder spends skew on setup slack, so it is bounded at 25 ps of skew, half
of the port bound.

Area in the fixed outline
^^^^^^^^^^^^^^^^^^^^^^^^^

The flow used to derive the outline from the netlist's area at the 52% starting utilization.
The netlist synthesized for 1.0 ns would have asked for a die of 282.47 by 60.21 um
(17,008 um2), over the limit of 16,708 um2. The outline is therefore fixed in
``flow/config.mk`` at the one frozen at RTL freeze: 205 rows of 5,105 sites inside a 2.16 um
margin, a core of 275.67 by 55.35 um (15,258 um2) and a die of 279.99 by 59.67 um (16,707 um2).
The six SRAMs take 1,404 um2 of that core (9.2%). At RTL freeze the cells and SRAMs filled 52%
of it, and the 1.0 ns netlist fills about 53% before placement. After the scan swap, the clock
tree and repair the routed core is 64.8% full (run r22), against 62.9% in release 1.0.
Sizing for speed raises the density inside the same outline, so placement density and
congestion limit how far it can go.

The three-engine block ldet3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ldet3`` serves the 2.7 GS/s drive: three engines at 900 MHz, one sample per engine per cycle,
24 accepted slots of every 32 and a latency of 90 cycles. Its top, ``rtl/ldet3.sv``, holds one
instance ``u_ldet`` of ``ldet`` with ``ENGINES`` set to 3, so every register and cell name of
the derivative begins with ``u_ldet.`` and every view carries the cell name ``ldet3``. An SoC
library can therefore hold both blocks. The RTL below the top is the four-engine block's, and
the testbench and model are shared (``tb/ldet3_tb.sv`` instantiates ``ldet3`` and the bench
with three engines). The block has its own outline, floorplan, layout, sign-off
configuration (``signoff/ldet3.toml``, ``design3.json``) and views (``views/ldet3/``). The
flow scripts are those of ``ldet``, and take the engine count, the outline, the slices and the
hierarchy prefix from ``flow/ldet3.mk``.

The outline is derived from the first synthesis of ``ldet3`` for its own 1.111 ns clock
(``constraints/ldet3_synthesis.sdc``): 35,312 cells and 6,257.0 um2 with the five SRAMs. At
the 52% starting utilization the core needs 12,033 um2. Unlike the frozen four-engine outline,
whose core is 5:1, the derivative's die is 5:1, to within one row of height, and its core is
made of whole rows and sites inside the 2.16 um margin. For each row count the fewest sites
that keep the netlist at 52% give a die, and only 175 rows keep it within a row of 5:1:

=============================== =========================================
item                            ``ldet3``
=============================== =========================================
core                            175 rows of 4,716 sites, 254.664 by 47.25 um
die                             258.984 by 51.57 um, 13,355.8 um2, 5.02:1
utilization at the floorplan    52.0% by the synthesis area (52.2% by the
                                SRAMs' LEF footprint)
=============================== =========================================

174 rows give a 5.08:1 die and 176 rows 4.97:1, each more than a row away from 5:1. The run
record ``runs/r26_ldet3_first_layout.rst`` gives the table.

From west to east the core holds the APB slice, engine 0, the sample SRAM of pair 0, engine 1,
the centre slice with the output stage, the sample SRAM of pair 1 and engine 2. The pair-1
SRAM feeds engine 2 alone and is written from the input register, so it stands next to the
centre slice. The centre slice therefore lies east of the die's middle, at x = 154.5 to
179.5 um, with the sample and decision pins above it on the north edge. The slices are
10 um (APB), 64.98 um for each engine, 12.36 um for each sample SRAM with its halos, and 25 um
(centre). Each forward-metric SRAM stands upright on the south edge in the middle of its engine,
pins towards the engine's LLR unit, and leaves 17.25 um of rows (63) above it and its halo.

The longest wire runs from engine 0 to the centre slice. Engine 0's LLR region ends at
x = 59.1 um, so its lane runs about 95 um to the centre slice, and the input register at the
centre feeds engine 0's units across x = 12 to 77 um. The transport register and engine 0's
lane of the output stage therefore stand together in a 4 by 10 um region midway, at
x = 104.8 to 108.8 um, and each hop is about 50 um. The engine is wider than in ``ldet`` (65 um
against 54 um), but every hop of the three engines keeps over 280 ps of setup slack on the
routed layout, so no further register stage is needed and the latency stays at 90 cycles.

The grid has ``ldet``'s layers, widths and pitches. The narrower die holds 12 M9 straps of
each rail (13 in ``ldet``), and the drop analysis counts five SRAMs at 2 mW. The ``core_clk``
trunk enters at mid height on the west edge and runs to the centre slice, with one tap per
engine and one for the centre, as in ``ldet``. Scan keeps eight chains on the same ports:
seven of ``core_clk`` flops (1,022 each) and one of the 193 ``pclk`` flops.

The block's figures, from its sign-off runs, are in the README and the integration notes.

Spare cells
~~~~~~~~~~~

Both blocks go into SoCs whose base layers are made once. A logic fix found after that can be
made only in the metal and via layers, by rewiring cells that were placed for the purpose and
left unused. From release 3.1 both layouts hold clusters of spare gates and flip-flops for such
a fix. They change no function: every spare input is tied low and every spare output is open.

Each cluster holds the cells that metal fixes usually need (a missing or inverted term, a
compare bit, an added state bit, a weak or long net), in sizes that synthesis and the flow
themselves may use, so no ``xp`` or ``x1p`` cell:

============== ================================= =========================================
function       cells                             use
============== ================================= =========================================
inverter       INVx1, INVx2                      polarity, buffering
buffer         BUFx2, BUFx4                      a long or heavily loaded net
NAND2, NOR2    2 x NAND2x1, 2 x NOR2x1           an added term, a decode
AOI22, OAI22   AOI22x1, OAI22x1                  a two-term multiplexer or select
XOR2, XNOR2    XOR2x1, XNOR2x1                   a compare, a parity bit
flip-flop      2 x SDFHx1 (the chains' scan      a state bit, which a metal change can
               flop)                             also stitch into a chain
tie low        TIELOx1                           every spare data input, scan input and
                                                 scan enable of the cluster
============== ================================= =========================================

That is 15 cells, 7.56 um of row and 2.04 um2 a cluster, from the cells' widths (0.162 um for
INVx1 and TIELOx1, 0.216 um for INVx2, 0.27 um for BUFx2, 0.378 um for BUFx4, 0.324 um for
each NAND2x1 and NOR2x1, 0.54 um for AOI22x1 and OAI22x1, 0.648 um for XOR2x1 and XNOR2x1 and
1.35 um for each SDFHx1, all 0.27 um high). One tie serves the cluster: sign-off's electrical
checks pass with it (``runs/r29_first_spares.rst``). The cells are RVT, the Vt of most of the
block's logic, since a metal change cannot change a Vt; no spare is SLVT. Instances are named
``spare_<row>_<column>_<function><n>``, for example ``spare_1_07_nand2_0``, with rows and
columns of the grid counted from the south-west, and a suffix ``w`` or ``e`` on the column
where a grid point is split (below).

The clusters stand on a grid of three rows, at one sixth, one half and five sixths of the core
height, and columns at an even pitch across the core: 14 columns 19.69 um apart in ``ldet`` and
13 columns 19.59 um apart in ``ldet3``. A grid point that falls on an SRAM or its halo is
replaced by one cluster at each side of the halo, at the point's height, since a single
cluster moved above the SRAM would leave the cells beside the SRAM's foot about 26 um from
any spare. A cluster whose grid point lies in a fenced region (the LLR regions, the centre
slice) joins that region, where fixes are likeliest. The rule is that no standard cell lies
more than 20 um (Manhattan) from a cluster; the floorplan check measures it on each layout.

=============================== =============================== ===============================
item                            ``ldet``                        ``ldet3``
=============================== =============================== ===============================
grid points                     42 (3 rows of 14)               39 (3 rows of 13)
points on an SRAM, split        8 (4 columns, rows 0 and 1)     4 (2 columns, rows 0 and 1)
clusters                        50                              43
spare cells                     750, 100 of them flip-flops     645, 86 of them flip-flops
area                            102.1 um2                       87.8 um2
share of the core               0.67%                           0.73%
farthest cell from a cluster    19.15 um                        18.13 um
=============================== =============================== ===============================

The rows at five sixths of the core pass above the SRAMs, so only the rows at one sixth and one
half are split. The farthest cells are from the floorplan check on the routed layouts of
release 3.1 (``runs/r29_first_spares.rst``). The routed utilization, the flow's design area
over the core, is 65.5% in ``ldet`` and 63.7% in ``ldet3``, against 64.8% and 62.7% in release
3.0: the spares add the figures above, and the clock tree and repair of the new layouts the
rest.

The flow inserts the spares after detailed placement and before the clock tree
(``flow/spares.tcl``, one script for both blocks, with the grid in ``flow/ldet.mk`` and
``flow/ldet3.mk``). Each cluster takes the free sites nearest its grid point, so no placed cell
moves, and the placement that closed release 3.0 stays; ``make check-spare-placement``
compares every other instance's place before and after. The spares are then fixed, so that
later legalization leaves them where they are. They lie outside every scan chain, since the
chains are stitched after global placement. The spare flip-flops' clock pins join ``core_clk``
before the clock tree is built, so the tree builder hangs them on the nearest branch; a clock
pin tied low would leave unclocked registers, which sign-off rejects. They add 100 sinks in
``ldet`` and 86 in ``ldet3`` (about 1% of the ``core_clk`` flip-flops) and a little clock
power. With D, SI and SE tied low they launch nothing.

``make spare-table`` writes the spares of the routed layout, cluster by cluster with places,
cells and tie nets, to ``doc/ldet_spares.csv`` and ``doc/ldet3_spares.csv``.

A metal-only ECO uses a cluster as follows. The fix is made in the RTL and mapped to spare
cells of the clusters nearest the logic it changes, chosen from the table. Each input of a
chosen spare is cut from the cluster's tie net and wired to its new driver; its output is
wired to the loads, whose old drivers lose them. A spare flip-flop is already on the clock
tree: its D is wired to the new logic, and SI and SE stay tied low, unless the change also
stitches it into a chain between two scan flops, with SE on the chain's scan enable. The
change then needs the full sign-off again, and the equivalence check against the fixed RTL.

Such a change may touch the signal routing (M1 to M7) and the vias between them, and nothing
else. It keeps every cell, SRAM, filler and tap where it is, with its master; it adds and
removes no cell; it keeps the power grid (M1 rails, M8 and M9), the outline, the pins and
their layers, and so the LEF abstract, unchanged. A fix that needs more cells than the nearest
clusters hold, a new Vt or a new pin is not a metal-only change and needs new base layers.

Level-set gate on out_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the engines run on zero levels until a set is transferred. With every
reference level at zero all branch metrics of a sample are equal, so those decisions carry no
information. ``out_valid``, ``out_llr`` and ``out_soft`` therefore stay zero from a core reset
until the first beat of the first window scored with a level set transferred since that reset.
The version field of ID reads ``0x03``, the release that brought the gate.

A register ``levels_in_force`` in the output stage holds the rule. The core reset clears it,
and it is set at the edge where the output register takes the scale of a new set, which is
when a pending scale slot counts 1 (Scale path). That is the first beat of the set's first
window, ``LATENCY`` cycles after the switch (87 with four engines, 90 with three). The output
register takes ``valid_delay[LATENCY-2] && levels_in_force`` for all three outputs. An APB
reset leaves it as it is, since the core keeps its levels. The sustained workload transfers
its levels before its traffic, so its figures do not depend on the gate.

The window at which the gate opens is the one numbered in SWITCH, except after an APB reset
that withdrew the acknowledge of that very transfer: SWITCH then reads 0 while the gate still
opens at the switch. The gate hides the first windows after every core reset:

========================================== ===================================================
case after a core reset                    first window out
========================================== ===================================================
a request held across the reset            the earliest switch: window 2 with four engines,
                                           window 1 with three
LOADED set, the automatic reload           window 4 or 5 with four engines and window 3 or 4
                                           with three
LOADED clear                               the window that firmware's first LOAD switches to
========================================== ===================================================

The testbench checks the gate at the ports. After each core reset it predicts, from the
transfers it made, the edge at which the first non-zero beat may leave, and it fails on a beat
before that edge as well as on a missing one. With three engines the two or three slots
before every window are idle, so a gate that opens one or two edges early changes no port,
and ``make proof-levels`` shows that instead. The bound checker ``tb/ldet_levels_check.sv``
checks ``levels_in_force`` itself in the RTL runs.

The reset of ``valid_delay`` no longer reaches an output. ``levels_in_force`` cannot rise
within ``LATENCY - 1`` edges of a core reset, since even a switch one edge after the reset
needs that long to reach the output register, and by then every bit that was in the pipeline
at the reset has left it. ``make proof-levels`` proves both for four and three engines
(``runs/levels_survivors.rst``).

Release 3.2, the gate as a metal-only ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.2 (the commit titled "Release 3.2") brought the gate as a metal-only ECO on release
3.1's routed layouts of both blocks, made with their spare cells (Spare cells). Release 3.1's
RTL, testbench and model stayed as they were, and the gate was a set of patches applied to
copies. In the netlist the valid term was the QN output of the scan flop
``valid_delay[LATENCY-2]``, and the output register's clear term one OR2 of that QN and the
reset. The ECO moved only the OR2's input to the new gate:

- ``levels_in_force`` was a spare SDFHx1 whose D was an AOI22 of its QN and the inverted
  scale-load term, with both B inputs on the core reset. Its clock pin moved to an output-stage
  leaf, and it joined the nearest scan chain.
- A NOR2 of the valid QN and ``levels_in_force``'s QN gave ``valid && levels_in_force``, and
  an INVx2 drove the OR2's input with its complement.
- For ID, read data bit 8 became ``old || (read && apb_addr[5:2] == 0)`` through two NOR2, a
  NAND2, an INVx1 and an OAI22.

Nine spares in two clusters per block did it (``spare_2_06`` or ``spare_2_07`` at the output
stage and ``spare_2_00`` at the APB unit), 25 nets were rerouted per block in M1 to M7 and V1
to V6, and no cell was added, removed, moved or resized. Every timing, power and drop figure of
release 3.1 held within 0.1 ps or 0.1 mW, apart from ``ldet3``'s shift setup (3.54 to
3.50 ns of 10 ns), and the new paths' worst hold was +25.7 ps in ``ldet`` and +29.0 ps in
``ldet3`` (``runs/r32_first_eco.rst``, ``runs/r33_release_3_2.rst``).

The source now holds the gate, and both blocks are laid out from it anew with release 3.1's
floorplan, grid, clock tree, spare clusters and repair scripts. ``levels_in_force`` is then an
ordinary scan flop that synthesis maps and the flow places, and every spare is unused. The
checks of a metal-only ECO stay for the next one: the floorplan and scan checks take a list of
used spares (empty for these layouts, ``flow/ldet_used_spares.csv`` and
``flow/ldet3_used_spares.csv``), and ``make check-eco-paths`` times the paths through the
listed spares on sign-off's extraction.

Assertions
~~~~~~~~~~

The RTL checks the review findings in simulation. Each assertion holds from the first reset
on and is off while its module is in reset.

================================== ======================== ==============================================
assertion                          module                   checks
================================== ======================== ==============================================
``broadcast_bank_drained``         ``ldet_sequencer``       the inactive bank has drained while a
                                                            broadcast writes it (R1)
``forward_bank_not_written``,      ``ldet_engine``          no bank is written while a recursion scores
``unit_bank_not_written``                                   a window with it (R1)
``one_read_per_cycle``             ``ldet_sample_buffer``   at most one stream reads the SRAM in a cycle
                                                            (R4)
``forward_word_in_time``,          ``ldet_engine``          every sample comes from the word it belongs
``unit_word_in_time``                                       to, loaded since the previous word left (R4)
``forward_word_not_early``,        ``ldet_engine``          no word overwrites a read buffer half whose
``unit_word_not_early``                                     samples are still to be used (R4)
``entry_read_before_write``        ``ldet_output``          no reversal buffer entry is written before it
                                                            has been read (R5)
``no_read_during_write``           ``ldet_sample_buffer``   the sample SRAM never reads and writes one
                                                            word at the same edge
``metric_read_apart_from_write``   ``ldet_engine``          the forward SRAM is read and written in
                                                            different halves
``pending_slot_free``              ``ldet_output``          a switch always finds a free pending scale
                                                            slot
================================== ======================== ==============================================

Module interfaces
~~~~~~~~~~~~~~~~~

Every module has a clock named ``clk`` (``pclk`` and ``core_clk`` where it has both) and an
active-high synchronous reset named ``reset``, already synchronized and registered by
``ldet_reset_sync``. There are no asynchronous resets, because the ASAP7 scan flip-flops have
none. RTL has no system task outside assertions, no ``translate_off``, no ``ifdef`` on a tool
and no ``initial``.

=========================== ===================================================================
module                      ports and behaviour
=========================== ===================================================================
``ldet_sync``               parameter ``WIDTH`` (1); ``clk``, ``d``, ``q``. Two flip-flops per
                            bit, no reset; the first stage feeds only the second.
``ldet_reset_sync``         ``clk``, ``reset_n``, ``scan_mode``, ``reset``. An ``ldet_sync``
                            and one register; ``reset`` is active high. With ``scan_mode``
                            high, ``reset`` follows ``!reset_n`` through a multiplexer after
                            the register. The registers see a pin change at edge 3, edge 0
                            being the first edge that samples the new level.
``ldet_clock_gate``         ``clk``, ``enable``, ``test_enable``, ``gated_clk``; the kit cell
                            ``ICGx1_ASAP7_75t_R`` as instance ``u_cell``.
``ldet_ram_64x64``          ``clk``, ``read_enable``, ``read_address`` (6), ``read_data`` (64),
                            ``write_enable``, ``write_address`` (6), ``write_data`` (64); the
                            macro ``fakeregfile_64x64`` as instance ``u_macro`` (pins ``rclk``,
                            ``wclk``, ``ren_in``, ``wen_in``, ``raddr_in``, ``waddr_in``,
                            ``wdata_in``, ``rdata_out``, and ``wmask_in`` tied high). Read data
                            appears after the edge that captured ``read_enable`` and holds
                            until the next read. A read and a write of one word in the same
                            cycle are not allowed; the simulation model returns the old word.
``ldet_tanh_table``         ``index`` (6), ``value`` (5); combinational, generated by
                            ``model/gen_tanh_table.py``.
``ldet_apb``                ``pclk`` side: the APB3 slave and registers of the interface
                            description, with the four shadow level registers (no reset) and
                            SCALE.
``ldet_config``             the handshake through an ``ldet_sync`` in each direction, the copy
                            register, the reload after a core reset, the APB reset as the core
                            sees it, and the crossings of BUSY, LOADED, CORE_RESET, DROPPED and
                            SWITCH.
``ldet``                    parameter ``ENGINES`` (4, or 3), ports as in the interface
                            description; ``scan_out`` is tied low and ``scan_in`` unread in RTL.
=========================== ===================================================================

The core side of ``ldet_config`` is fixed:

=================== ===== ============================================================================
port                dir   function
=================== ===== ============================================================================
``core_clk``        in    core clock
``core_reset``      in    core reset from ``u_core_reset``
``levels_load``     out   one-cycle pulse in the cycle after the copy register was loaded; the copy
                          is made in the first cycle that sees the synchronized request while
                          ``bank_free`` is high, no transfer is pending and the core is not waiting
                          for an APB reset to end
``levels``          out   copy register, level ``p`` in bits ``8p + 7 : 8p``, stable from
                          ``levels_load`` until the next copy
``scale``           out   copy of SCALE, loaded with ``levels``
``bank_free``       in    a new set may be copied: the inactive bank has drained and no transfer is
                          in the datapath
``switch_done``     in    one-cycle pulse when the new set has taken effect at a window start
``switch_window``   in    index of the first window scored with the new set, stable from
                          ``switch_done`` until the next one
``dropped``         in    sticky DROPPED flag of the core, cleared by core reset
``core_in_reset``   in    the core's registered reset, crossed to ``pclk`` for CORE_RESET
=================== ===== ============================================================================

After ``switch_done`` the core raises its acknowledge. The ``pclk`` side captures
``switch_window`` into SWITCH, qualified by the synchronized acknowledge, and drops the request;
the core drops the acknowledge when it sees the request low, and BUSY clears when the
synchronized acknowledge is low.

``presetn`` and the ``pclk`` side's registered reset also reach the core, through one
``ldet_sync`` (``u_pclk_reset_sync``). The core counts the APB side as in reset from the pin's
fall until that reset has ended. The pin stays low for 40 ns, longer than the ``pclk`` side
takes to apply its reset (30 ns at most), so the interval has no gap. A core reset inside this
interval sets ``apb_reset_wait``, and the core then takes no request, neither copying nor
acknowledging, until the interval ends. By then the APB reset has cleared the request, so a
request left from power-up or from before the resets is never served. A core that is running
when ``presetn`` falls serves a request raised before the APB reset acts, as in an APB reset
alone.

The top's instances are ``u_core_reset`` and ``u_apb_reset`` (``ldet_reset_sync``), ``u_apb``,
``u_config``, ``u_sequencer``, ``u_broadcast``, the engines ``g_engine[e].u_engine``, the sample
buffers ``g_pair[p].u_sample_buffer`` and the output stage ``u_output``.

Testbench clocks
~~~~~~~~~~~~~~~~

Release 2.0 kept release 1.1's testbench and model, locked, so that every change made for
timing was checked by the testbench that signed off release 1.1. Release 2.1 changes the
testbench's clocks and its load sweeps, and nothing else; the model and the other testbench
files are as before. The lock fixes more than the latency. The clock-gate monitor binds to the
kit cell ``ICGx1_ASAP7_75t_R`` inside ``ldet_clock_gate``, three per engine, whose gated edges
fall only within a window's active span. The read-buffer checker binds to the engine signals
``word_to_unit``, ``word_index``, ``g_unit[*].index``, ``unit_enable``,
``g_unit[*].sample_valid`` and ``reset_local``. The RTL keeps all of these, while the layout
flow may resize or swap the cells.

The two clocks are asynchronous, and the testbench drives them so at both grades:

- ``core_clk`` has the period of ``+period_ns``, rounded to the nearest picosecond, and its
  first rising edge at 137 ps. Each grade's sign-off passes its own period, and ``make bench``
  and ``make bench3`` run every run at 1.111 ns and at 1.0 ns (``CORE_PERIODS_NS``).
- ``pclk`` runs at 10.007 ns, 7 ps slower than 100 MHz. Its first rising edge falls between
  1 and 11 ns, drawn from the seed. Its edges therefore slide through the core cycle by 7 ps
  per ``pclk`` cycle at 1.0 ns and by 8 ps at 1.111 ns, and cross the whole core cycle every
  143 (139) ``pclk`` cycles, that is every 1.4 us. Every crossing from ``pclk`` to ``core_clk``
  (requests, LOAD, SCALE, the resets) meets every phase of the core cycle many times in a run.

Release 2.0's testbench ran ``pclk`` at exactly 10 ns with a fixed first edge, and rounded the
core period up by a picosecond (1001 ps at 1.0 ns, 1112 ps at 1.111 ns). At an exact 1.0 ns,
every ``pclk`` edge would fall 194 ps after a core edge; at 1.111 ns the phase slides by 1 ps
per ``pclk`` cycle.

The load run's drain sweep sends a second LOAD behind a first while the old set's last window
still takes branch metrics, so that a bank freed early changes its soft decisions. It must
reach that case on every engine with both parities of the switch count (8 cases, 6 with three
engines), and fails if one is missing. The second LOAD is retried every two ``pclk`` cycles, so
it lands in the old set's last window at one of two points 10 core edges apart (9 at
1.111 ns), chosen by a pause of one ``pclk`` cycle before the retries. Release 2.0's sweep
paused on every second pair, which also set the switch parity. At 1.0 ns the paused pairs come
at edge 78 of that window or later, never by edge 73, so one parity was never reached. The sweep
now varies the parity, the pause and the place of the first LOAD in the 32-edge round of the
slot schedule independently of one another. ``make bank-bench-bad`` runs the load run on a
copy that counts a bank as free 8 edges early (``tests/cases/bank_free_window_early.patch``),
with four and with three engines and at both periods, and requires every run to show outputs
that differ from the model. A pair waits at most 40 ``pclk`` cycles for an edge that finds the
core at its place in the round (that edge or the next). If none does, the pair reports a bench
error and sends its LOAD from where it stands, so a sweep that cannot place its pairs fails
instead of quietly covering fewer cases.

The load sweeps, the APB-reset sweep and the core-reset sweep print the ``pclk`` phases within
the core cycle at which their transfers were decoded, and fail unless those phases met every
tenth of the core cycle. The record of the change is ``runs/r24_free_pclk.rst``.

Two sweeps only print their phases: the LOAD sweep of the ``resets`` run and the SCALE-write
sweep of the ``scale_resets`` run. Each has eight steps, with the LOAD or the SCALE write at one
of the first eight ``pclk`` edges after a core reset ends, and what each step checks is the
outcome at that edge (one reload with LOADED and SWITCH, or a SCALE write accepted up to the
edge at which CORE_RESET falls and refused after it). Where those edges fall in the core cycle
follows from the seed's first ``pclk`` edge and not from the sweep, so a demand for every tenth
would fail on the seed alone. The phases of the reset crossing are covered by the core-reset
sweep, which moves the reset in 1 ns steps and must meet every tenth. The tenths of the core
cycle that the two sweeps reach, with three engines on ``ldet3_tb`` (``ldet_tb3`` reaches the
same):

=============================== ============================== ======= ======== ======
sweep                           run                            engines 1.111 ns 1.0 ns
=============================== ============================== ======= ======== ======
LOADs after a core reset        ``test=resets +seed=6``        4       10       6
LOADs after a core reset        ``test=resets +seed=6``        3       10       6
SCALE writes after a core reset ``test=scale_resets +seed=13`` 4       8        10
SCALE writes after a core reset ``test=scale_resets +seed=13`` 3       8        10
=============================== ============================== ======= ======== ======

With three engines the ``scale_switch`` run ends with scale chains, each of three LOADs of one
level set, every LOAD at the first transfer that APB takes. Their switches must come 85 or 86
edges apart twice in a row, once with the scale changed at the first of the two close
switches and once at the second (see `Scale path`_). The scale changes through an APB reset
before the LOAD, which clears SCALE to 0 and lets the LOAD follow at once. A SCALE write before
the LOAD costs a transfer, and in trial chains (seeds 3, 5, 12 and 21, 128 tries each) it
brought the next switch within 86 edges in 6 to 9 tries per seed at 1.111 ns, never twice in a
row, and never at 1.0 ns. A set that differs from the one before only in its scale shows its
switch in the outputs only where the scale changes. Where the middle set has the first set's
scale, its switch is known to have come when the third set switched more than 24 edges after
the core edge at which its LOAD was decoded. With a free bank a set takes 12 to 22 edges from
there, measured on the first LOAD of 512 chains (seeds 3, 5, 7 and 12 at both periods). The
chains start from every second edge of the slot round in turn, and the run fails if either kind
is missing after 64 chains. Seed 12 reaches both in 2 chains at 1.111 ns (slots 22, 11 and 0,
85 edges apart twice) and in 6 at 1.0 ns.
