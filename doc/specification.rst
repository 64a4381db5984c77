==============================================================================
Polkadot-EQ engine specification
==============================================================================

1. Design
=========

The engine is the joint 2x2 MIMO equalizer and carrier recovery for one
digital subcarrier of a coherent DSP. It takes the sample stream from CD
compensation on its west edge, two T/2-spaced samples per polarization per
clock, and drives derotated 64-QAM soft symbols to the demapper on its east
edge, one symbol per polarization per clock at 1.06 GHz (943 ps). The chip
carries 16 copies. The engine is one flat hard block, ``eq_engine``, in ASAP7
with 18 single-port SRAMs.

A butterfly of four complex 3-tap FIRs equalizes the two polarizations. A
blind phase search (BPS) rotates both equalized symbols by ``BPS_PHASES``
test phases spread over one quadrant, slices them to 64-QAM and keeps a
32-clock sliding sum of distances for every test phase. The phase with the
smallest sum is unwrapped over quadrants and drives the derotator and the
output slicer. The LMS error is formed after derotation, rotated back by the
same phase and applied to one tap position of all four filters each clock.

The pipeline never stalls. Every stage advances each clock and carries a
valid bit. An idle beat or a configuration beat is a bubble that reaches the
output as a beat with ``out_valid`` low or as a configuration reply.

The port list, the configuration packets and every outcome seen at the ports
are given in the Polkadot-EQ interface specification. This document gives the
function, the number formats and the cycle timing that the reference model
(``model/``) follows bit for bit.

2. Notation
===========

The following conventions are used throughout.

============================  ==================================================
Notation                      Meaning
============================  ==================================================
slot *n*                      the beat presented on the input ports in clock cycle *n*
cycle *n* + *k*               the *k*-th cycle after slot *n* was presented
``>>>``                       arithmetic shift right (floor division by a power of two)
round_k(v)                    (v + 2^(k-1)) >>> k
sat_m(v)                      v clamped to [-(2^(m-1) - 1), 2^(m-1) - 1] (symmetric)
clamp(v, a, b)                v limited to the range a to b
B                             ``BPS_PHASES``, the number of test phases (12 to 24)
W                             floor(84 / B), the width of a quantized distance
============================  ==================================================

A complex value is written I + jQ. Every value is a two's complement integer.

3. Clock, reset and modes
=========================

3.1 Clock
---------

There is one clock, ``clk``. Every register of the engine and every SRAM is
clocked on its rising edge.

======  ==============  ================  ===================================
Mode    Period on clk   Case analysis     Purpose
======  ==============  ================  ===================================
func    943 ps          ``scan_en`` = 0   Function and scan capture
shift   4.0 ns          ``scan_en`` = 1   Scan shift at 250 MHz
======  ==============  ================  ===================================

``clk`` may stop at either level. The engine is fully synchronous, so it
holds its state while the clock is stopped and carries on exactly where it
left off when the clock restarts; ``rst_n`` takes effect at the rising edges
that follow (section 3.2).

3.2 Reset
---------

``rst_n`` is active low and asynchronous to ``clk``. It passes through a
two-flop synchronizer (``eq_reset_sync``). The synchronizer output, called
the internal reset below, is active in cycle *t* + 2 when ``rst_n`` is low at
the rising edge that ends cycle *t*. Every register with a reset value is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.

An edge at which the internal reset is active clears, in that one edge:

* every valid bit and request flag of the pipeline,
* the 32-clock window sums, the unwrap's previous index and quadrant count,
* the taps, to their initial values (section 8.1), and the round-robin tap position,
* the FIR history and the held older sample of the delayed samples,
* the configuration registers (step size 4, run),
* the write pointers and fill counters of every delay line.

Feed-forward datapath registers have no reset. Their contents are harmless,
because the valid bits travel with them and every output is forced to zero
on a beat whose valid bit is low. SRAM contents are never cleared. The fill
counter of each delay line forces its read data to zero until the first word
written after reset comes out, which is the line's own delay, so no SRAM
word written before the reset reaches a window sum, an output or a tap.

A gated register bank with a reset value has its clock enabled while the
internal reset is active (gate enable = load enable or reset).

A beat presented in cycle *n* is accepted only when the internal reset is
inactive in cycle *n*. A beat whose slot is still in the pipeline at an edge
where the internal reset is active is dropped: it produces no output beat,
no reply and no tap update.

**Minimum reset length.** ``rst_n`` must be held low for at least 3 cycles
of ``clk``. One rising edge that samples ``rst_n`` low cleanly is enough to
assert the internal reset for one cycle, and that one cycle clears every
valid bit and every register that feeds back on itself, because all of them
are reset directly and none waits for a pipeline to flush. The delay lines
need no flush cycles, since their fill counters restart with the reset. The
two further cycles cover an edge at which the synchronizer's first stage may
resolve either way, at the start and at the end of the pulse. The first beat
accepted after ``rst_n`` rises is the one presented in the second full cycle
after the rise (cycle *t* + 2 when ``rst_n`` rises during cycle *t*).

3.3 Scan
--------

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are declared in the RTL
with ``scan_out`` tied low. Every flop is replaced by a scan flop and eight
chains are stitched after placement. From then on each ``scan_out`` bit is
driven by the last flop of its chain, so its value is defined only in scan
shift. ``scan_en`` is also the test enable of
every clock gate.

Shift loads every flop from the chains, so the pipeline, the window sums,
the taps and the configuration registers hold arbitrary values afterwards. A
reset (section 3.2) must follow scan shift before functional traffic.

4. Number formats
=================

Every datapath value is given below with its width and its scale.

=============================  =======  ============================================
Value                          Bits     Scale
=============================  =======  ============================================
Input sample I, Q              10       input LSB
Equalized symbol y I, Q        10       input LSB, sat_10 (range -511 to 511)
Tap h I, Q                     16       unity = 4096, clamp(-32768, 32767)
FIR coefficient t I, Q         12       h >>> 4, unity = 256
Test-phase constant C_b, S_b   10       unity = 256
Rotated symbol r I, Q          11       input LSB
Quantized distance d           W        see section 6.3
Window sum S_b                 W + 5    sum of 32 distances
Phase index p                  7        p = B x q + b, 0 to 4B - 1
Derotated symbol z I, Q        12       input LSB / 4, sat_12 (range -2047 to 2047)
Error e I, Q                   9        LSB of z, clamp(-255, 255)
Rotated-back error g I, Q      10       LSB of z
LMS product                    21       g x conj(u), before the step shift
=============================  =======  ============================================

The 64-QAM levels are -7, -5, -3, -1, 1, 3, 5 and 7 times 32 in the input
LSB, so that the decision regions are 64 LSB wide.

5. FIR butterfly
================

Each input beat holds two samples per polarization, s0 on the symbol centre
and s1 half a symbol later. The filter input of a valid slot *n* is

* u[0] = s1 of slot *n* (newest),
* u[1] = s0 of slot *n* (centre tap),
* u[2] = s1 of the last valid sample slot before *n* (the FIR history),

for each polarization (u_X and u_Y). The history is 0 after reset and loads
only on valid sample beats. The four filters are h_XX, h_XY (Y into X),
h_YX (X into Y) and h_YY, each with three taps k = 0, 1, 2. With
t = h >>> 4 and complex products,

    acc_X = sum over k of  t_XX[k] x u_X[k] + t_XY[k] x u_Y[k]

    acc_Y = sum over k of  t_YX[k] x u_X[k] + t_YY[k] x u_Y[k]

    y = sat_10(round_8(acc)) on I and Q separately.

The taps used for slot *n* are the tap registers' values in cycle *n* + 1.

Each complex product t x u, with t = c + jd and u = a + jb, is formed in
three multiplications,

    (t x u)_I = a(c + d) - d(a + b),   (t x u)_Q = a(c + d) + c(b - a)

and every product is exact, so the sums above are unchanged. The pre-adds
are registered in the cycle before the products, so that no pre-adder
shares a stage with a multiplier. The sum and difference of each new
sample are formed from the input port beside the input register, those of
the older sample load with the FIR history, and the sum c + d of each
coefficient is written with its tap at the same edge.

6. Blind phase search
=====================

6.1 Test phases
---------------

Test phase b (0 to B - 1) is theta_b = (b + 0.5 - B/2) x (pi/2) / B. Its
constants are C_b = round(256 cos theta_b) and S_b = round(256 sin theta_b),
rounded to nearest with ties away from zero. Rotation by -theta_b is

    r_I = round_8(y_I x C_b + y_Q x S_b)

    r_Q = round_8(y_Q x C_b - y_I x S_b)

Phases b and B - 1 - b have opposite angles, so C is the same for both and
S differs only in sign. Each such pair is built as one rotator, which forms
the four products y_I x C, y_Q x C, y_I x |S| and y_Q x |S| once and adds or
subtracts them for each phase. The sums are exact before the rounding, so
each phase's r_I and r_Q are those above. The middle phase of an odd B has
an angle of 0 and a rotator of its own.

6.2 Slicing
-----------

The 64-QAM decision of a value v in the input LSB is
dec(v) = clamp(64 x floor(v / 64) + 32, -224, 224), and its error is
eps(v) = clamp(v - dec(v), -32, 32).

6.3 Distance
------------

The joint distance of test phase b for one slot is the sum over both
polarizations of eps(r_I)^2 + eps(r_Q)^2 (at most 4096). It is quantized to

    d_b = min(2^W - 1, D_b >>> (9 - W))

so that every width saturates near D = 512. The distance of a slot that is
not a valid symbol is 0. The value added to a window sum is exactly the value
written to the distance line.

6.4 Window sums
---------------

Each clock, S_b = S_b + d_b(new) - d_b(32 clocks earlier). The sum that
decides slot *m* therefore covers the distances of slots *m* - 16 to
*m* + 15, counted in clocks, whether or not they are valid symbols. Slots
before the last reset count as 0.

6.5 Minimum and unwrap
----------------------

For every slot the index b* of the smallest S_b is found, the lowest index on
a tie. The unwrap keeps the previous index b_prev and the quadrant count q
(modulo 4). On a slot that is a valid symbol only:

* if 2 x (b* - b_prev) > B, then q = q - 1,
* if 2 x (b_prev - b*) > B, then q = q + 1,
* b_prev = b*.

On every other slot both are held, so a bubble carries the held phase. The
phase index of a slot is p = B x q + b_prev after this step. After reset,
q = 0 and b_prev = floor(B / 2).

6.6 Quality of the decision
---------------------------

This section holds for the revisions of release 1.3 (section 14). On every
valid symbol slot *m*, with b_prev and q, the engine also keeps

* the quality sum S*, the smallest window sum S_b* of section 6.4 that
  decided slot *m* (W + 5 bits), and
* the quality count N, the number of valid symbols among the slots *m* - 16
  to *m* + 15 of that window (0 to 32, 6 bits).

Bubbles, configuration slots and slots before the last reset count 0 in the
sums and are not counted in N, so S* / N is the mean distance of the
window's valid symbols, and N = 0 means no measurement. On every other slot
both are held. After reset, S* = 0 and N = 0. The opcode ``QUALITY_READ``
of the interface specification reads both, for the same slot whose phase
index ``PHASE_READ`` reads. A read is itself a bubble, and it lies within
the window of the symbol that it reports whenever it follows that symbol by
15 slots or fewer, so a reply carries N of 31 at most although the count
reaches 32 inside the engine.

7. Derotator, slicer and error
==============================

7.1 Derotation
--------------

The symbol of slot *n* is first turned by the quadrant, w = (-j)^q x y:

===  ===========  ===========
q    w_I          w_Q
===  ===========  ===========
0    y_I          y_Q
1    y_Q          -y_I
2    -y_I         -y_Q
3    -y_Q         y_I
===  ===========  ===========

and then by the fine phase of b = b_prev:

    z_I = sat_12(round_6(w_I x C_b + w_Q x S_b))

    z_Q = sat_12(round_6(w_Q x C_b - w_I x S_b))

z is the soft symbol on ``out_data``.

7.2 Output slicer and error
---------------------------

The decision in the LSB of z is D(v) = clamp(256 x floor(v / 256) + 128,
-896, 896), and the error is e = clamp(D(z) - z, -255, 255) on I and Q.

7.3 Error rotated back
----------------------

The error is turned back by the same phase, first by the fine phase,

    g'_I = round_8(e_I x C_b - e_Q x S_b)

    g'_Q = round_8(e_Q x C_b + e_I x S_b)

and then by the quadrant, g = j^q x g':

===  ===========  ===========
q    g_I          g_Q
===  ===========  ===========
0    g'_I         g'_Q
1    -g'_Q        g'_I
2    -g'_I        -g'_Q
3    g'_Q         -g'_I
===  ===========  ===========

8. Tap bank and LMS
===================

8.1 Taps
--------

There are twelve complex taps, h_XX, h_XY, h_YX and h_YY at positions 0, 1
and 2. Their initial value, loaded by reset and by the tap reset opcode, is
4096 + j0 for h_XX[1] and h_YY[1], and 0 for the other ten.

8.2 Update
----------

A round-robin position k (0, 1, 2) names the taps that the error of a slot
updates. It is 0 after reset and advances, after its use, on every slot that
is a valid symbol, so a regular pattern of gaps cannot starve one position.
For a valid symbol slot *n* with rotated-back errors g_X and g_Y and the
samples u_X[k] and u_Y[k] of that same slot (section 5),

    delta_oi = g_o x conj(u_i[k])     for o, i in {X, Y}

    delta_I = g_I x u_I + g_Q x u_Q,   delta_Q = g_Q x u_I - g_I x u_Q

    h_oi[k] = clamp(h_oi[k] + round_s(delta), -32768, 32767),  s = mu + 8

on I and Q separately, where mu is the step size (0 to 15). The write takes
place at the edge that ends cycle *n* + 37, and it uses the step size and the
freeze bit in force in cycle *n* + 37. It is skipped while frozen, and it is
discarded when a tap reset loads the initial taps at the same edge. The
position advances whether or not the write is skipped.

From their initial values at the default step size, the taps acquire a
polarization rotation of up to 5.5 degrees. Between 5.5 and 8 degrees a
few streams in a hundred are not acquired. The crosstalk of the outer
64-QAM level (7, with levels 2 apart) is 7 sin(theta), which reaches half
the level spacing at about 8 degrees, and the decision-directed update then
follows wrong decisions. In the reference model at B = 12, over 20,000
symbols of a pure rotation with a random carrier phase, 200 of 200 streams
were acquired at each of 5.0, 5.5 and 6.0 degrees, 99 of 100 at 6.5
degrees and 94 of 100 at 7 degrees (run r54); rotations of 8 to 15 degrees
were acquired in none of 40 streams, and at 8 degrees one of three streams
of 80,000 symbols locked (run r51).

After a loss of signal the taps may not find the lock again, and a
TAP_RESET restarts acquisition. After 30,000 beats of noise alone at 5
degrees of rotation, the decisions recovered in 3 of 3 streams with a
TAP_RESET before the signal returned and in 1 of 3 without one (run r51).

9. Pipeline and timing
======================

9.1 Stage timing
----------------

The cycle in which each register stage holds slot *n* is fixed as below. The
model and the bench depend on the cycles marked with a star; the others may
move between rows as long as the starred ones hold.

==========================================  =========  =================
Stage                                       Clocks     Holds slot n in
==========================================  =========  =================
Input register                              1          *n* + 1 (*)
FIR products, sums and rounding             4          *n* + 5
Broadcast to the rotators                   1          *n* + 6
Constant rotation                           2          *n* + 8
Slicing, distance and quantizing            2          *n* + 10
Running sum                                 1          *n* + 11
Half window (15 later symbols)              15         *n* + 26
Argmin                                      2          *n* + 28
Quality sum and count (section 6.6)         1          *n* + 29
Unwrap                                      1          *n* + 29
Derotation                                  2          *n* + 31
Slicing and error                           1          *n* + 32
Output register                             (1)        *n* + 33 (*)
Error rotated back                          2          *n* + 34
Error carried west                          1          *n* + 35
LMS product                                 2          *n* + 37
Tap write                                   1          *n* + 38 (*)
Older T/2 sample of the same update         1
Total, adaptation loop                      39
==========================================  =========  =================

The output register is not part of the loop. The loop count follows the
plan's way of counting: one clock for each register from the input register
to the tap register, 38 for the newest sample of a slot, and one more for
the older T/2 sample, which entered with the slot before. It must stay at 44
clocks or fewer, because the tracking bandwidth was set with it.

The consequences seen at the ports are:

* the output beat of slot *n* is on ``out_*`` in cycle *n* + 33,
* the taps that filter slot *m* include the updates of every valid symbol
  slot up to *m* - 37, and of none after it,
* a tap readback in slot *n* returns the tap as it is in cycle *n* + 1,
* a configuration write in slot *n* is in force from cycle *n* + 2.

9.2 Delay lines
---------------

Three kinds of delay line meet the data with its phase or its error. Each
is a pair of single-port SRAMs interleaved by address parity
(``eq_delay_line``).

======  ==================  ===========================  =====================  ========
Lines   SRAMs               Word                         From, to               Delay
======  ==================  ===========================  =====================  ========
4       8 x fakeram7_64x21  20-bit sample, valid bit     input register to LMS  34
2       4 x fakeram7_64x21  20-bit symbol or request,    FIR output to          24
                            marker bit                   derotator
3       6 x fakeram7_64x28  B distances of W bits        distance to window     32
                            (at most 84 bits)            sum
======  ==================  ===========================  =====================  ========

A word is written every clock at the write pointer, which advances every
clock, and the read address issued in the same clock is the write pointer
less an odd number K. The write and the read of one clock therefore fall in
different banks, and each bank makes one access a clock. The SRAM registers
its read, so a word written in cycle *t* is on ``rd_out`` in cycle
*t* + K + 1, an even delay. A line whose delay is odd adds one register. The
output mux selects on the read parity registered with the read. Every line
has a fill counter that forces its read data to zero for the line's delay
after reset.

The symbol lines carry the X and Y symbols of a slot. The X word's marker is
the symbol valid bit. For a configuration slot the two 20-bit fields carry
the request (opcode, argument and 32 bits of captured data) and the Y word's
marker is the request flag.

10. Sizing
==========

``BPS_PHASES`` (B) is the sizing parameter, 12 to 24. It sets the number of
rotators (B / 2, rounded up), the distance width W = floor(84 / B), the
window-sum width W + 5 and the argmin tree. The throughput is one symbol per polarization per clock
at every B.

The first synthesis counted 106,684 logic cells at 16 phases and 99,094 at
12, against the planned 52,000. No value from 12 to 24 comes near the plan,
so B is set to 12, the value whose count is nearest.

11. Floorplan and power grid
============================

11.1 Outline
------------

The die is exactly twice as wide as it is tall, and the core sits inside it
with an x margin twice the y margin, so the core is 2:1 as well. The core
area is the synthesized standard-cell and macro area at 50% utilization,
rounded to whole rows (0.270 um) and sites. The outline was last computed
from the 12-phase synthesis of section 10, as listed below. The RTL is
frozen at commit fe3fdbf, and this outline is fixed with it. From the
freeze on, every RTL change names its reason (a report, a review finding or
a failing test), and the outline moves only with a new freeze. The power
changes of release 1.2 reduce the standard cells to 11,540.7 um2 in the
same core, a starting utilization of 46.2%.

======================  ================================================
Item                    Value
======================  ================================================
Standard cells          12,508.9 um2 (synthesis)
Macros                  18 SRAMs, 1,267.2 um2
Core                    235.440 x 117.720 um (436 rows)
Margins                 2.160 um in x, 1.080 um in y
Die                     239.760 x 119.880 um, aspect 2.000
Starting utilization    49.7%
======================  ================================================

11.2 Regions and macros
-----------------------

The core is divided along the data flow into three regions, sized by the
synthesized cell area of their units and not fenced. The west region holds
the ingress, the FIR, the tap bank and the eight sample-delay SRAMs (58.5%
of the core width), the centre the rotators, the window sums and the six
distance SRAMs (27.7%), and the east the four symbol-delay SRAMs, the
argmin and unwrap, the derotator and the egress (13.9%). The shares follow
each synthesis; these are those of the paired rotators and the FIR with
registered pre-adds.

The SRAMs sit flush with the north and south core edges, half of each group
on each edge. The 64x21 SRAMs stand in back-to-back pairs (R0 beside MY),
so that both pin edges face open core. The 64x28 SRAMs stand in a stacked
column of three on each edge, 0.576 um apart (twelve M4 tracks) so that
the pins at their corners keep M4 spacing, their pin edges facing the
window sums with at least 8 um of core beside them. Every macro has a 2 um
halo.

The inputs are spread along the west edge on M4 in ``in_data`` bit order,
with the control and scan inputs beside them. ``clk`` is on M5 on the north
edge, above the registers' centroid (x = 126.780 um). The outputs are on
the east edge on M4.

11.3 Routing layers
-------------------

Signal and clock nets use M1 to M7. Four M7 routing blockages, each one
twelfth of the core width over the full core height, are centred at one
eighth, three eighths, five eighths and seven eighths of the width. They
hold a third of M7's tracks for the chip's FEC buses. M8 and M9 carry power
only.

11.4 Power grid
---------------

The grid has M1 and M2 rails on every row, M5 straps at a 5.4 um pitch
over the standard cells and across every SRAM (reaching its M4 power pins),
0.544 um M6 straps at a 1.792 um pitch, pairs of M7 straps at a 6.016 um
pitch everywhere outside the held bands, and 2 um M8 and M9 straps at a
6 um pitch. Each 64x21 SRAM also has M5 straps at a 1.08 um pitch of its
own, joined to the M6 straps above. No M7 strap may come down inside a held
band, so M6 carries the current across each band to the cells and SRAMs
below it. The engine's power pins are its M9 straps, which run on across the
north and south die edges. The static IR analysis feeds each rail only at
those strap ends. The requirements assume 2 mW for each SRAM. The sign-off
power and IR analysis count each SRAM at its Liberty power on the workload
(3.0 mW) plus 2 mW of added macro power, about 5.0 mW, so the analysis loads
the grid more than the requirements assume. The drop must stay within 3% of
the supply on each rail.

12. Timing budget
=================

One clock at SS leaves about 685 ps for logic and wire. The budget is given
below, with the figures that the first placed run measured where they are
known.

=====================================  ========  ====================
Item                                   Budget    Measured (placed)
=====================================  ========  ====================
Period                                 943 ps
Setup uncertainty                      28 ps
SDFH clock to QN                       85 ps     60 ps
SDFH setup                             45 ps     23 ps
OCV on the data path (5%)              35 ps
Clock skew                             40 ps     (no tree yet)
OCV on unshared clock branches         25 ps     (no tree yet)
Logic and wire                         685 ps
=====================================  ========  ====================

Until the tree is built, the flow times setup with 45 ps more uncertainty,
which stands for the skew and clock OCV still to come. Paths into the SRAMs
also lose the 60 ps by which the SRAM clock pins are early. Input and
output paths have 943 - 380 = 563 ps and 943 - 425 = 518 ps inside the
block, less the uncertainty. No multiplier and its sum share a stage.

13. Verification
================

The reference model in ``model/`` follows this document bit for bit and
cycle for cycle. It writes the stimulus and the expected output of every
bench run into ``tests/cases/``. The self-checking bench compares every
output port in every cycle after the first reset, with a watchdog.

The bench runs are listed below.

=============  ====================================================================
Run            Purpose
=============  ====================================================================
workload       Sustained traffic on a mixing channel with phase noise, frequency
               offset and noise. Measures ``symbols_per_beat`` and gives the
               activity for power
convergence    Taps and phase from reset on a channel whose two rotations leave a
               net rotation of 5.7 degrees, with a readback of every tap
phase_slips    Phase crossing several quadrants, with no slip against the
               transmitted symbols
gaps           One idle beat in three (every tap position moves) and 40-beat gaps
               across which the chosen index moves by one
config         Every opcode, readback of every tap, back-to-back packets and every
               meeting case of the interface specification
reset          Resets of the minimum length in mid-traffic and among packets, an
               access in the first accepted cycle, and stale data after reset
latency        The adaptation loop, measured from the ports and held to 44 clocks
start          A random start and a reset with no configuration, after which the
               taps must adapt
quality        Release 1.3 revisions only: ``QUALITY_READ`` in read bursts, with
               periodic gaps, after reset, across a phase slip and met with
               ``PHASE_READ``, each reply's sum and count checked
=============  ====================================================================

14. Revisions
=============

Three revisions are signed off, each with its own configuration and the
same limits.

=================  ===========================================================  ==============
Revision           What it is                                                   QUALITY_READ
=================  ===========================================================  ==============
``eq_engine``      Release 1.2's base, built from ``rtl/``                      no (a NOP)
``eq_engine_feco`` The functional ECO of release 1.3: the routed base with the   yes
                   quality readback of section 6.6, made as a script on the
                   base's routed database from the RTL patch in ``eco/``
``eq_engine_eco``  The hold and transition ECO (10 ps hold uncertainty, 80 ps    yes
                   data transition), made on ``eq_engine_feco``
=================  ===========================================================  ==============

The base's RTL, bench and cases stay as release 1.2 has them, so that the
base's database is rebuilt from them. The RTL, model, case generator and
bench of the release 1.3 revisions are those of ``rtl/``, ``model/``,
``tb/`` and ``tests/`` with the patch applied, and their bench runs every
run of section 13, the ``quality`` run included, with opcode 7 replied as
section 3.3 of the interface specification gives.
