ldet interface
==============

``ldet`` has a sample port and a soft-decision port on ``core_clk``, an APB3 port on ``pclk``,
and scan ports. The two clocks are asynchronous. Everything here is seen at the block's pins,
and the cycle numbers count rising edges of the clock named.

The soft-decision port stays at zero after a core reset until a level set is in force, and ID
reads version ``0x03``, as in release 3.2, which brought that gate. Release 4.0 lowers the
power of both blocks and changes nothing seen at the pins, so it also reads ``0x03``. Release
4.1 changes only what the block does when both resets overlap (Both resets), and reads
``0x03`` too. Release 3.1 has release 3.0's function without the gate, and release 3.0 release 2.0's with ``ldet3``
added.

This description covers release 2.0, which has release 1.1's ports, registers and timing in
cycles at both of its clock grades, 900 MHz and 1,000 MHz. Release 1.1 added one register to
release 1.0, SCALE, with which firmware scales the LLR magnitude before the soft-symbol table,
and a new version number in ID, which release 2.0 keeps. Release 1.0 has no SCALE, refuses
address ``0x020`` like every other unmapped address, and forms every soft symbol as the later
releases do with SCALE at 0.

Ports
-----

========================= ===== ======= ========== ==============================================
port                      dir   width   clock      function
========================= ===== ======= ========== ==============================================
``core_clk``              in    1                  core clock, 900 or 1,000 MHz by grade
``core_rst_n``            in    1       async      core reset, active low
``in_valid``              in    1       core_clk   beat valid
``in_data``               in    32      core_clk   four samples, lane ``l`` in bits ``8l+7:8l``
``out_accept``            out   1       core_clk   the slot two edges later is accepted
``out_valid``             out   1       core_clk   soft decisions valid
``out_llr``               out   32      core_clk   four LLRs, lane ``l`` in bits ``8l+7:8l``
``out_soft``              out   24      core_clk   four soft symbols, lane ``l`` in ``6l+5:6l``
``pclk``                  in    1                  APB clock, 100 MHz
``presetn``               in    1       async      APB reset, active low
``apb_sel``               in    1       pclk       APB3 PSEL
``apb_enable``            in    1       pclk       APB3 PENABLE
``apb_write``             in    1       pclk       APB3 PWRITE
``apb_addr``              in    12      pclk       byte address, bits 1:0 ignored
``apb_wdata``             in    32      pclk       write data
``apb_rdata``             out   32      pclk       read data
``apb_ready``             out   1       pclk       APB3 PREADY
``apb_slverr``            out   1       pclk       APB3 PSLVERR
``scan_en``               in    1                  scan shift enable
``scan_mode``             in    1                  test mode: reset synchronizers bypassed
``scan_in``               in    8                  scan chain inputs
``scan_out``              out   8                  scan chain outputs
========================= ===== ======= ========== ==============================================

Lane 0 of a beat is its oldest sample. Every output is driven by a register.
``scan_en`` and ``scan_mode`` are low in functional operation.

Sample and soft-decision ports
------------------------------

The sample port has no back-pressure. The input register captures ``in_valid`` and
``in_data`` at every ``core_clk`` edge, and each accepted edge is one beat slot (the
specification, Beat slots and windows). ``out_accept`` is high after edge ``n`` exactly when
the slot captured at edge ``n + 2`` is accepted. With four engines it is high at all times
outside core reset. With three engines it follows the 32-slot pattern, for example:

=============================== ====== ====== ====== ====== ====== ======
edge                            n      n+1    n+2    n+3    n+4    n+5
=============================== ====== ====== ====== ====== ====== ======
slot captured at this edge      5      6      7      8      9      10
accepted                        yes    yes    yes    no     no     no
``out_accept`` after this edge  yes    no     no     no     yes    yes
=============================== ====== ====== ====== ====== ====== ======

A beat captured at edge ``n`` in an accepted slot leaves at edge ``n + LATENCY``
(87 with four engines, 90 with three): after that edge ``out_valid`` equals the beat's
``in_valid``, and ``out_llr`` and ``out_soft`` hold its four soft decisions. In every other
cycle all three are zero. A beat with ``in_valid`` high in an idle slot is dropped and sets
``DROPPED``. From release 1.1 on, ``out_soft`` also depends on the scale in force for the
beat's window (see SCALE below), while ``out_llr`` does not.

The port stays zero from a core reset until the first beat of the first window scored with a
set transferred since that reset (from release 3.2 on), because until then the engines work
with the zero levels that the reset left. Beats before that window leave as zero, with
``out_valid`` low, at their usual edge. The window is the one that SWITCH numbers after the
transfer, except when an APB reset withdrew that transfer's acknowledge: SWITCH then reads 0,
and the port still opens at the switch. A LOAD held across the core reset switches in window 2
with four engines and window 1 with three; the automatic reload of a LOADED set switches in
window 4 or 5 with four engines and window 3 or 4 with three; with LOADED clear the port stays
zero until firmware's first LOAD. An APB reset alone leaves the port as it is, since the core
keeps its levels.

APB port
--------

The APB slave has registered outputs and no wait states. It decodes and carries out a
transfer at the edge that ends the setup phase (``apb_sel`` high, ``apb_ready`` low), and
answers in the access phase with ``apb_ready`` high, ``apb_rdata`` and ``apb_slverr``. Every
transfer therefore takes two ``pclk`` cycles. ``apb_enable`` is not read, so an access phase
left open across an APB reset is answered once the reset ends and the bus never hangs.
``apb_rdata`` and ``apb_slverr`` are zero whenever ``apb_ready`` is low, ``apb_rdata`` is zero
for writes and for refused transfers, and a refused transfer has no effect. Bits 1:0 of
``apb_addr`` are ignored.

Registers
~~~~~~~~~

======= ========== ====== =====================================================================
offset  name       access contents
======= ========== ====== =====================================================================
0x000   ID         RO     ``0x4C44`` in bits 31:16, version in 15:8, ``ENGINES`` in 7:0
0x004   CONTROL    WO     bit 0 LOAD: write 1 to transfer the levels to the core; bits 31:1 are
                          ignored; reads as 0
0x008   STATUS     RO     bit 0 BUSY, bit 1 CORE_RESET, bit 2 DROPPED, bit 3 LOADED; bits 31:4
                          read as 0
0x00C   SWITCH     RO     bits 15:0 index, modulo 65,536, of the first window scored with the
                          latest set; bits 31:16 read as 0
0x010   LEVEL0     RW     levels 0 to 3, level ``4m + i`` in bits ``8i+7:8i``
0x014   LEVEL1     RW     levels 4 to 7
0x018   LEVEL2     RW     levels 8 to 11
0x01C   LEVEL3     RW     levels 12 to 15
0x020   SCALE      RW     from release 1.1: bits 1:0 soft-symbol scale, reset value 0; bits
                          31:2 read as 0
======= ========== ====== =====================================================================

The version field of ID reads ``0x01`` in release 1.0, ``0x02`` in releases 1.1 to 3.1 and
``0x03`` from release 3.2 on.

Level ``p`` is the reference level of branch label ``p`` (the specification, Trellis).

SCALE is the only word mapped above ``0x01C``. Bits 1:0 of ``apb_addr`` are ignored, so
``0x020`` to ``0x023`` all reach it, while ``0x024`` and every higher address stay unmapped. A
write stores ``apb_wdata[1:0]`` and ignores the other bits. SCALE weights the LLR before the
soft-symbol table:

======= ==========================================
SCALE   soft symbol
======= ==========================================
0       release 1.0's, LLR weight 1
1       LLR weight 2
2       LLR weight 4
3       LLR weight 1/2
======= ==========================================

The specification, Soft-symbol scale, gives the exact table index for each value and a worked
example. SCALE is a shadow register like the LEVEL registers. It takes effect only through a
level transfer, which copies it with the levels, and a read returns the value written, not the
scale in force in the core.

=============== ===============================================================================
STATUS bit      meaning
=============== ===============================================================================
BUSY            a level transfer is in progress: from an accepted LOAD (or a reload after a core
                reset) until the core has switched banks and the handshake has closed
CORE_RESET      the core is in reset, as the ``pclk`` side sees it through its synchronizer
DROPPED         a beat was offered in an idle slot since the last core reset (three engines)
LOADED          a LOAD has been accepted since the last APB reset
=============== ===============================================================================

``SWITCH`` is updated when the core acknowledges a transfer, which is before BUSY falls, so
it is valid for the latest transfer once BUSY reads 0. It resets to zero with ``presetn``.
The shadow level registers have no reset. SCALE is cleared by an APB reset (see APB reset
alone). A write of CONTROL with bit 0 clear, and a read of CONTROL, are answered OKAY and do
nothing.

CORE_RESET passes a two-flop synchronizer and one more register, so it changes three ``pclk``
edges after the core's own reset register. DROPPED is set at the ``core_clk`` edge that
captures the beat and passes a two-flop synchronizer. Neither
is cleared by an APB reset, because both follow the core.

Refused transfers
~~~~~~~~~~~~~~~~~

A transfer gets ``apb_slverr`` and has no effect when:

* its address is not in the table above (from release 1.1 every address above ``0x023``, in
  release 1.0 every address above ``0x01F``);
* it writes ID, STATUS or SWITCH;
* it writes a LEVEL register, or SCALE, while BUSY is 1;
* it writes CONTROL with LOAD set while BUSY or CORE_RESET is 1.

Level transfer
--------------

A LOAD that is accepted sets BUSY and LOADED and raises a request towards the core. The core
copies all four shadow level registers, and from release 1.1 SCALE with them, in the first
``core_clk`` cycle that sees the synchronized request while its inactive bank is free. It
broadcasts the levels to the inactive bank of every engine and switches banks at the next
window boundary. It then records the index of the first window scored with the new set and
raises its acknowledge. The ``pclk`` side captures the index into SWITCH, drops the request,
and clears BUSY once the acknowledge has fallen again. The inactive bank becomes free only when
the last window scored with it has left the engines, so a LOAD that follows a switch closely
waits inside the handshake, and BUSY stays high for at most 250 ns, or until at most 250 ns
after the end of a core reset that holds the request.

Because level and SCALE writes are refused while BUSY is high, the shadow registers never
change while the core may copy them. Firmware therefore writes the LEVEL registers and SCALE,
in any order, and then LOAD.

From release 1.1 the scale changes with the levels. Every soft symbol of a window scored with
a set uses that set's scale, starting with the window numbered in SWITCH. The windows of the
previous set that are still on their way to the output keep the previous scale, even when the
next set has already been copied. The scale in force for window ``k`` is therefore the SCALE
value of the latest transfer whose SWITCH index is at most ``k``, or 0 if there is none since
the core reset.

Resets
------

Each reset pin is synchronized into its own clock domain by two flip-flops and one more
register, and applied synchronously. Counting edge 0 as the first edge of the domain's clock
that samples the pin at its new level, the domain's registers are reset at edge 3 when the pin
falls, and run again from edge 3 when it rises. Each reset must stay low for at least 40 ns
(four ``pclk`` cycles, and 36 ``core_clk`` cycles at 900 MHz or 40 at 1,000 MHz), so that the
other domain sees it through its own synchronizer and every handshake in flight has closed.
With ``scan_mode`` high the pins reset the registers directly, without the synchronizer, so a
domain is in reset from its first clock edge after its pin falls.

Core reset alone
~~~~~~~~~~~~~~~~

From edge 3 after ``core_rst_n`` falls, the core drops every beat in flight, holds
``out_accept``, ``out_valid``, ``out_llr`` and ``out_soft`` at zero, ignores ``in_valid``,
clears both level banks, sets its scale to 0 (from release 1.1), clears DROPPED and drops its
acknowledge. Slot 0 is the beat captured at edge 5 after ``core_rst_n`` rises, and its soft
decisions leave ``LATENCY`` cycles later. The beats captured at edges 3 and 4 fall in no slot.
They are ignored and do not set DROPPED.

The ``pclk`` side shows the reset in CORE_RESET once its synchronizer sees it, and refuses LOAD
from then until CORE_RESET falls. A request that is already raised is not cancelled: the core
serves it when its reset ends. When CORE_RESET falls and LOADED is set, the ``pclk`` side
raises a request by itself at the same edge, so BUSY already reads 1 when CORE_RESET first
reads 0, and the core copies the shadow registers, SCALE included, again. After a core reset
the levels and scale in force are therefore the shadow registers' contents from the ``SWITCH``
window of that reload on, and zero before it. SCALE keeps its value through a core reset, as
the LEVEL registers do. LEVEL and SCALE writes are accepted while CORE_RESET is 1 and BUSY is
0, and the reload copies them. With LOADED set, a write whose setup phase ends after CORE_RESET
has fallen meets BUSY at 1 and is refused until the reload has finished, as in any other
transfer.

APB reset alone
~~~~~~~~~~~~~~~

From edge 3 after ``presetn`` falls, the APB slave answers no transfer (``apb_ready`` stays
low), and BUSY, LOADED, the request and SWITCH clear. A request that the core has not yet
copied is withdrawn. One that it has copied is served in full, so the engines hold either the
whole new set or the whole old one, and never a mix.

SCALE clears at edge 3 when no request is raised, and otherwise at edge 4, one edge after the
request, because the core may still be copying the set just after the request falls. The core
therefore never copies a set whose scale was cleared under it. Because the reset lasts at
least four ``pclk`` cycles, SCALE always reads 0 afterwards. The LEVEL registers keep their
contents, and the core keeps the levels and scale in force. A LOAD after the reset that is not
preceded by a SCALE write therefore transfers scale 0.

The first transfer whose setup phase ends at edge 3 after ``presetn`` rises is answered
normally, and this holds for SCALE as for every other register.

Both resets
~~~~~~~~~~~

With both resets applied, whichever falls first, the core starts with zero levels and scale 0,
and SCALE reads 0. LOADED is clear, so nothing is reloaded, and a request that was raised when
the resets arrived is withdrawn. Firmware writes the four LEVEL registers, SCALE if it
needs a scale other than 0, and LOAD after CORE_RESET has fallen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - level write, SCALE write or LOAD while BUSY
     - refused with ``apb_slverr``, no effect
   * - SCALE written in the same sequence as the LEVEL writes and LOAD
     - transferred with that LOAD when written before it; refused when written after it,
       because BUSY is then 1, so it must be written again once BUSY has fallen
   * - LEVEL or SCALE write in the transfer whose setup phase ends at the edge where
       CORE_RESET falls and the reload is raised
     - accepted, because BUSY was still 0, and the reload copies the new value
   * - LOAD while CORE_RESET
     - refused with ``apb_slverr``, no effect
   * - LOAD accepted just before a core reset
     - the request stays raised, or the reload is made, and the core copies the set after its reset
   * - LOAD and core reset release on one edge
     - LOAD is refused if CORE_RESET was still 1 at that edge, else accepted; with LOADED set, exactly one request reaches the core
   * - APB reset during a LOAD transfer
     - either no request was raised, or the core copies the whole set; SWITCH then reads 0
   * - second LOAD just after BUSY falls
     - accepted; the core waits until its inactive bank is free, so BUSY stays high longer
   * - LOAD just after an APB reset that withdrew a request the core had already copied
     - accepted; the core first finishes the copied set without acknowledging it, then copies the new one, so BUSY stays high longer
   * - beat offered in an idle slot (three engines)
     - dropped, DROPPED set, its output cycle is zero
   * - next set copied while the windows of the previous set are still leaving
     - those windows keep the previous scale, and the new scale starts at the SWITCH window
   * - APB reset while a request is raised
     - SCALE clears one edge after the request, and the core copies either the whole set with
       the scale that was written, or nothing
   * - both resets released in either order
     - the core runs with zero levels and scale 0 until a LOAD
