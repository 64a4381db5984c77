==============================================================================
Twelfth pass: the ECO revision routed on the functional ECO
==============================================================================

1. Summary
==========

The ECO revision, made on the functional ECO, now routes clean and has
been through its whole lane. Its sign-off fails on max transition at SS,
hold at FF by 1.2 ps, one short that it takes over from the functional ECO
and eight spacing items between held clock wires and signal wires. These
stand in ``signoff/pending`` with their figures and causes, as does the own
clock-skew check, which reads 40.7 ps against 40 ps, and with them the
sign-off ends in SIGNOFF OPEN. ``scan_en`` meets its
ECO limits (hold +5.8 ps at FF under 10 ps of uncertainty, 68.2 ps of
slew), every chain shifts, and every fault of these checks fails its
check. The revision is not signed off.

The runs of this pass are listed below. Each one starts from r52's
functional ECO, which this pass did not rebuild.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r53    the ECO stage on the functional ECO, two routing trials from its
       start (sections 2 and 3), the stage with every signal net routed
       from its guide (commit 3144b4b), its lane and a trial of a routed
       Vt touch-up (sections 4 to 6)
=====  ====================================================================

2. The incremental route
========================

The ECO stage of commit bc944ca gave the router the 590 nets that its
edits touched. That route stayed at 636 markers from its third iteration to
its last, in r52 and again in r53, nearly all shorts and end-of-line rules
on M2 and M3 between a net that the router was given and a wire that it
kept. r53 added two rounds in which every signal net named by a marker
lost its wire and the router ran again. The first round rerouted 542 nets
and wrote a marker report equal byte for byte to the one before it, so the
second round was stopped by hand. The conflict therefore lies with wiring
that the markers do not name. Its cause inside the router was not found.

3. Routing trials from the stage's start
========================================

The stage now writes the router's starting point as ``eco_route.odb`` on
its first detailed route: the clock wiring held as special wiring, the
obstructions over it, and the touched nets without wires. Two scratch
sessions started there on CPUs 8 to 14 at 7 threads
(``runs/r53/eco_route_trials.txt``).

=====  ===========================================  ============================
Trial  Change at the start                          Result
=====  ===========================================  ============================
E1     the 50,198 obstructions over held clock      649 violations by 80% of
       wires destroyed                              the 0th iteration, then the
                                                    same DRT-1231 on an SE pin
E2     every signal wire destroyed (106,768), every 16,140, 1,526, 707, 10, 2,
       guide kept                                   2 and 0 violations; 36 min,
                                                    15.4 GB peak
=====  ===========================================  ============================

The obstructions cause neither the markers nor the missing access point.
Routing every signal net from its guide converges, as the closing notes of
the sign-off command report for an ECO on a routed block. The stage does
that since commit 3144b4b. The clock nets stay held as special wiring, so
the tree's wiring is unchanged.

4. r53: the ECO stage
=====================

``make eco`` ran at commit 3144b4b in 83 minutes
(``runs/r53/eco_stage.txt``). Its edits equal r52's: 214 cells added, 17
resized, 15 swapped in Vt and 85 moved. The router took 107,358 signal
nets and went from 16,140 violations to none in 7 iterations, exactly as
trial E2 did at another thread count. The stage's frozen-wiring check found
every clock wire, pin, macro and clock cell and both power nets equal to
the functional ECO's. The stage's figures after routing, from the flow's
extraction, are given below.

==========================  ===================  =======================
Figure (flow timer)         Before routing       After routing
==========================  ===================  =======================
Setup at SS, func           +3.7 ps              +2.1 ps
Hold at FF, func and shift  +3.0 ps              +1.5 and +2.5 ps
Data pins over 80 ps        0, worst 78.7 ps     14, worst 83.5 ps
``scan_en`` hold at FF      4 pins under 3 ps,   +4.3 ps
                            2 buffers
``scan_en`` slew            69.2 ps              68.2 ps
==========================  ===================  =======================

The repairs were judged on placement estimates of the new nets, before
routing. Once every net was routed again, the margins of 3 ps on hold and
3% on slew did not hold. ``runs/r53/eco_units.png`` shows the revision's
cells by unit (``make unit-picture`` on its database).

5. r53: the ECO revision's lane
===============================

The lane ran the Makefile's steps on the stage's database
(``runs/r53/lanes.txt``). Its results are listed below.

=============================  ===============================================
Step                           Result
=============================  ===============================================
sign-off                       SIGNOFF FAIL: 25 checks passed; routing, lvs,
                               slack, electrical and rebuilt failed
                               (``runs/r53/signoff_eco_summary.txt``)
``own-checks-eco``             10 of 11 pass; ``clock_skew`` 40.7 ps against
                               40 ps (``runs/r53/own_checks_eco.tsv``)
``power-frozen`` and fault     every supply shape on M1 to M7 equal; the moved
                               strap fails it
``scan-enable-eco``            5,630 endpoints; setup +1,616.9 ps, hold
                               +28.3 ps at SS and +5.8 ps at FF under 10 ps,
                               slew 68.2 ps at SS
                               (``runs/r53/scan_enable_eco.rpt``)
``scan-enable-eco-fault``      the late fault fails it at FF (-547.6 ps) and
                               the weak driver at SS (100.4 ps over 80 ps)
``scan-sim-eco`` and fault     8 of 8 chains; the broken and the inverted
                               chain fail it (``runs/r53/scan_sim_eco.txt``)
=============================  ===============================================

The sign-off's failed items are these:

* ``electrical``: 14 pins on 4 nets over 80 ps at SS in both modes, worst
  83.47 ps at ``fir/polarization[1].position[2].tap/_12824_/A``.
* ``slack``: hold at FF -1.227 ps in both modes, from
  ``sample_delay/held_x[7]`` to ``sample_delay/delayed_x[7]``, 5 of 11,779
  endpoints, 3.4 ps in all. The flow's extraction read +1.5 ps as the
  worst hold at FF.
* ``lvs`` and ``routing``: the functional ECO's short of
  ``clknet_leaf_110_clk_regs`` to ``net26656``, at the same place. The ECO
  holds that clock wire, and routing every signal net again did not clear
  it.
* ``routing``: one corner spacing on M3, four on M4 and three end-of-line
  keep-outs on M4, each between a held clock wire and a signal wire. The
  router reported no marker for them, so its own check did not see these
  rules between its wires and the held wiring. The incremental ECO of
  release 1.2 had none.
* ``rebuilt``: the committed views were release 1.2's ECO revision's.

The revision's views are now committed. A second sign-off run on the same
database, with the pending rows listed, ended in SIGNOFF OPEN: 26 checks
passed, and routing, lvs, slack and electrical failed on exactly the listed
items (``runs/r53/signoff_eco_open_summary.txt``). Both runs wrote the
revision's figures into ``runs/signoff.csv``.

6. Trial of a routed Vt touch-up
================================

The 14 pins lie on four nets, each driven by an LVT cell: a scan flop's
QN, an AOI21 of the functional ECO and two INVx1. Their SLVT twins keep the
footprint and pins, so no wire changes. In a scratch session on the routed
database and the stage's extraction, swapping the four drivers brought
every pin under 80 ps (worst 72.7 ps) and left setup and hold at their
worst values in both modes (``runs/r53/eco_slew_trial.txt``). The database
was not written. Whether the frozen clock tree admits a register's Vt twin
has not been checked.

7. Not run or not met
=====================

* The ECO revision is not signed off (section 5). The fixes that follow
  from this pass are not run: a routed Vt touch-up of the slew nets, more
  hold margin ahead of a route of every net, and spacing between held
  clock wires and signal wires.
* The functional ECO's short at ``window/valid_delay[29]`` is carried into
  the ECO revision. Its cause is still the one in the functional ECO's
  pending row.
* The functional ECO and the base were not rebuilt in this pass, and no
  clean ``make signoff`` of all levels on one commit and no ``signoff run
  --release`` were made.
* ``make test TEST_LANES=2`` on a clean clone of commit 32b89be (r53ci),
  alone on the machine's 15 cores, passed 14 of 14 steps in 21.7 minutes
  (``runs/r53/ci.txt``). ``.ci/run`` with an empty HOME was not run.
