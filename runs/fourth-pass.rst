==============================================================================
Fourth pass: full runs r13 and r14
==============================================================================

1. Summary
==========

Run r13 took the third pass's flow (north clk pin, SLVT tree with leaf
balance, calibrated estimates, fan-out limit of 16, post-route repair) with
the RTL of commit 26f25d2 from an empty build folder to a GDS and a whole
sign-off run. It ended in SIGNOFF FAIL with setup at -14.8 ps on five FIR
endpoints, one clock-gate test-enable pin at 110.1 ps, and the `rtl`
pending row that no longer had anything to hold. Its clock-tree trials and
its paths led to three flow changes and one RTL change, which run r14
carries (section 6).

2. Run r13
==========

The run started at commit 1e2bfb4 and was stopped twice at a stage
boundary, each time for a change to a later stage's script only, and
resumed from the same build folder. Every stage's inputs equal those of
commit 3903af3, which the stage stamps record. The stops were:

1. In the tree stage, after trials on the same placed database showed that
   the tree builder's clock-net repair strung four BUFx3 along the run from
   the north pin to the roots (section 3). The stage was restarted without
   that repair (commit db4362c).
2. In the post-route repair, which stopped with RSZ-0074 (section 4). The
   stage was restarted with the fallback of commit 3903af3.

Figures by stage are listed below, from the flow's own reports at SS
(placement or global-route estimates up to global route, extraction from
detailed routing on). Before the tree, setup carries 45 ps of extra
uncertainty in place of the tree.

=====================  ============  ============  ================
Stage                  WNS (ps)      TNS (ps)      Data nets > 80 ps
=====================  ============  ============  ================
Placement              -96.8         -11,283       476
Repair                 -65.1         -731          29
Clock tree             -19.2         -39.8         8
Global route           -19.8         -85.5         3
Detailed route         -13.4         -44.5         18
Post-route repair      -14.8         -47.1         18
=====================  ============  ============  ================

Detailed routing ended with 0 markers. The post-route repair resized 5
cells, swapped 7 in Vt and 4 pins, touched 109 nets and rerouted 173, with
0 markers and every clock net and power shape unchanged. Its estimate of
+2.6 ps did not hold after the reroute (-14.8 ps), because it judges the
edited nets by placement estimates.

The sign-off run (``runs/r13/signoff_summary.txt``) passed 26 checks, DRC,
LVS, IR (2.30% on VDD, 1.86% on VSS), routing, equivalence, clocks (clock
pin slew 51.4 ps at TT) and hold (+3.2 ps at FF) among them. It failed on:

- setup at SS, -14.8 ps on 5 of 14,056 endpoints, FIR products to the
  four-operand sums (``runs/r13/routed_worst_path.rpt``);
- slew, ``sample_delay/held_gate/gate/SE`` at 110.1 ps at SS, on the
  ``scan_en`` tree, which the repair left alone because case analysis holds
  the net constant;
- ``rtl``, which now proves 6,790 of 6,803 register next states and found
  nothing under its pending row.

The own checks (``runs/r13/own_checks.tsv``) passed SLVT share (15.5%),
hold-buffer share (0.41%), utilization, region density, the held M7 share,
loop latency and SRAM hold at FF under 10 ps of uncertainty (+15.4 ps),
and missed clock skew (52.8 ps), insertion (310.2 ps from the clk pin) and
bin density (one 10 um bin at 71.0%). The scan shift simulation passed 8 of
8 chains and the reset simulation passed, each with its faults failing.
The fault of ``sram_hold_ff`` failed its check alone; those of skew,
insertion and bin density show nothing while their checks miss.

``scan_en`` was timed on the test clock (``runs/r13/scan_enable.rpt``):
setup +1,645 ps at SS, hold +28.5 ps at SS and +7.9 ps at FF, and the same
110.1 ps pin. The fan-out limit turned the 132-deep buffer chain of r10
into a tree.

The views, the ECO revision and the ECO's sign-off were not run on r13:
the ECO was stopped after its slew class to free the cores for r14, since
a base that misses setup cannot give an ECO revision that closes it.

3. Clock tree
=============

Trials built the tree on the repaired database of trial r12, whose repair
ran the same netlist and scripts as r13 and gave the same figures, or on
r13's own, and stopped before repair. Arrivals are placement estimates at SS, from the clk port, with the chip
driver's 25 ps.

==========================================  ========  ========  ========  =========
Trial                                       Earliest  Mean      Latest    WNS (ps)
==========================================  ========  ========  ========  =========
Third-pass tree (clock-net repair on)       328.5     344.1     366.9     -98.4
Without clock-net repair (kept)             282.2     303.6     332.8     -74.5
Latency-balance buffers bypassed            243.7     300.5     321.0     not read
==========================================  ========  ========  ========  =========

WNS here was read with the 45 ps of extra uncertainty before the tree. With the
clock-net repair, the FIR's coefficient registers (gated tap-bank branch)
launched 47 ps after the product registers' capture clock; without it, 18
ps. Bypassing the builder's latency-balance buffers took that branch to 45
ps ahead, gave -4.0 ps after the tree stage's repair against -19.2 ps, but
only -15.9 against -19.8 ps at global route, and spread the registers over
77 ps, so it was not kept.

The routed tree of r13 by clock group is in ``runs/r13/clock_groups.rpt``
(``make clock-groups``). At SS the ungated registers span 282.1 to
334.8 ps from the port, and every gated group lies inside that span, the
tap bank's three groups at 290 to 305 ps mean. Skew is that of the
ungated tree itself. SRAM clock pins arrive 58.6 ps ahead of the registers'
mean at SS and 42.7 ps at FF.

4. Post-route repair on r13
===========================

On r13's routed database, ``repair_timing`` stopped with RSZ-0074 on its
first endpoint: the rebuffering of ``tap_bank/_00182_`` found a global
route to one of the net's two pins. A repeat without buffering crashed
(signal 11) in buffer removal's slew estimate, which builds the same route
tree. The stage now repeats the setup repair with sizing and pin swaps
only when RSZ-0074 stops it (``flow/post_route.tcl``), which is how r13's
closure ran. The ECO stage uses the same procedure.

The slew of the ``scan_en`` nets is repaired in the post-route repair and
the ECO with the case on ``scan_en`` lifted: on r13's routed database the
110.1 ps pin fell to 45.1 ps with two buffers.

5. Synthesis of the FIR
=======================

The FIR's two path classes (coefficient register to product register, 28
cells; products to the four-operand sums, 22 cells) were studied in
synthesis at SS with ideal clocks and no wires. The RTL already forms a
carry-save tree and a parallel-prefix final adder; ABC, which runs once
for each kept module, maps the whole 43,500-cell FIR module to paths of
one length, about 830 ps. Mapped in smaller modules, the same products and
sums come out shorter. The measured candidates are listed below.

=========================================  ==============  ==============  ===========  ============
Candidate                                  Products (ps)   Sums (ps)       Cells        Area (um2)
=========================================  ==============  ==============  ===========  ============
As synthesized (r13)                       857.0           829.4           104,541      14,037.6
``-booth``                                 812.6           792.5           105,341      13,778.5
Each position in its own module (kept)     788.2           732.6           107,626      14,333.9
Each complex product in its own module     677.9           653.3           110,589      14,668.7
``ABC_AREA = 1``, FIR alone                569.8           486.0           FIR +80%     FIR +80%
=========================================  ==============  ==============  ===========  ============

The flow's wrapped operators need OpenROAD's hierarchical flow, which the
project's own stages replace, and their netlists came unsized. Run-to-run
differences of ABC reach 40 to 60 ps, so ``-booth`` alone was not taken.
The position module (commit a0da470) passed the bench, coverage and
mutants unchanged.

6. Run r14
==========

r14 took the RTL of commit a0da470 (position modules) with the flow of
commit fd4af88 from an empty build folder to a GDS. It ran in a second
checkout of that content, with the stages up to global route on 4 threads
and the rest on 8, while r13's sign-off steps used the other cores. Its
sign-off steps ran from the main checkout at commit 9d927c6, whose stage
inputs are the same, so no stage ran again.

Figures by stage are listed below, as for r13.

=====================  ============  ============  ================
Stage                  WNS (ps)      TNS (ps)      Data nets > 80 ps
=====================  ============  ============  ================
Placement              -68.9         -3,340        423
Repair                 -21.8         -253          36
Clock tree             +0.5          0             0
Global route           +0.1          0             0
Detailed route         +1.6          0             16
Post-route repair      +5.6          0             16
=====================  ============  ============  ================

The position modules took 43 ps off the repair stage's setup miss and
closed the tree stage. The post-route repair stopped on RSZ-0074 again and
went on with sizing and pin swaps; with the hold repair it added 5 cells,
swapped 1 in Vt and rerouted 12 nets with 0 markers.

The sign-off run (``runs/r14/signoff_summary.txt``) passed 26 checks:
setup (+5.6 ps at SS) and hold (+4.0 ps at FF) in both modes at every
corner, ``rtl``, equivalence, gate-level simulation of both netlists, DRC,
LVS, IR (2.72% on VDD, 2.33% on VSS), clocks (clock-pin slew 57.4 ps at
TT) and power (155.8 mW at TT). It failed on:

- ``goals``: the die is 241.920 x 120.960 um against the frozen
  239.760 x 119.880 um. The floorplan sized the core from the synthesized
  cell area, which the position modules raised by 2.7%;
- ``record``: the synthesized cells (107,608) moved 2.7% from the recorded
  104,739;
- ``electrical``, on its pending row: ``sram_clock_buffer_5/A`` at
  115.5 ps at SS, 112.2 ps at TT and 111.4 ps at FF, the input of the clock
  buffer of an SRAM, driven from a tree net far away.

The own checks passed SLVT share (15.4%), hold-buffer share (0.40%),
utilization (49.7% at the start, 57.5% routed), region and bin density
(worst bin 64.2%), the held M7 share and loop latency, and missed clock
skew (50.3 ps), insertion (304.7 ps) and SRAM hold at FF under 10 ps of
uncertainty (+2.5 ps). The worst path after routing is in the tap bank's
coefficient update (``runs/r14/worst_path.rpt``).

7. ECO revision on r14
======================

The ECO stage ran on r14's routed database with the ECO revision's
constraints (10 ps of hold uncertainty, 80 ps on data nets), in 47 minutes
on 8 threads. Its figures by class are listed below, from
``build/eq_engine_eco/eco_classes.rpt`` (placement estimates for edited
nets up to the last row, extraction in the last). Pins over the limit
count the 80 ps data limit and the 110 ps clock limit together.

=======================  ===========  ============  ===============
After                    Setup (ps)   Hold FF (ps)  Pins over limit
=======================  ===========  ============  ===============
Start (base)             +5.6         -2.0          63
Slew class               +2.8         -2.0          4
Hold class               +2.8         +1.0          4
Setup class, extracted   +5.7         +0.3          4
=======================  ===========  ============  ===============

It added 107 cells, resized 4, swapped 3 in Vt (2 of them from SLVT to
LVT for hold), moved 48 of the base's instances (0.04%, against 3% at most)
and rerouted 289 nets with 0 router markers, while every clock net, power
shape, pin, macro and the outline stayed as they were (362 frozen objects
compared). The four pins left over their limit are inputs of SRAM clock
buffers, the worst ``sram_clock_buffer_5/A`` at 112.1 ps. The timer judges
them by the 80 ps data-net limit, although they belong to the clock tree,
which the ECO holds as the base built it. The shift mode's hold at FF is +1.3 ps.

The ECO revision's GDS and views were then written (``make eco-gds
views-eco``; the streaming step first needed its log folder made), the
views copied under ``views/eq_engine_eco/`` and the revision's sign-off run
made. It passed 28 checks: ``frozen`` (clock tree, pins, pin order,
outline, logic, M8, V8 and M9 unchanged against the base), setup (+5.7 ps)
and hold under 10 ps of uncertainty (+0.5 ps at FF, +8.2 ps at TT, +16.5 ps
at SS) in both modes, equivalence to the base's netlist, ``rtl``, ``rebuilt``
(6 of 6 views), DRC, LVS, IR (the base's 2.72% and 2.33%), power and the
moved share (0.04% against 3%). The power shapes on M1 to M7 equal the
base's (``make power-frozen``), and the check fails on a moved strap. The
run failed on ``goals`` (the base's die area) and ``record`` (no recorded
row for the revision yet), and stayed open on ``electrical``: four SRAM
clock-buffer inputs over the 80 ps limit, the worst 112.1 ps at SS.

9. Run r16 on the frozen outline
================================

r16 ran the content of commit 4024d0e (frozen 436-row outline) from an
empty build folder in a second checkout, on 8 threads. The die is
239.760 x 119.880 um with a starting utilization of 50.6%. Its figures
(``runs/r16/stage_figures.txt``) were -18.0 ps after repair, +2.3 ps after
the tree, +0.1 ps at global route and +1.5 ps routed, with hold at FF
+2.0 ps and 15 data nets over 80 ps. The post-route repair then stopped
in its detailed routing with DRT-1231, a pin without an access point, on
``phase[9].rotator/polarization[1].quadrature_low[0]$_DFF_P_/SI``, a net
that the repair had not touched (``runs/r16/closure_stop.txt``). It
stopped the same way in a second attempt, in which the repair resized 3
cells and swapped 1 in Vt and added none. A retry that destroys the named
pin's wire and routes again did not find the pin in the stage's log during
the session, and was taken out again. r16 has no GDS and no sign-off run.

10. Checks of the pass
======================

Run r15 is ``.ci/run`` on a clean clone of commit 9d927c6 with an empty
HOME: all ten steps of ``make test`` passed in 2,152 s on 4 threads.
``duplicates --change`` over this pass's commits lists only pairs of
declaration shapes that it marks as boilerplate; the repeated session setup
of the post-route repair and the ECO stage is now shared in
``flow/post_route.tcl``.
