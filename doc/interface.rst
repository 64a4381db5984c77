==============================================================================
Polkadot-EQ engine interface
==============================================================================

1. Ports
========

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.
Inputs enter on the west edge except ``clk``, which enters on the north
edge, and outputs leave on the east edge. The ports are listed below.

============  ====  =====  =====  ====================================================
Port          Dir   Width  Edge   Function
============  ====  =====  =====  ====================================================
clk           in    1      north  DSP clock, 943 ps (4 ns test clock in shift mode)
rst_n         in    1      west   Reset, active low, asynchronous to clk
in_valid      in    1      west   Beat valid. There is no backpressure
in_type       in    1      west   0 for samples, 1 for a configuration packet
in_data       in    80     west   Samples, or a configuration packet
out_valid     out   1      east   Beat valid
out_type      out   1      east   0 for symbols, 1 for a configuration reply
out_data      out   48     east   Soft symbols, or a configuration reply
scan_en       in    1      west   Scan shift enable and clock-gate test enable
scan_in       in    8      west   Scan chain inputs
scan_out      out   8      east   Scan chain outputs (tied low in the RTL)
============  ====  =====  =====  ====================================================

The pins of ``in_data`` and ``out_data`` follow their bit order along the
edge, bit 0 to the south.

2. Beats
========

2.1 Input beat
--------------

The input beat in a cycle is decoded as follows.

=========  ========  ===========================================================
in_valid   in_type   Beat
=========  ========  ===========================================================
0          any       Idle. ``in_type`` and ``in_data`` are ignored
1          0         Sample beat
1          1         Configuration packet (section 3)
=========  ========  ===========================================================

A sample beat carries two T/2-spaced samples per polarization, s0 on the
symbol centre and s1 half a symbol later. Each field below is a 10-bit two's
complement number.

=========  ===============
Bits       Field
=========  ===============
9:0        X s0 I
19:10      X s0 Q
29:20      X s1 I
39:30      X s1 Q
49:40      Y s0 I
59:50      Y s0 Q
69:60      Y s1 I
79:70      Y s1 Q
=========  ===============

2.2 Output beat
---------------

The output beat of the slot presented in cycle *n* is driven in cycle
*n* + 33, whatever the kind of slot.

==========  =========  ===========================================  ====================
out_valid   out_type   Beat                                         out_data
==========  =========  ===========================================  ====================
0           0          Idle slot, or a slot dropped by reset        all zero
1           0          Soft symbols of a sample beat                symbol fields below
1           1          Reply to a configuration packet              reply (section 3.3)
==========  =========  ===========================================  ====================

The soft symbol fields are 12-bit two's complement numbers, four times the
input LSB (the derotated symbol z of the Polkadot-EQ engine specification,
section 7.1).

=========  ===============
Bits       Field
=========  ===============
11:0       X I
23:12      X Q
35:24      Y I
47:36      Y Q
=========  ===============

Exactly one output beat leaves for each input slot, so where no internal
reset falls between them (section 5) the count of symbol beats out equals
the count of sample beats in (``symbols_per_beat`` = 1 once the pipeline has
drained).

3. Configuration
================

3.1 Packet
----------

A configuration packet is one beat with ``in_valid`` and ``in_type`` high. It
arrives in the slots that CD compensation leaves once per frame, and it is a
bubble in the symbol stream. Only the low byte is read.

=========  ==============================================
Bits       Field
=========  ==============================================
3:0        Opcode
7:4        Argument
79:8       Ignored
=========  ==============================================

3.2 Opcodes
-----------

The opcodes and their effects are listed below. A write takes effect at the
edge that ends cycle *n* + 1 for the packet presented in cycle *n*, and is in
force from cycle *n* + 2.

=======  ===========  ================================================================
Opcode   Name         Effect
=======  ===========  ================================================================
0        NOP          None
1        SET_STEP     Step size mu = argument (0 to 15). The LMS shift is mu + 8
2        TAP_RESET    All twelve taps load their initial values
3        FREEZE       LMS updates stop. Errors are still formed and the position
                      advances; TAP_RESET still loads the initial taps
4        RUN          LMS updates resume
5        TAP_READ     Reads one tap: argument bits 1:0 name the filter (0 XX, 1 XY,
                      2 YX, 3 YY), bits 3:2 the position (0 to 2)
6        PHASE_READ   Reads the phase index applied to the latest valid symbol
7        QUALITY_READ Reads the quality of the decision applied to the latest valid
                      symbol: its window's smallest sum and valid-symbol count.
                      Release 1.3 revisions only; release 1.2's base replies as a NOP
8 to 15  (reserved)   None, replied as a NOP
=======  ===========  ================================================================

After reset the step size is 4 and the taps run.

3.3 Reply
---------

Every packet is answered by one reply, in its own output slot 33 cycles
later. The reply echoes the packet's low byte.

=========  ==================================================================
Bits       Field
=========  ==================================================================
3:0        Opcode, as received
7:4        Argument, as received
39:8       Data, by opcode (below)
47:40      Zero
=========  ==================================================================

The data field depends on the opcode.

============  ======================================================================
Opcode        Data field (bits of out_data)
============  ======================================================================
TAP_READ      Tap I in 23:8 and tap Q in 39:24, as the tap stands in cycle *n* + 1.
              Position 3 reads zero
PHASE_READ    Phase index p = B x q + b in 14:8 (section 6.5 of the engine
              specification), zero above. After reset with no valid symbol yet, p = B x 0 + floor(B/2)
QUALITY_READ  Quality sum S* in bits 8 and up (W + 5 bits: 19:8 at B = 12, 15:8 at
              B = 24), zero up to bit 19; quality count N (0 to 32) in 25:20 at
              every B; zero above (section 6.6 of the engine specification). Both
              are those of the slot whose phase index PHASE_READ in the same
              cycle would read. After reset with no valid symbol yet, both are
              zero. Release 1.3 revisions only
Any other     Step size mu in 11:8 and the freeze bit in 12, as they stand in
              cycle *n* + 2 (after this packet's own effect), zero above
============  ======================================================================

4. Meeting requests
===================

Requests can meet on one tap or register. The outcome of each case is fixed
below.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1

   * - Case
     - Outcome
   * - TAP_RESET in the cycle whose edge writes an LMS update (the edge that
       ends cycle *n* + 1)
     - The reset wins. The taps hold their initial values and that update is
       lost. Updates at later edges apply normally.
   * - TAP_READ of a tap that an update writes at the edge ending cycle *n* + 1
     - The reply carries the value before that write.
   * - FREEZE between a slot's error and its tap write
     - The freeze bit in force in the cycle of the write decides. A FREEZE in
       slot *n* blocks every write at an edge that ends cycle *n* + 2 or later.
   * - SET_STEP between a slot's error and its tap write
     - The step size in force in the cycle of the write applies.
   * - Configuration packets in consecutive cycles
     - There is no minimum spacing. Each packet takes effect and is answered
       in its own slot, in order. Two writes to one register leave the later.
   * - A packet or sample beat in the first cycle after reset ends
     - It is accepted as usual if the internal reset is inactive in its cycle
       (section 3.2 of the engine specification).
   * - Beats while the internal reset is active
     - Ignored. No output, reply or tap change results from them.
   * - QUALITY_READ and PHASE_READ in consecutive cycles, either first
     - Both read the decision of one slot, the latest valid symbol before
       the first of them, so the phase index and the quality belong
       together. A packet that follows that symbol by 15 slots or fewer
       lies in its window and counts 0 in S* and N.
   * - QUALITY_READ in the first cycle after reset
     - Sum and count read zero, as no valid symbol has been decided.
   * - QUALITY_READ between a bubble and a symbol
     - It reads the decision of the latest valid symbol before it; bubbles
       hold the quality as they hold the phase.
   * - QUALITY_READ across a phase slip (q changes)
     - The sum and count are those of the same slot as the phase index read
       in that cycle; a slip changes neither the definition of S* nor N.
   * - A burst of QUALITY_READ packets
     - Each is answered in its own slot, and every reply reads the quality
       of the latest valid symbol before the burst. That symbol's window
       reaches 15 slots past it, so each packet among those 15 slots is a
       bubble in it and lowers N by one against a burst-free stream.

5. Reset at the ports
=====================

The output registers are reset. From the cycle after the first edge at
which the internal reset is active, and until the first slot accepted after
it reaches the output, ``out_valid``, ``out_type`` and ``out_data`` are zero.
A slot is dropped if the internal reset is active in any cycle from *n* to
*n* + 32, and its update is dropped if it is active in any cycle from *n* to
*n* + 37.
The minimum length of a reset pulse on ``rst_n`` is 3 cycles of ``clk``.
