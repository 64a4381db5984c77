==============================================================================
Eighth pass: power at the workload and CI after global placement
==============================================================================

1. Summary
==========

Release 1.1 sets a goal of at most 149.0 mW on the workload for both
revisions, 10% of release 1.0's logic power below its 155.7 mW. Four
changes were built and measured before routing: the clock trunk sized to
its load, power recovery on paths with slack, Booth multipliers, and the
FIR's complex products in three multiplications. None recovered more than
1.0 mW, and each of the first, third and fourth cost skew, power or
timing elsewhere (section 3). The layout therefore stays release 1.0's,
and the goal stands in ``signoff/pending`` for both revisions with its
cause.

CI now stops after global placement and runs the checks of the sources
beside the flow (section 2). The release run r30 and the CI runs r31 and
r32 are in section 4.

The runs of this pass are listed below.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r24    release 1.0 (commit 8224c9c) again, clean clone, synthesis to
       detailed routing; stopped in the closure stage once its databases
       had served the trials
r25    clock tree from r24's repair database, trunk sized to the fastest
       size
r26    Booth multipliers, synthesis to repair
r27    clock tree from r24's repair database, trunk sized to the delay the
       tree builder balanced
r28    power recovery in the global-route stage on r24's tree; stopped in
       its first repair when r29 had answered
r29    power recovery on r24's global-route database, measured without
       routing
r30    release run: ``make signoff SIGNOFF_LANES=2`` on a clean clone of
       commit 6767116
r31    ``.ci/run`` on a clean clone of commit 6767116
r32    ``.ci/run`` on a clean clone of commit 6af04c5, with two lanes
r33    the FIR's complex products in three multiplications, an RTL trial,
       synthesis to global placement
=====  ====================================================================

2. CI after global placement
============================

The floorplan check read the legal placement, so CI ran the repair stage
(14 of r21's 28.5 minutes) for it. It now reads the globally placed
database. There it still requires every macro's 2 um halo on every side,
so a halo lost before detailed placement fails CI, and a new fault that
removes one SRAM's halo fails ``macro_halos``. Cells inside a halo are
expected before legalization (40 on r24's global placement), so
``halo_keepout`` moved to ``make check-halo`` on the legal placement,
which ``make signoff`` runs with a fault that moves one cell into a halo.
Each fault of the floorplan check still fails it on the globally placed
database. The fault loops now also require the check to reach its verdict,
so that a crash no longer counts as a caught fault.

r31 ran the nine steps in turn in 28.5 minutes. Its log gives the time of
each part, listed below.

==================================================  ===========
Part                                                Minutes
==================================================  ===========
Model, function, formal and reset checks            4.0
Synthesis (ABC 8.1 of it, on one core)              10.1
Floorplan, scan and power grid                      0.8
Global placement                                    9.0
``signoff --early``                                 3.5
Floorplan check and its faults                      1.1
==================================================  ===========

The checks of the sources need none of the flow, so with ``TEST_LANES=2``
they run in a lane of their own beside it, and ``.ci/run`` does so on a
machine of 12 cores or more: 8 for the flow, the rest for the checks. The
flow's lane then sets the time. Its stages wrote the same global placement
at 8 threads (r31) and at 7 (r30): every instance has the same cell,
location and orientation. r32 passed all nine steps in 25.4 minutes, with
synthesis 10.3, floorplan to power grid 0.9, global placement 9.5 and the
early and floorplan checks 4.7 minutes; the checks' lane ended after 5.

Both runs shared the machine with r30's flow, which held the other seven
cores (r32's checks' lane shared them for its 5 minutes). With the threads
raised from 4 to 8 (r21, 35 to 28.5 minutes), repair out of CI (r31) and the
checks beside the flow (r32), CI is still 5 minutes over its aim. What is
left is the flow itself: ABC maps the kept modules one after the other on
one core (8 of synthesis's 10 minutes), and global placement runs its
timing-driven passes. Neither can be cut in CI without changing the
signed-off stages.

3. Power at the workload
========================

3.1 Where the power goes
------------------------

``make stage-power`` runs the workload bench on a stage's netlist in
Verilator, with zero-delay models, and reads the trace into OpenSTA at TT
with the stage's parasitics. On r24's clock-tree database it gave 155.3 mW
with the SRAM addition of the sign-off configuration, against the 155.7 mW
of r22's sign-off on the routed layout. The classes are listed below
(``runs/r24/power_cts.rpt``).

===========================================  ======  ========  =========  =======
Class (r24, clock tree, TT)                  Cells   Internal  Switching  Total
===========================================  ======  ========  =========  =======
Clock tree, cells that drive clock nets      423     3.26      3.29       6.58
Flip-flops                                   6,767   12.15     1.98       14.14
Hold buffers                                 635     0.12      0.05       0.17
Combinational                                110,350 22.79     21.46      44.52
SRAMs at their Liberty power                 18      51.59     0          53.92
SRAM addition, 2 mW each                     --      --        --         36.00
Total                                        --      --        --         155.31
===========================================  ======  ========  =========  =======

Leakage is 2.6 mW, 2.3 of it in the SRAMs. The clock tree is 4% of the
total and 10% of the logic. By unit, the FIR takes 21.5 mW, the twelve
rotators 18.4 mW (1.1 to 1.9 each), the top level 8.1 mW (the tree's
buffers and the repair buffers named there), the tap bank 8.5 mW and the
derotator 5.4 mW; every other unit's logic is under 1 mW. The SRAMs, each
3.0 mW at Liberty, sit in the sample delay, the symbol delay and the
window.

3.2 Registers that hold
-----------------------

A trace of the RTL on the workload gives the share of clocks in which each
register changes. The registers that hold for long already sit behind
clock gates: the tap coefficients (384 bits, changed in 35% of clocks),
the step size, the freeze bit, the held samples and the FIR history. Every
other data register changes in more than 58% of clocks, because the
workload has a symbol in every beat. Of the remaining bits, 123 change in
fewer than 10% of clocks (valid flags, the decided quadrant and phase
index, the select's group offset). At 2.1 uW a flop (14.1 mW over 6,767),
gating all of them would save under 0.3 mW, before the gates' own power,
so no register was gated.

3.3 Clock trunk sizing
----------------------

The tree builder takes its trunk and balancing buffers from the root
buffer, so 121 BUFx24 drove loads of 8 to 17 fF. A step after the tree
builder gave each of the 56 buffers that drive no register the smallest
size that met a criterion, before the leaf balance. r25 took the size
within 2 ps of the fastest stage delay (mostly BUFx16f, which is 4 to 5 ps
faster than BUFx24 at these loads), r27 the smallest size within 1.5 ps of
the delay that the builder had balanced. The results at the clock-tree
stage, with placement estimates at SS, are listed below. The spread and
group figures come from ``runs/r25/clock_spread.tcl`` and
``runs/r25/clock_groups.tcl``, and the power is the sum over the tree's
buffers that ``runs/r25/clock_power.tcl`` reports at TT with the clock
toggling in every cycle, gated branches included.

=====================================  ===========  ===========  ===========
Figure (clock tree, SS)                r24          r25          r27
=====================================  ===========  ===========  ===========
Trunk buffers resized                  --           54 of 56     37 of 56
Leaves resized in the four rounds      140          181          479
Register skew (ps)                     41.0         44.1         54.0
Insertion from clkbuf_port/A (ps)      298.1        278.5        312.6
Clock buffer power, clock toggling     7.14 mW      6.93 mW      6.56 mW
=====================================  ===========  ===========  ===========

The latency of each gated group, mean from ``clkbuf_port/A`` in ps, is
listed below.

======================================  =======  =======  =======
Group                                   r24      r25      r27
======================================  =======  =======  =======
Ungated (6,298 registers)               277.5    255.2    288.6
FIR history (40)                        268.4    248.0    264.8
Held samples (40)                       272.7    251.8    267.0
Tap bank, position 0 (128)              263.1    241.0    265.2
Tap bank, position 1 (128)              263.2    244.2    265.9
Tap bank, position 2 (128)              265.4    242.4    266.9
Step size (4)                           272.0    243.0    263.4
Freeze (1)                              279.2    250.0    286.4
======================================  =======  =======  =======

The faster trunk of r25 took 20 ps off the insertion, but the ungated
registers spread over 44 ps, and r27's smaller buffers spread them over
44 ps as well and made the latest 14.5 ps later. The leaf balance, which moves a leaf one size per
round, did not bring either back within 40 ps, and the saving is 0.2 and
0.6 mW. The release keeps release 1.0's tree. The two versions of the step
are kept as ``runs/r25/trunk_sizing.patch`` and
``runs/r27/trunk_sizing.patch``.

3.4 Power recovery on slack
---------------------------

``repair_timing -recover_power 100`` downsizes cells and moves them from
SLVT to LVT on paths with slack. r29 ran it on r24's global-route
database with 20 ps added to the setup uncertainty, so that it left that
margin for routing, and measured power before and after with the trace of
r24's clock tree (``runs/r29/recover_probe.tcl``). It resized 2,432 cells and took 0.2% off the cell area,
but only 0.22 mW off the power (116.71 to 116.49 mW at Liberty;
combinational 43.24 to 43.02 mW). The synthesized logic is mostly the
smallest drive that the kit allows outside its barred x0.5 and x0.33 cells
(the XOR and XNOR cells are at x2, which in ASAP7 is the smaller cell), and
SLVT is 15% of the cells, so little is left to recover. r28 was to measure
the same inside the stage and was stopped. The change is kept as
``runs/r28/recover_power.patch``; the release leaves it out, since 0.2 mW
does not pay for a new layout.

3.5 Booth multipliers
---------------------

Yosys's ``-booth`` maps the multipliers of the FIR, the tap bank and the
derotator to radix-4 Booth form. r26 ran it to the repair stage. It is
faster and smaller, but it draws more power, as listed below.

=======================================  =============  =============
Figure                                   r24            r26 (Booth)
=======================================  =============  =============
Global placement, WNS and TNS (ps)       -80.8, -2,973  -18.0, -98
Repair stage, WNS and TNS (ps)           -18.0, -218    -8.4, -100
Utilization after repair                 57.6%          55.3%
Combinational cells at placement         106,118        100,068
Power at placement, with SRAM addition   147.24 mW      148.76 mW
FIR                                      21.02 mW       22.76 mW
Combinational switching                  20.55 mW       22.66 mW
=======================================  =============  =============

The Booth recoding toggles its partial products more than the array
products do, which outweighs the smaller cell count, and it keeps 48 more
flops (bit 1 of each rotator square, which is always 0 and which the array
form removed). It was not adopted (``runs/r26/booth.patch``).

3.6 Three multiplications in the FIR
------------------------------------

Each of the FIR's complex products takes four multiplications. r33 took
three instead, c(a + b) shared by both parts, b(c + d) and a(d - c), with
the sum and difference of each sample formed once for both polarizations
(``runs/r33/three_multiplications.patch``). Every product is exact, so the
outputs are bit for bit the same, and all eight bench runs passed on the
RTL. The flops of the products fall from 6,767 to 6,539 in all. The
figures at global placement, before any repair, are listed below.

=======================================  =============  =============
Figure (global placement)                r24            r33
=======================================  =============  =============
WNS and TNS at SS (ps)                   -80.8, -2,973  -403.4, -82,791
Flops                                    6,767          6,539
FIR cells                                50,305         55,443
FIR power                                21.02 mW       19.93 mW
Power with the SRAM addition             147.24 mW      146.27 mW
=======================================  =============  =============

The pre-adders sit in front of the multipliers on the product paths, which
were already the longest, and ABC's larger mapping of them takes back much
of the saving in partial products. The run stopped before repair, which
would have added more. Registering the pre-adds needs one more pipeline
stage in the sample and coefficient paths and a new alignment of the
adaptation loop; that was not attempted in this pass.

3.7 Outcome
-----------

The power is dynamic and follows the arithmetic at full activity: no
register idles on the workload, the cells are near their smallest, and the
clock tree is 6.6 mW. The measured changes recover between -1.5 and
+1.0 mW, against the 6.7 mW that the goal needs. The goal stands in
``signoff/pending`` for both revisions, with release 1.0's 155.7 mW as the
best figure.

3.8 SRAM power as counted
-------------------------

The sign-off counts each SRAM at its Liberty power on the workload,
3.0 mW, plus the 2 mW of ``power.macro_mw``, about 5.0 mW, so the 18
SRAMs are 90.0 mW of the total in r30 (89.9 mW at r24's tree). The IR analysis runs at that power, which
loads the grid more than the 2 mW per SRAM that the requirements assume.
The specification, the integration notes and the README now say so.

3.9 Margins
-----------

The layout is release 1.0's, so its margins are too: setup +5.7 ps, hold
at FF +2.2 ps (+1.9 ps in the ECO revision), skew 38.1 of 40 ps and
insertion 294.5 of 300 ps. r25 would have widened the insertion margin by
20 ps and closed the skew margin, r27 closed both.

4. Release run
==============

r30 ran ``make signoff SIGNOFF_LANES=2 CPUS=8-14 THREADS=7
ROUTE_CPUS=7-14`` on a clean clone of commit 6767116 with an empty build
folder, from 20:10 UTC, beside the trials and CI runs of this pass. It
built release 1.0's layouts again: the base's routed DEF and final netlist
and the ECO revision's DEF and netlist equal the checksums recorded from
r22, and detailed routing ended with 0 markers. The GDS was written at
23:25 UTC.

The base's sign-off run ended in SIGNOFF OPEN: 28 checks passed, and
``goals`` held 5 of its 6 items, the sixth being ``power_mw`` at
155.68 mW against 149.0, which ``signoff/pending`` lists
(``runs/r30/signoff_summary.txt``). Its figures are r22's: setup +5.7 ps
at SS, hold +2.2 ps at FF, skew at the port registers 13.9 ps, IR drop
2.29% on VDD. The power by class and unit, summed from the sign-off's
table, is in ``runs/r30/power_by_unit.txt``; it agrees with section 3.1
within 0.4 mW, the clock tree at 6.5 mW and the SRAMs at 90.0 mW as
counted. The base's lane passed all 14 of its steps, ``check-halo`` and
its fault among them, with own-check figures equal to r22's. The steps of
each lane are in ``runs/r30/lanes.txt``. The ECO lane passed its 6
steps, and its sign-off run ended in SIGNOFF OPEN with 29 checks passed
and ``power_mw`` (155.72 mW) its one open item, also listed in
``signoff/pending`` (``runs/r30/eco_signoff_summary.txt``).

Global-route overflow is 0 in r30, read as for r24: no global route of
the flow stopped, and none wrote a congestion report.

``signoff run --release`` was not run: its bars allow no open item, and
the power goal is open in both revisions.

5. Not run or not met
=====================

- The power goal of 149.0 mW is missed in both revisions by the layout of
  release 1.0 (155.7 mW in r22); it stands in ``signoff/pending``.
- CI takes 25.4 minutes against its aim of 20.
- The three-multiplication FIR (r33) was judged at global placement only,
  before repair and with its timing 403 ps short; its pipelined form was
  not built.
- The split of the switching power between wire and pin capacitance was
  not measured.
- The clock trials were judged on placement estimates at the clock-tree
  stage and not routed; r28 was stopped before it measured anything.
- Booth multipliers were judged at placement and repair only, and the
  ``rtl`` check of a Booth netlist, which would rest on random runs for its
  multipliers, was not run.
- Both CI runs shared the machine with r30, so their times are not those of
  an idle machine.
