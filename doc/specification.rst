ldet loop detector specification
================================

The loop detector ``ldet`` sits in the read channel of a hard-disk-drive SoC between the
front-end DSP and the timing and gain error detectors. The DSP delivers four equalized
8-bit samples per cycle at 900 MHz (3.6 GS/s). ``ldet`` returns, a fixed number of cycles
later, one soft decision per sample: a saturated 8-bit log-likelihood ratio (LLR) and a
6-bit soft symbol. The main iterative detector and its LDPC decoder are a separate
partition, and the SoC has one loop detector.

The detector is a sliding-window max-log soft-output detector on an 8-state trellis for a
four-tap partial-response target. The sample stream is cut into 32-sample windows, and the
windows are dealt round-robin to ``ENGINES`` identical engines (four in the planned build,
three in the lower-rate build). Each engine runs one sample per cycle. The block is hardened
as one flat ASAP7 macro of about 50,000 placed cells with six 64x64 SRAMs, signed off at
900 MHz at the SS corner.

The ports and registers are given in the interface description (``interface.rst``). This
document defines what the block computes, then how it is built.

Function
--------

Beat slots and windows
~~~~~~~~~~~~~~~~~~~~~~

Every ``core_clk`` edge at which the input register captures ``in_valid`` and ``in_data`` is
a beat slot. Slots are numbered from the end of core reset: slot 0 is the beat captured at
the fifth rising edge after ``core_rst_n`` is first sampled high (see Resets in the
interface description), and the slot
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

After a core reset both banks hold zero until a set is loaded. The levels in force for window
``k`` are therefore the set of the latest transfer whose ``SWITCH`` index is at most ``k``, or
all zeros if there is none since the core reset.

Implementation
--------------

The implementation sections (units, window schedule, SRAM use, floorplan and clocking) follow.

Module interfaces
~~~~~~~~~~~~~~~~~

Every module is SystemVerilog, one module per file in ``rtl/``, named as its file.


Conventions: active-high synchronous reset inputs named `reset` (already synchronized and registered by ldet_reset_sync); clock `clk`; no asynchronous resets anywhere (ASAP7 scan flops have none); no system tasks, no translate_off, no `ifdef` on a tool in RTL (assertions aside); no `initial` in RTL.

- `ldet_sync #(parameter int WIDTH = 1) (input logic clk, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);` two-flop synchronizer, no reset, first stage feeds only the second.
- `ldet_reset_sync (input logic clk, input logic reset_n, input logic scan_mode, output logic reset);` two-flop synchronizer (an ldet_sync) plus one register; `reset` is active high and synchronous to clk; with scan_mode high, reset = !reset_n directly (mux after the register). Timing: edge 0 = first edge that samples the pin at its new level; the domain's registers see the new reset value at edge 3.
- `ldet_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);` wraps the kit cell `ICGx1_ASAP7_75t_R` (pins ENA, SE, CLK, GCLK) as instance `u_cell`.
- `ldet_ram_64x64 (input logic clk, input logic read_enable, input logic [5:0] read_address, output logic [63:0] read_data, input logic write_enable, input logic [5:0] write_address, input logic [63:0] write_data);` wraps the kit macro `fakeregfile_64x64` as instance `u_macro` (macro pins: rclk, wclk, ren_in, wen_in, raddr_in[5:0], waddr_in[5:0], wdata_in[63:0], wmask_in[63:0] tied all ones, rdata_out[63:0]). Read data appears after the edge that captured read_enable and holds until the next read. A read and a write of the same address in one cycle is not allowed (the datapath must avoid it; the model returns the old word).
- `ldet_apb` (pclk domain): the APB3 slave and the register file of the interface description (doc/interface.rst), two-cycle transfers, decode and effect at the edge ending the setup phase (apb_sel high and apb_ready low), registered apb_rdata/apb_ready/apb_slverr. It holds the four shadow LEVEL registers (no reset) and the pclk side of the transfer state, or delegates the handshake to ldet_config; the split between ldet_apb and ldet_config is up to their author, but the core-domain interface below is fixed.
- `ldet_config` (both domains): the request/acknowledge four-phase handshake through ldet_sync in each direction, the core-domain copy register, the reload after core reset, LOADED, BUSY, CORE_RESET and DROPPED status crossings, SWITCH capture. Its core-domain ports, fixed:
    - `input logic core_clk, input logic core_reset`
    - `output logic levels_load` one-cycle pulse in the cycle after the copy register was loaded (copy happens in the first core cycle that sees the synchronized request while `bank_free` is 1 and no transfer is pending)
    - `output logic [127:0] levels` the copy register, level p in bits 8p+7:8p, stable from levels_load until the next copy
    - `input logic bank_free` from the datapath: 1 when a new set may be copied (the inactive bank has drained and no transfer is pending in the datapath)
    - `input logic switch_done` one-cycle pulse from the datapath when the new set took effect at a window boundary
    - `input logic [15:0] switch_window` index of the first window scored with the new set; stable from switch_done until the next switch_done
    - `input logic dropped` core-domain sticky DROPPED flag (cleared by core reset)
    - `input logic core_in_reset` = the core's registered reset, crossed to pclk for CORE_RESET (may simply be core_reset)
  After switch_done the core raises its acknowledge; the pclk side captures switch_window (qualified by the synchronized acknowledge) into SWITCH, drops the request; the core drops the acknowledge when it sees the request low; BUSY clears when the synchronized acknowledge is low.
- `ldet_tanh_table (input logic [5:0] index, output logic [4:0] value);` combinational, generated by model/gen_tanh_table.py (values in doc/specification.rst, Soft symbol).
- `ldet` top, parameter `int ENGINES = 4` (legal 3 or 4), ports exactly as doc/interface.rst lists (scan_out tied to zero in RTL; scan_in read by nothing in RTL; the chains are stitched in layout). Instance names: `u_core_reset` and `u_apb_reset` (ldet_reset_sync), `u_apb`, `u_config`, engines as `g_engine[E].u_engine` (each with forward-metric SRAM `u_forward_ram`), sample buffers `g_pair[P].u_sample_buffer` (with `u_ram`), output stage `u_output`.
