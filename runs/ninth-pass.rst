==============================================================================
Ninth pass: power recovery in the phase search and the FIR
==============================================================================

1. Summary
==========

Release 1.1 left the power goal of at most 149.0 mW open at 155.7 mW. This
pass measured where the rotators' power goes, then changed three parts of
the RTL, each with every output bit for bit and cycle for cycle the same:

* the test phases are built in pairs of opposite angle, which share the
  broadcast register and the four products of each polarization
  (section 3),
* each polarization's squared distance is summed and held to 512 before its
  register, which saves registers but no power (section 4),
* the FIR's complex products take three multiplications, with the pre-adds
  registered one clock ahead of the products (section 5).

The three together went into one full run, r38 (section 8), and the ECO
revision was made on its base in r43 (section 10). A clean rebuild, r44,
did not repeat r38's routing, since one step of the flow does not repeat
(section 11). With that step replaced, two clean runs of one commit, r46
and r46b, gave the same layout, and r46 is the new candidate (section 12).
The ECO stage repeated on r46's base (r46c), and the release run r47, on a
clean clone of commit 5c1576b beside the locked limits, rebuilt r46's
layouts and ended in SIGNOFF PASS for both revisions (section 13).
A fourth
change, the derotator's constants as radix-4 digits, was measured on the
unit alone and is kept as a patch for a later release (section 6). The
wire share of the symbol bus is small, so the rotators were not moved
(section 2.2).

The runs of this pass are listed below.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r34    measurements on release 1.1's routed base (r30): rotator power by
       pipeline stage, wire and pin share of switching, a picture coloured
       by unit
r35    the FIR with registered pre-adds, an RTL trial, synthesis to repair,
       stage power at global placement
r36    the derotator's constants as radix-4 digits, the unit synthesized
       alone
r37    paired rotators (commit 169bead), synthesis to clock tree, stage
       power at the tree
r38    pairs, square sums and FIR (commit e26ca8c), ``make signoff
       SIGNOFF_LANES=2`` on a clean clone and an empty build folder
r39    r37's repair database, clock tree with the leaf ladder down to BUFx2
r40    r37's repair database, clock tree with a buffer ahead of each early
       clock gate
r41    ``make test TEST_LANES=2`` on a clean clone of commit e26ca8c, beside
       r38's flow
r42    paired rotators and square sums (commit 5a441a0), synthesis to
       global placement, stage power there
r43    the ECO revision on r38's routed base (commit c504655), with its
       sign-off run, own checks and power-grid comparison
r44    ``make signoff SIGNOFF_LANES=2`` on a clean clone of commit c504655,
       a rehearsal of the release run before the ECO views were renewed;
       its ECO lane was stopped
r45    the repair stage four times from r44's placed database, twice as
       committed and twice without ``optimize_mirroring``
r46    ``make signoff SIGNOFF_LANES=2`` on a clean clone of commit 797cee2,
       whose flow mirrors cells in a fixed order
r46b   ``make gds`` on a second clean clone of commit 797cee2, beside r46
       on other cores, to compare the two layouts
r46c   the ECO stage again on r46's routed base (commit 5c1576b), to compare
       with r46's ECO revision
r47    the release run: ``make signoff SIGNOFF_LANES=2`` on a clean clone of
       commit 5c1576b beside the locked limits, then ``signoff run
       --release`` on both revisions
=====  ====================================================================

2. Measurements of release 1.1
==============================

2.1 Rotator power by stage
--------------------------

``runs/r34/rotator_stages.tcl`` assigns every cell of the twelve rotators to
the pipeline stage whose registers its fan-in cone feeds, and sums r30's
sign-off power table over them (``runs/r34/rotator_stages.txt``). The
products take over half of the rotators' 18.5 mW.

======================  ======  =========  ==========
Stage                   Cells   Registers  Power (mW)
======================  ======  =========  ==========
Broadcast               529     480        1.12
Products                13,105  1,512      9.74
Sums and slicer         9,666   288        4.44
Squares                 3,526   480        2.30
Total and quantizing    1,755   84         0.78
Valid and other         262     60         0.10
======================  ======  =========  ==========

Phases b and B - 1 - b have the same cosine and opposite sines, and the
broadcast and product stages of the two rotators of each pair took within
5% of each other. Sharing them was predicted to save 5.0 to 6.3 mW,
counting half of the symbol bus's 0.40 mW of buffers and the clock leaves
of about 1,000 fewer registers.

2.2 Wire and pin share of switching power
-----------------------------------------

``runs/r34/wire_share.tcl`` splits each net's switching power by its wire
and pin capacitance from r30's extraction, with the sign-off run's activity
(``runs/r34/wire_share.txt``). Its sum over the design equals the sign-off
table's 26.90 mW of switching.

===============================================  =======  ==========  ==========
Bus                                              Nets     Switching   Wire share
===============================================  =======  ==========  ==========
Symbol bus, FIR to the broadcast registers       402      0.30 mW     72%
FIR samples from the ingress register            1,377    1.28 mW     36%
FIR samples from its own input history           620      0.55 mW     34%
Coefficients, tap bank to FIR                    2,410    0.02 mW     37%
Whole design                                     118,974  26.90 mW    25%
===============================================  =======  ==========  ==========

The symbol bus is mostly wire, but its wire takes 0.21 mW in all, so moving
the pairs next to the symbol delay could recover at most about 0.2 mW. The
placement was left to the placer.

2.3 Units in the layout
-----------------------

``make unit-picture STAGE=final`` draws a stage's cells in one colour per
unit (``scripts/unit_picture.py``). Release 1.1's layout is in
``runs/r34/units_release_1_1.png``. Data enters on the west edge. The FIR
fills the west 45% at full height with the sample-delay SRAMs in pairs on
the north and south edges, the tap bank sits between the FIR and the
rotators, the rotators fill the centre and the north and south strips, the
window surrounds its two columns of SRAMs, and the derotator, symbol delay
and egress take the east. Four of the six pairs had their two phases on
opposite sides of the die.

3. Paired rotators
==================

One rotator now serves phases b and B - 1 - b. It forms y_I x C, y_Q x C,
y_I x abs(S) and y_Q x abs(S) once in each polarization, and each phase adds
or subtracts the sine products. The middle phase of an odd B has a sine of
0 and a rotator of its own. A sine product is subtracted by one member of
its pair, and the borrow out of its low bits reaches the rounded sum, so it
keeps every bit from its lowest digit. The cosine products keep the
trimming of release 1.1. The sums are exact before the rounding, so every
distance is as before.

``make rotator-pair`` compares the pairs with release 1.1's one-phase
rotator for every B from 12 to 24, clock by clock: every phase's distance,
its valid bit and the four slicer errors of both polarizations, with each
polarization's input swept through all 2^20 values, then random beats and
resets. All 13 phase counts passed with no mismatch (165.8 million
comparisons at B = 12). ``make rotator-pair-fault`` changes one rounding
constant by one, and the test then fails with 98,176 mismatches at B = 12.
Both run in ``make test``.

The locked testbench passed all eight runs, coverage passed, and mutants
passed with two survivors. One is new: bit 4 of the rotated value
inverted at the slicer's lower clamp. The clamp compares with -256, a
multiple of 32, and moving the value by 16 never crosses one, so the
comparison is the same. ``tests/formal/rotator_clamp.sby`` proves it, and
fails once the inversion moves to the sign bit.

r37 took the pairs alone from synthesis to the clock tree:

==========================================  ==========  ==========
Figure (clock tree, SS, TT power)           r30         r37
==========================================  ==========  ==========
Registers                                   6,767       5,749
Synthesized cell area (um2)                 12,759.8    11,804.3
Starting utilization                        50.6%       47.2%
WNS at SS after the tree (ps)               -1.9        +2.0
Hold at FF after the tree (ps)              +5.9        +3.6
Hold buffers                                635         759
Register skew (ps)                          41.0        62.0
Clock tree power (mW)                       6.58        5.82
Flip-flop power (mW)                        14.14       11.69
Combinational power (mW)                    44.52       41.66
Power with the SRAM addition (mW)           155.31      149.26
==========================================  ==========  ==========

The pairs saved 6.05 mW at the tree, inside the predicted range
(``runs/r37/power_cts.rpt``). The skew rose because the tap bank's three
gated branches arrived 16 to 20 ps ahead of the mean, at leaves already of
the ladder's smallest size (section 7). The starting utilization stays
within the floorplan check's 45 to 55% with the frozen outline.

4. Square sums held to 512
==========================

Either polarization at 512 or more saturates the joint distance alone. Each
polarization's two squares are now summed and held to 512 in one 10-bit
register, where four 11-bit squares were registered before. That is 20
flops in place of 44 for each phase, 288 fewer at B = 12. The joint
distance is the same: below 512 the sums are equal, and at or above it
both saturate.

r42 took the pairs with this change from synthesis to global placement,
where r37's placement of the pairs alone gives the comparison:

==========================================  ==========  ==========
Figure (global placement, TT power)         r37         r42
==========================================  ==========  ==========
Registers                                   5,749       5,509
Flip-flop power (mW)                        11.96       11.43
Combinational power (mW)                    40.23       40.95
The six rotators (mW)                       13.06       13.06
Power with the SRAM addition (mW)           142.17      142.35
==========================================  ==========  ==========

The 240 flops saved 0.53 mW, and the adders and comparison ahead of the
new registers took it back, so the rotators gained nothing
(``runs/r37/power_place.rpt``, ``runs/r42/power_place.rpt``). The other
units moved by up to 0.16 mW, which is the spread between placements. The
change was already in r38 when this was measured. It stays, since it
changes neither function nor power and saves 240 registers, but it is not
counted as a gain.

5. FIR with registered pre-adds
===============================

r33 took each complex product of the FIR in three multiplications but put
the pre-adders in front of the products and missed by 403 ps. In r35 the
pre-adds are registered one clock ahead, so no adder shares a stage with a
multiplier and the FIR keeps its four clocks:

* the sum and difference of each new sample are registered from the input
  port, beside the ingress register,
* the older sample's sum and difference are copied from those registers
  when the history loads,
* each coefficient's sum is written with its tap, on the same gated clock.

A coefficient sum formed from the taps one clock late changes the function,
and the testbench failed on such a copy, so the taps' timing is kept
exactly. 288 flops were added (0.43 mW) and 228 product flops removed.

==========================================  ==============  ==============
Figure (global placement)                   r30             r35
==========================================  ==============  ==============
WNS and TNS at SS (ps)                      -80.8, -2,973   -35.4, -1,254
FIR power (mW)                              21.02           17.88
Tap bank power (mW)                         8.38            8.97
Power with the SRAM addition (mW)           147.24          144.47
==========================================  ==============  ==============

The FIR saved 3.1 mW and the whole design 2.8 mW at global placement
(``runs/r35/power_place.rpt``, patch ``runs/r35/registered_pre_adds.patch``).
The worst paths moved to the tap bank's coefficient sums, -1.9 ps after
repair. The locked testbench, coverage and mutants passed.

6. Derotator constants as radix-4 digits
========================================

The derotator's 16 products are general multiplications by a constant
read from a 48-entry table into one register; the selection itself is 1.3%
of the unit. Holding the magnitudes and applying the sine's sign in the
sums made the unit larger (11,990 cells against 11,404). Holding each
constant as radix-4 digits made it smaller:

======================================  ==========  ==========
Derotator alone, 12 phases              r30 RTL     r36
======================================  ==========  ==========
Cells                                   11,404      9,171
Area (um2)                              1,385.2     1,172.1
Longest register path at SS (ps)        682.8       633.5
Power, pin loads only (mW)              4.77        4.18
======================================  ==========  ==========

The power figure replays the unit's captured workload inputs on its own
netlist without wires or clock tree, so it is an estimate
(``runs/r36/derotator_synth.txt``). The testbench, coverage and mutants
passed, and a comparison with release 1.1's derotator for every B from 12
to 24 found no difference. The change was ready after r38 had started, so
it is not in this layout; the patch is ``runs/r36/derotator.patch``.

7. Clock skew of the gated branches
===================================

In r37 the tap bank's gated leaves were already BUFx4, the smallest size of
the leaf ladder. r39 extended the ladder down to BUFx2 with eight rounds:
the rounds converged, but the skew stayed at 61.8 ps
(``runs/r39/leaf_ladder.patch``). r40 instead put one BUFx4 ahead of each
clock gate whose registers arrived over 12 ps ahead of the mean; the three
tap bank gates got one each and the skew fell to 44.0 ps
(``runs/r40/gated_branch.patch``). In r38, whose tap bank also writes the
coefficient sums on its gated clocks, the tree read 36.5 ps with the flow
unchanged, so neither change was adopted (``runs/r37/clock_spread.txt``).

8. Full run r38
===============

r38 is ``make signoff SIGNOFF_LANES=2 CPUS=0-6 THREADS=7 ROUTE_CPUS=0-7``
on a clean clone of commit e26ca8c with an empty build folder, started at
03:44 UTC. It holds the paired rotators, the square sums and the FIR with
registered pre-adds. The stages' own figures, with estimated parasitics,
are listed below beside r30's.

=====================================  ==============  ==============
Figure                                 r30             r38
=====================================  ==============  ==============
Synthesized cell area (um2)            12,759.8        11,540.7
Starting utilization                   50.6%           46.2%
WNS and TNS at global placement (ps)   -80.8, -2,973   -7.0, -22.3
Repair stage run time (min)            28              9
Registers                              6,767           5,569
Register skew at the tree (ps)         41.0            36.5
Insertion at the tree (ps)             298.1           288.7
WNS at global route (ps)               +0.1            -0.8
Hold at FF at global route (ps)        +8.0            +8.0
Utilization at global route            58.4%           52.4%
=====================================  ==============  ==============

``make stage-power STAGE=grt`` on r38's global-route database reads
143.74 mW with the SRAM addition, 5.3 mW under the goal
(``runs/r38/power_grt.rpt``). By class, the clock tree takes 5.08 mW, the
flops 10.88 mW and the combinational cells 37.66 mW. The six rotators take
12.98 mW in all, the FIR 17.72 mW and the tap bank 8.62 mW.

Detailed routing ended with 0 markers after its iterations, and the
closure stage left 0 markers too. The flow's final report reads setup
+0.1 ps at SS and hold -0.5 ps at FF, on the input port ``in_data[68]``
into its ingress register, with 951 hold buffers and 13.8% SLVT
(release 1.1: +5.7 ps, +3.0 ps, 764, 15.2%). The new registers of the
sample pre-adds load the same input ports as the ingress register, and the
closure stage's hold repair did not reach the last half picosecond.

The ECO lane stopped at its first step. ``repair_design`` in
``flow/eco.tcl`` stopped on scan_en's branch to the sample delay's clock
gate::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sample_delay/held_gate/gate/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net25809

The ECO holds every clock net and its driver, clock gates included, so
that the tree stays as built. In release 1.1's layout no held gate sat on
a net over 80 ps. The gates are now released for ``repair_design`` alone
and held again after it, with the clock nets still held (commit 05db958).
Run by hand on r38's base, the repair then completed, with 48 slew
violations removed by 79 buffers in 47 nets and 8 cells resized; the rest
of the ECO stage was not run in r38. Every later step of r38's ECO lane
needs that database, so none of them ran in r38; section 10 gives the ECO
revision made later on r38's base (r43).

The base's sign-off run read the figures below (``runs/r38/power_by_unit.txt``
gives the power by unit and class).

=====================================  ==============  ==============
Sign-off figure                        r30             r38
=====================================  ==============  ==============
Power with the SRAM addition (mW)      155.68          146.32
Clock tree power (mW)                  6.48            5.90
Flip-flops and clock gates (mW)        14.09           10.98
Combinational (mW)                     44.93           39.47
The rotators (mW)                      18.48           13.17
FIR (mW)                               21.48           18.11
Tap bank (mW)                          8.57            9.12
Setup at SS (ps)                       +5.7            +0.06
Hold at FF (ps)                        +2.2            +4.1
Clock skew at SS (ps)                  37.4            37.0
Clock latency at SS (ps)               279.3           273.1
Port-register skew (ps)                13.9            10.8
IR drop, worst rail                    2.29%           2.21%
Routed utilization                     58.4%           52.4%
=====================================  ==============  ==============

The power falls by 9.4 mW to 146.32 mW, under the goal of 149.0 mW. Every
check of the layout passed: bench, coverage, mutants, gatesim, equiv, rtl,
LVS, DRC, routing, timing at every corner in both modes, clocks,
electrical, grid and IR. The run ended in SIGNOFF FAIL on three items
outside the layout: ``rebuilt`` (the committed views were release 1.1's),
``goals`` (the pending row of the power goal had nothing left under it)
and ``record`` (``runs/signoff.csv`` held release 1.1's figures). Commit
095ed7c carries r38's base views, its figures and an empty pending list,
and ``signoff run --only rebuilt`` on r38's build then passed 9 of 9; the
whole sign-off run was not repeated. For that check r38's clone was moved
to commit 05db958 with those files while its base lane ran reset-x,
scan-sim and own-checks, whose scripts that move did not change. Setup is met by 0.06 ps, far less
than release 1.1's 5.7 ps, while hold, skew, latency, port skew and IR
drop all widened.

9. The rest of r38's base lane
==============================

The steps of r38's base lane after own-checks were run on r38's build
from 07:56 UTC, at commit c943958, whose scripts for them are those of
e26ca8c. ``check-halo``, ``scan-enable``, ``clock-groups`` and
``views-fault`` passed, each with its fault where it has one
(``runs/r38/scan_enable.rpt``: ``scan_en`` setup +1,615.5 ps at SS, hold
+5.7 ps at FF, worst slew 94.5 ps at SS on the sample delay's clock gate,
against 110 ps; ``runs/r38/clock_groups.rpt``).

``own-checks-fault`` failed. The start-utilization fault added 8% of the
core, which took release 1.1's 50.6% past the 55% bound but takes release
1.2's 46.2% only to 54.2%, so the check passed on the faulty database.
The fault now adds what takes the floorplan to 58% from any start (commit
c504655). Run again on r38's build, each of the 11 faults failed its own
check alone (``runs/r38/own_checks_fault.txt``).

10. ECO revision on r38's base (r43)
====================================

Two more attempts on r38's base stopped at the ECO stage's own check that
no edit reaches a clock net, on the leaf net
``clknet_4_9__leaf_tap_bank/position[2].gated_clk``. The second named the
cell: the dummy load inverter ``clkload17``, which the legalization at the
end of the slew repair's incremental global route had moved. The first
attempt's reading, that the setup repair had resized a register there,
was wrong. ``flow/eco.tcl`` now locks every placed cell with a pin on a
clock net (5,953 cells) until the reroute, and bars other sizes of
registers and clock gates, whose clock pins would move (commits 39980f6
and c504655). In release 1.1's layout no such cell moved.

r43 is the third attempt: ``make eco-gds views-eco`` on r38's build at
commit c504655 (``CPUS=8-14 THREADS=8``, the router at its fixed 8
threads), from 09:01 UTC. The stage took 68 minutes on 7 cores
(``runs/r43/eco_stage.txt``).

=====================================  ==============  ==============
ECO stage                              r22 (rel. 1.0)  r43
=====================================  ==============  ==============
Data nets over 80 ps before            --              47 (func)
Slew buffers; cells resized in all     81; 4           79; 9
Setup at SS after the slew repair      --              -10.6 ps
Hold buffers                           38              25
Cells swapped to another Vt            13              11
Cells moved                            37 (0.03%)      42 (0.04%)
Nets given to the router, and beyond   337, 17         289, 9
Router markers                         0               0
=====================================  ==============  ==============

The views were written from it and copied into ``views/eq_engine_eco/``,
and its sign-off run, ``signoff run signoff/eq_engine_eco.toml -j 8
--record`` on r38's build with those views, ended in SIGNOFF PASS with 29
checks passed (``runs/r43/eco_signoff_summary.txt``); it wrote the ECO
revision's rows of ``runs/signoff.csv``. Its own checks passed 11 of 11
(``runs/r43/own_checks_eco.tsv``), and ``power-frozen`` found every power
shape on M1 to M7 equal to the base's, and failed with its moved strap
(``runs/r43/power_frozen.txt``).

=====================================  ==============  ==============
ECO revision sign-off                  r30 (rel. 1.1)  r43
=====================================  ==============  ==============
Power with the SRAM addition (mW)      155.72          146.35
Setup at SS (ps)                       +5.9            +2.0
Hold at FF, 10 ps uncertainty (ps)     +1.9            +0.55
Hold at SS (ps)                        +16.6           +19.6
Worst data-net transition (ps)         78.0            77.6
Cells moved, share of the base         0.031%          0.039%
Hold buffers, both revisions           802             976
IR drop, worst rail                    2.29%           2.21%
=====================================  ==============  ==============

The power goal is met in the ECO revision too. Its setup and hold margins
are narrower than release 1.1's: the worst hold path at FF runs from
``sample_delay/held_x[7]`` to ``sample_delay/delayed_x[7]`` (+0.55 ps),
and the worst setup path at SS ends at the tap bank's coefficient sums.

11. Rehearsal r44 and a layout that does not repeat
==================================================

r44 is ``make signoff SIGNOFF_LANES=2 CPUS=0-6 THREADS=7 ROUTE_CPUS=0-7``
on a clean clone of commit c504655 with an empty build folder, started at
09:01 UTC beside r43. That commit carries r38's base views and release
1.1's ECO views, so its ECO sign-off could not pass ``rebuilt`` and
``record``; the run was to show whether a clean build repeats r38's base.

It does not. r44's base sign-off run passed 28 checks, among them bench,
coverage, mutants, gatesim, equiv, rtl, LVS, DRC, routing, timing at every
corner in both modes, clocks, IR and ``record`` (146.33 mW, setup
+0.09 ps at SS, hold +4.1 ps at FF), and failed ``rebuilt``: in each of
the six Liberty views the capacitance of the output ``out_data[34]`` is
0.1563 fF against the committed 0.1580 fF, 1.1% apart, over the check's
1% (``runs/r44/signoff_summary.txt``). Every other step of its base lane
passed: views, reset-x, scan-sim, own-checks, check-halo and scan-enable
with their faults, clock-groups and views-fault
(``runs/r44/lanes.txt``), own-checks-fault with the renewed
start-utilization fault among them. Its ECO lane was stopped in the ECO
stage at 12:10 UTC to free the cores for the probes below; it could not
have passed ``rebuilt`` in any case.

``runs/r44/reproducibility.txt`` traces the difference. Synthesis,
placement, the repair stage's reports, the clock tree's reports and the
final netlist are equal, but ``repair.odb`` differs: two cells of the
phase selection, ``select/_1187_`` and ``select/_1207_``, stand at the same
places with other orientations (MY against R0, MX against R180). The
repair stage ends with ``optimize_mirroring``, the only step of the flow
that mirrors cells in place. From there one net's global-route guides differ
(``select/_0152_``), and detailed routing then differs across the die:
142,566 lines of the routed DEF and the out_data[34] wire. The global-route
stage itself repeats: run twice more from r44's clock-tree database, each
on 4 cores with 7 threads, it wrote r44's guides byte for byte. An
OpenROAD change of June 2026 is titled as making ``optimize_mirroring``
deterministic; whether the OpenROAD on this machine (26Q2) carries it was
not checked, but it mirrored these two cells differently in two runs. Releases 1.0
and 1.1 repeated byte for byte (r19, r22 and r30), so the flow has the
same exposure there, which those layouts happened to escape.

r45 ran the repair stage four times from r44's placed database, each in
a session of its own (``runs/r45/mirroring_trial.txt``). The two runs as
committed differ from each other, and from r38 and r44, in the
orientation of up to three cells: the four runs gave four results. The
two runs without ``optimize_mirroring`` are equal cell for cell. Without
it the stage's own estimate of setup is worse, -7.0 ps and a TNS of
-96.1 ps against -4.0 and -36.7 ps; the later stages' repair was not run
on it.

Until the flow repeats, a release run cannot pass ``rebuilt`` against
views committed from another run. The next step is to take
``optimize_mirroring`` out of the repair stage (or to replace it by a
mirroring that repeats), make a new full run, commit its views, and repeat
it as the release run.

12. Mirroring in a fixed order and full run r46
==============================================

``optimize_mirroring`` keeps its nets by address and sorts them with an
unstable sort, so the order in which it tries its candidates changes from
run to run. ``mirror_for_wirelength`` in ``flow/common.tcl`` applies the
same rule in the database's own order: the nets of at most 100 pins by
falling half-perimeter (a stable sort) give as candidates each movable
core cell with a pin on the edge of their box, and a candidate is mirrored
about its vertical axis where the summed half-perimeter of its nets does
not grow. It replaces ``optimize_mirroring`` at the end of the repair and
clock-tree stages (commit 797cee2). On r44's placed database made legal,
two runs of it mirrored the same 31,415 cells (half-perimeter -2.03%),
and ``optimize_mirroring`` mirrored as many, two of them otherwise; it
takes about 20 s.

r46 is ``make signoff SIGNOFF_LANES=2 CPUS=0-6 THREADS=7 ROUTE_CPUS=0-7``
on a clean clone of commit 797cee2 with an empty build folder, started at
13:47 UTC; r46b is ``make gds CPUS=8-14 THREADS=7 ROUTE_CPUS=7-14`` on a
second clean clone of the same commit, started beside it. Their repair
and clock-tree databases are equal cell for cell, and their guides,
routed DEF, netlists and parasitics are equal byte for byte but for the
SPEF's date (``runs/r46/reproducibility.txt``). They are equal to r44's
too: in r44 ``optimize_mirroring`` happened to give the order's result.
r46's base therefore has r44's figures. r46's base reached its GDS at
16:50 UTC and both lanes ended by 18:32 UTC.

=====================================  ==============  ==============
Sign-off figure                        r38             r46
=====================================  ==============  ==============
Power with the SRAM addition (mW)      146.32          146.33
Setup at SS (ps)                       +0.06           +0.09
Hold at FF (ps)                        +4.1            +4.1
Hold at SS (ps)                        +21.7           +23.0
Clock skew at SS (ps)                  37.0            37.0
Clock latency at SS (ps)               273.1           273.1
IR drop, worst rail                    2.21%           2.21%
ECO revision: power (mW)               146.35 (r43)    146.35
ECO revision: setup at SS (ps)         +2.0 (r43)      +2.4
ECO revision: hold at FF (ps)          +0.55 (r43)     +0.52
ECO revision: cells added, moved       104, 42 (r43)   105, 43
=====================================  ==============  ==============

Both sign-off runs passed every check of their layout: bench, coverage,
mutants, gatesim, equiv, rtl, LVS, DRC, routing, timing at every corner in
both modes, clocks, electrical, grid, IR, goals and, in the ECO revision,
frozen (``runs/r46/signoff_summary.txt``,
``runs/r46/eco_signoff_summary.txt``). Both ended in SIGNOFF FAIL on
``rebuilt``, since the committed views were r38's and r43's, and the ECO
revision also on ``record``: its moved share, 43 cells, lies 2.4% above
r43's 42, over the 2% allowed. Every other step of both lanes passed,
each fault failing its check (``runs/r46/lanes.txt``,
``runs/r46/own_checks_fault.txt``). The ECO stage added 81 slew buffers in
48 nets and 24 hold buffers, resized 9 cells, swapped 15 to another Vt and
gave 298 nets to the router, which ended with 0 markers
(``runs/r46/eco_stage.txt``). The power by unit and class is that of r38
within 0.01 mW (``runs/r46/power_by_unit.txt``).

r46's SDC views listed two lines of the SRAM cells' derates in another
place than r44's, from a layout that is the same: ``write_sdc`` orders
those derates by something other than their names. The run of them is now
sorted (commit fee8f94; r44's and r46's files are then equal), and r46's
views of both revisions were written again with it on r46's build
(``make views`` and ``make views-eco``) and committed.

With those views in ``views/``, each revision's whole sign-off was run
again on r46's build at commit fee8f94 with ``--record``: ``signoff run
signoff/eq_engine.toml -j 7 --record`` ended in SIGNOFF PASS with 28
checks, and ``signoff run signoff/eq_engine_eco.toml -j 8 --record``, in a
copy of the clone that shares its build, in SIGNOFF PASS with 29, each
with ``rebuilt`` 9 of 9 (``runs/r46/signoff_record_base.txt``,
``runs/r46/signoff_record_eco.txt``). Their rows of ``runs/signoff.csv``
are committed: the base's from the first run, the ECO revision's from the
second. The locked files were not present, so ``lock`` was not compared,
and ``record`` was written rather than compared.

13. The ECO stage again (r46c) and the release run (r47)
========================================================

r46c is the ECO stage alone, run again on r46's routed base at commit
5c1576b (``flow/eco.tcl`` with ``ECO_BASE`` at r46's base database, on
cores 7 to 14 at the ECO's fixed 8 threads, into a folder of its own),
from 19:39 to 20:26 UTC. Its routed DEF, netlists, parasitics (their date
aside), class report, router report and timing report are equal to those
of r46's ECO stage; only the stage's run time differs
(``runs/r46/eco_repeat.txt``). The ECO stage therefore repeats on one
base, as the base flow does.

r47 is the release run of release 1.2: ``make signoff SIGNOFF_LANES=2
CPUS=0-6 THREADS=7 ROUTE_CPUS=0-7`` on a clean clone of commit 5c1576b,
next to the locked limits, with an empty build folder, from 19:38 UTC.
The base reached its GDS at 21:50 UTC and both lanes ended at 23:31
UTC. Its guides, routed DEF, netlists and parasitics are equal to r46's
in both revisions, and so are the sign-off figures of each revision's
report (92 and 98), but for the RTL simulation's run time; the own
checks, ``scan_en`` and clock-group reports and the ECO stage's report
are r46's too, the stage's run time aside
(``runs/r47/reproducibility.txt``).

Both sign-off runs ended in SIGNOFF PASS: 30 checks for the base and 31
for the ECO revision, with ``lock`` compared (3 of 3), ``rebuilt`` 9 of 9
against the committed views and ``record`` compared with the figures in
``runs/signoff.csv`` (``runs/r47/signoff_summary.txt``,
``runs/r47/eco_signoff_summary.txt``). Every other step of both lanes
passed, each fault failing its check (``runs/r47/lanes.txt``,
``runs/r47/own_checks_fault.txt``, ``runs/r47/power_frozen.txt``); the own
checks passed 11 of 11 on each revision (``runs/r47/own_checks.tsv``,
``runs/r47/own_checks_eco.tsv``).

On the same build and commit, ``signoff run signoff/eq_engine.toml
--release -j 7`` and ``signoff run signoff/eq_engine_eco.toml --release
-j 8`` ran side by side from 23:31 to 00:04 UTC: SIGNOFF PASS for both,
with 30 checks for the base and 31 for the ECO revision, ``lock``,
``rebuilt`` and ``record`` included
(``runs/r47/signoff_release.txt``, ``runs/r47/eco_signoff_release.txt``).
Commit 5c1576b is release 1.2 (tag ``release-1.2``).

14. Not run or not met
======================

* Setup at SS is met by 0.09 ps in the base (release 1.1: 5.7 ps) and by
  2.4 ps in the ECO revision (5.9 ps); hold at FF by 0.52 ps in the ECO
  revision (1.9 ps); the own clock-skew check by 1.0 ps (1.9 ps).
* The derotator change was measured on the unit alone (section 6).
* The square sums were measured at global placement only (section 4).
* The pairs were not placed by hand next to the window sums, since the
  symbol bus's wire takes 0.21 mW in all (section 2.2).
* ``duplicates`` lists the rotator pair test's reference copy of release
  1.1's rotator against the RTL's helper functions; the copy is kept as it
  was released.
