==============================================================================
Second full pass to GDS
==============================================================================

1. Runs
=======

The second pass takes the frozen RTL (commit fe3fdbf, 12 phases) to GDS
again with the fixes that the first pass called for, and runs the whole
sign-off on the result. Three runs belong to it.

=====  ==========================================  ===========  ==========================================
Run    What ran                                    Commit       Result
=====  ==========================================  ===========  ==========================================
r08    ``.ci/run`` on a clean clone                e22ed90      8 of 8 steps pass in 35 minutes
r09    floorplan to GDS, whole sign-off            93ca79d      SIGNOFF FAIL; closure stage broke the GDS
r10    clock tree to GDS, ``make signoff``         f0e48d3      SIGNOFF FAIL, 25 checks pass (section 4)
=====  ==========================================  ===========  ==========================================

Stages ran on 4 threads, detailed routing on 8, and the sign-off command
with ``-j 12``.

2. Changes from the first pass
==============================

The power grid was rebuilt from its IR map. In r07 the drop was 21 to 23%
and peaked at SRAMs under the held M7 bands, because the only way from M8
down to M6 was one pair of M7 straps in each gap between the bands. The
grid now has M7 pairs at a 6.016 um pitch wherever the bands allow, wide M6
straps (0.544 um at 1.792 um) to carry the current across each band, 2 um
M8 and M9 straps at 6 um, and dense M5 straps on each 64x21 SRAM. Solved
with the sign-off command's resistances and feed points on the r06
placement, the drop fell to 2.3% on VDD and 1.8% on VSS. The feed points
were printed again for the new straps.

A BUFx24 now stands at the ``clk`` port and drives the 118 um run to the
tree's root, which the port's BUFx2 left at 211 ps of slew. The trunk keeps
double spacing with single width, since ASAP7's width tables forbid even
multiples of the minimum width on M4 to M7. Stacked 64x28 SRAMs stand
0.576 um apart to clear the M4 spacing at their corner pins. Placement
density fell from 0.60 to 0.55 for the bins over 70%. SRAM clock buffers
may reach tree nets 120 um away.

A closure stage now runs on the routed database. Repair that adds cells
needs the router again, and that failed: in a fresh session, the
incremental global route rewrote the guides, and the detailed router began
from 2.3 million markers and stopped on pins that its guides missed.
repair_timing's own Vt move crashed on the routed database (signal 11). The
stage therefore makes Vt swaps only, whose cells keep outline and pins, so
the wiring stays as routed. It swaps LVT cells on the worst setup paths and
the drivers of pins over the slew limit to SLVT, and SLVT cells on hold
violations back to LVT where setup allows, and checks the pin shapes of
every swap.

3. r09
======

r09 routed in 5 iterations of the detailed router, to 0 markers, with
436,078 um of wire and 1,041,706 vias. The flow's own figures after each
stage are below (setup at SS, hold at FF).

=====================  ==========  ==========  ===========  ==============  ============
Stage                  WNS (ps)    TNS (ps)    Hold (ps)    Hold buffers    Utilization
=====================  ==========  ==========  ===========  ==============  ============
repair                 -30.5       -484.6      -13.3        0               57.6%
clock tree             -5.8        -5.8        +6.4         950             58.3%
global route, before   -33.7       -3,098      -2.3         950             58.3%
global route           -25.9       -264.2      +7.8         --              58.6%
routed                 -13.8       -49.9       -4.8         1,097           --
=====================  ==========  ==========  ===========  ==============  ============

The worst path was SLVT from end to end, so the closure stage swapped
nothing. Its database, however, was written after extraction, which drops
the router's patches. The sign-off run then found what the patches had
covered::

    FAIL  routing    Min_Area/M2: 29187, Corner_Spacing/M3: 5177, ... (router_violations 36845)
    FAIL  drc        V1.M2.EN.2: 23947, M3.S.6: 1047, M2.S.6: 163, V1.S.3: 4
    FAIL  lvs        gds/wires: 14 M2 shapes of the database missing from the GDS

The stage now writes its swaps into a fresh copy of the routed database.
Apart from that, r09 showed what the new inputs gained::

    FAIL  ir         pending rows drop/VDD and drop/VSS: nothing fails (2.30%, 16.1 mV)
    FAIL  drc        pending rows of the trunk rules M4.W.3 to M7.W.3: nothing fails
    FAIL  slack      setup/func/SS: -13.8 ps, 8 endpoints; hold/func/FF: -1.3 ps, 3 endpoints
    FAIL  clocks     slew/func/TT: 61.1 ps (at most 60), 6 of 6,811 clock pins
    OPEN  electrical slew/func/SS: 16 pins over 110 ps, worst 136.8 ps on FIR data nets

The clock port's slew is gone from the list. Mean clock arrival at the
registers fell from 400 to 364 ps at SS. The six clock pins over 60 ps at
TT sat at leaves of clusters up to 50 um across, so the clusters are now
25 um at most. On the same placement that took the worst clock-pin slew at
SS from 53.2 to 46.1 ps (placement estimate) and ended global routing at
-24.8 ps against -25.9. r10 reuses that clock tree and global route, run
with the committed scripts in a side build folder, and goes on from
detailed routing.

The worst setup paths run from the FIR's history registers to its product
registers, and from the tap coefficients to the products. Their logic is
all SLVT, and the launch clock arrives about 65 ps after the capture clock
(366 against 301 ps at the worst endpoint). Only the clock tree or the RTL
can recover it: a later leaf for the product registers, or a register cut
in the product.

4. r10
======

r10 takes r09's placement and repair through the clock tree with 25 um
leaf clusters, global and detailed routing, the corrected closure stage,
fill and the GDS, and then runs ``make signoff``: the whole sign-off in
both modes, the reset and scan simulations and the own checks, each with
its faults. The clock tree and global route ran with the committed scripts
in a side build folder and were copied in with their stamps; the stages
from detailed routing on ran in the flow. Detailed routing took 7 iterations
and 30 minutes on 8 threads, to 0 markers, with 435,862 um of wire and
1,041,265 vias.

=====================  ==========  ==========  ===========  ==============  ============
Stage                  WNS (ps)    TNS (ps)    Hold (ps)    Hold buffers    Utilization
=====================  ==========  ==========  ===========  ==============  ============
clock tree             +0.7        0.0         +6.0         934             58.3%
global route, before   -31.9       -2,871      0.0          934             58.3%
global route           -24.8       -184.5      +8.0         --              58.6%
routed (closure)       -7.2        -7.9        -2.3         1,012           --
=====================  ==========  ==========  ===========  ==============  ============

The closure stage found no LVT cell on the worst setup path, no LVT driver
on the slew misses and no SLVT cell on the hold misses, and swapped nothing.
The sign-off command (``-j 12``) gave::

    SIGNOFF FAIL eq_engine (not signed off): 25 passed; failed: record;
      open: rtl, slack, electrical
    OPEN  slack      setup/func/SS: -7.2 ps, 3 of 14,144 endpoints, -7.9 ps in all
    OPEN  electrical slew/func/SS: 5 pins over 110 ps, worst 122.9 ps (FIR data net)
    OPEN  rtl        registers: 685 of 7,011 next states not matched to the RTL
    FAIL  record     wire_length_um: 435,862, recorded 420,838 (r07)

Hold passes in both modes at every corner (worst +1.2 ps at FF), and so do
routing (0 markers), DRC, LVS, IR (2.30% on VDD at a 64x21 SRAM under a held
band, 1.85% on VSS), clocks (clock-pin slew 38.3 ps at TT, skew 46.0 ps by
the command's measure), gatesim (16 of 16), equiv, crossings and power
(155.2 mW at the workload). ``record`` failed because the wire length moved
by 3.6%. Runs of ``--only routing --record`` and ``--only
size,slack,power --record`` on the same layout renewed the figures in
``runs/signoff.csv``.

===============================  =====  ==================================================================
Miss                             Count  Cause
===============================  =====  ==================================================================
setup, func at SS                3      FIR products to sums, all SLVT; the launch clock is 41 ps late
slew, func and shift at SS       5      FIR data nets after routing, 122.9 ps worst; drivers already SLVT
rtl registers                    685    112 RTL bits removed by synthesis, and registers around them
===============================  =====  ==================================================================

The worst setup path runs from ``fir/polarization[1].position[2].source[0]``
to ``sum_imag[22]``, 22 SLVT gates. Its launch clock arrives at 359 ps and
its capture clock at 318 ps at SS, so the tree's skew between the two
register groups costs more than the miss. The sum registers need a later
leaf, or the product a register cut.

The rtl check matches 6,326 of 7,011 registers. Six registers differ
(``select.index``, ``select.quadrant``, ``select.group_offset[0]``,
``tap_bank.position_stages[0]``), and the others are unmatched or
undecided around the 112 RTL bits without a partner: the low bits of the
rotators' constant products, two bits of the derotator's rotation table,
and bit 0 of the later select offsets and tap positions. Listing those bits
under ``[[retimed]]`` left the count unchanged (``signoff run --only rtl``
on the r06 layout). All 50 outputs, every register's clock and reset and
all 582 SRAM inputs are proved equal to the RTL, equiv with the synthesized
netlist passes, and the bench passes on both netlists.

5. Own checks and simulations
=============================

``make signoff`` then ran the reset and scan simulations and the own
checks on the r10 layout, with the sign-off run's slow- and fast-corner
parasitics for the clock and SRAM hold figures.

=====================  ==========  ===========  ===================================================
Check                  r10         Limit        Note
=====================  ==========  ===========  ===================================================
reset-x                pass        --           no unknown output from cycle 3
scan-sim               8 of 8      --           each fault fails its chain
slvt_share             16.0%       32%
hold_buffer_share      0.50%       10%          1,012 hold buffers
utilization_start      49.7%       45 to 55%
utilization_routed     58.6%       70%
region_density         59.0%       70%          west 59.0%, center 57.3%, east 56.8%
bin_density            68.7%       70%          was 73.8% in r06, before the density of 0.55
m7_held_share          0.3333      0.331        no engine shape in the bands
clock_skew             46.9 ps     40 ps        miss: gated tap-bank leaves 339 ps, FIR leaf 386 ps
clock_insertion        385.7 ps    300 ps       miss: 393 ps in r06
sram_hold_ff           -3.8 ps     10 ps        miss: a 64x28 SRAM and its rotator registers
loop_latency           39          44
=====================  ==========  ===========  ===================================================

The new check ``sram_hold_ff`` measures R13: hold at every SRAM input at FF
with 10 ps of hold uncertainty in place of the SDC's 5 ps. Its fault
delays every SRAM clock behind eight buffers. The SRAM whose input misses
is clocked about 68 ps ahead of the mean register arrival at SS (the clock
tree stage's estimate), but the rotator registers that drive it sit on
early leaves and are clocked with it at FF. The lead over the mean does not
help them; a lead over the driving registers would.

In ``own-checks-fault`` eight faults failed their own check alone. The
faults of ``clock_skew``, ``clock_insertion`` and ``sram_hold_ff`` show
nothing while those checks miss on the clean database, so ``sram_hold_ff``
has not yet been seen to fail on a bad input of its own. ``make signoff``
closed with 4 steps passed and 3 failed: ``signoff-run``, ``own-checks``
and ``own-checks-fault``.

6. Not run or not measured
==========================

The closure stage cannot yet add or resize cells; the rerouting that that
needs failed on the routed database, as section 2 says. ``scan_en``'s delay
to the flops is not timed in either mode and not measured. The hand-off
views are not written. Four SRAM clock pins land at the registers' mean
arrival instead of 60 ps ahead, where the SRAM clock step's second choice
picked late tree nets.
