==============================================================================
Eleventh pass: scan enable on every level, and document corrections
==============================================================================

1. Summary
==========

This pass corrects the interface and engine specifications where they
stated something false or left a gap, and extends the project's own scan
checks to every level that the tree signs off. ``scan_en`` is held by case
analysis in both sign-off modes, so the sign-off run never times its paths
to the SE pins. Until this pass ``make scan-enable`` timed them on the base
alone, at the base's limits, and the ECO revision's lane had neither that
check nor a scan shift simulation.

The runs of this pass are listed below.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r51    reference-model runs of the LMS acquisition range
       (``runs/r51/acquisition_range.py`` and its output)
r52    the base and the functional ECO rebuilt on an empty build folder
       with their lanes, and the ECO revision's stage on the functional
       ECO, which ended on 636 router markers (sections 4 and 5)
=====  ====================================================================

2. Documents
============

The statements below were corrected. The design's behaviour is unchanged.

=============================================  ==============================================
Place                                          Now states
=============================================  ==============================================
Interface 1, engine specification 11.2         ``clk`` enters on M5 on the north edge, above
                                               the registers' centroid (x = 126.780 um)
Interface 2.2                                  the symbol count equals the sample count only
                                               where no internal reset falls between
Interface 3.2, FREEZE and RUN                  the LMS updates stop and resume; TAP_RESET
                                               still loads the initial taps while frozen
Interface 4, QUALITY_READ with PHASE_READ      a packet counts 0 in S* and N only when it
                                               follows the symbol by 15 slots or fewer
Engine specification 3.1                       ``clk`` may stop at either level
Engine specification 3.3                       a reset must follow scan shift
Engine specification 8.2                       the taps acquire up to 7 degrees of rotation
                                               from their initial values (r51), and
                                               TAP_RESET restarts acquisition
Engine specification 13                        the convergence run's channel has a net
                                               rotation of 5.7 degrees
=============================================  ==============================================

In r51, at B = 12 and the default step size, over 20,000 symbols of a pure
rotation, 5 and 7 degrees converged in 16 of 16 streams and 8 to 15 degrees
in none of 40. One of three streams of 80,000 symbols locked at 8 degrees.
After 30,000 beats of noise, 3 of 3 streams recovered with a TAP_RESET and
1 of 3 without one.

3. Scan enable on every level
=============================

``make scan-enable``, ``scan-enable-feco`` and ``scan-enable-eco`` now come
from one set of rules (``flow/scan_enable.mk``), each reading its level's
final netlist and the slow-corner SPEF of that level's sign-off run. The
base and the functional ECO are timed against ``constraints/scan_enable.sdc``.
The ECO revision is timed against ``constraints/eco_scan_enable.sdc``, which
adds 10 ps of hold uncertainty and holds the ``scan_en`` nets to 80 ps.

Each fault is an SDC read after the level's own:

* ``scan_enable_late.sdc`` moves the port's budget to 4.1 ns, and every
  level must fail on setup at FF.
* ``scan_enable_slow_edge.sdc`` drives the port with an INVx1 in place of
  the BUFx2, which slows the first net's edge to about 100 ps at SS. This
  lies between 80 and 110 ps, so only the ECO revision's check must fail on
  it. Its first form, an input transition of 95 ps, did not act, since the
  driving cell sets the port's edge (``runs/r52/eco_scan_enable_faults.txt``).

``scan-sim-feco-fault`` and ``scan-sim-eco`` (with its fault) come from the
rules of ``scan-sim``. The ECO revision is shifted through the functional
ECO's chain list, since the ECO stitches no chain and the simulation traces
hold buffers on chain nets.

The ECO stage (``flow/eco.tcl``) now reads the scan-enable mode as well. It
reports ``scan_en`` hold at SS and FF and the tree's worst transition among
its figures, and puts a delay buffer in front of every SE pin whose hold
slack from ``scan_en`` is under the 3 ps margin. Reading a mode keeps the
case that the mode before it set on ``scan_en``, so the stage lifts it.
The resizer's ``insert_buffer`` crashed on this database while naming the
buffer (signal 11 in ``dbBlock::makeNewInstName``), so the buffers are made
in odb.

Run alone on release 1.2's rebuilt base with the flow's extraction, these
procedures read ``scan_en`` hold at FF of -1.2 ps under 10 ps of
uncertainty and 94.5 ps of slew. Three buffers raised the hold to +9.1 ps
(``runs/r52/eco_scan_enable_trial.txt``). The base itself meets its own
5 ps (+5.7 ps at FF in the sign-off extraction), so release 1.2's ECO
revision, which left ``scan_en`` alone but for its slew repair, was
probably under 10 ps there. No figure of that revision was measured.

The three pending rows of the functional ECO were narrowed to the items
that their reasons name: ``electrical:slew/*/SS``, ``slack:setup/func/SS``,
``routing:rules/Short/M2`` and ``routing:shorts``, beside ``lvs:shorts``.

4. r52: base and functional ECO
===============================

``make gds CPUS=0-6 THREADS=7`` on an empty build folder rebuilt release
1.2's base. Its DEF and netlist equal r47's checksums in
``views/eq_engine/eq_engine.sha256``. ``make feco`` then rebuilt the
functional ECO with r50's figures in every line of its stage report but
the run time. The lanes ran the Makefile's steps (``runs/r52/lanes.txt``).

=============================  ===============================================
Step                           Result
=============================  ===============================================
base sign-off                  SIGNOFF PASS, 30 checks, ``record`` equal to
                               r47's figures (``runs/r52/signoff_summary.txt``)
base lane                      14 of 14 steps pass, faults included
``scan-enable``                setup +1,616.7 ps, hold +29.3 ps at SS and
                               +5.7 ps at FF, slew 94.5 ps at SS; the late
                               fault fails it at FF (-548.9 ps)
functional ECO sign-off        SIGNOFF OPEN: electrical, slack, lvs and
                               routing fail exactly on the narrowed rows
                               (``runs/r52/signoff_feco_summary.txt``)
``scan-enable-feco``           5,630 endpoints; setup +1,616.5 ps, hold
                               +29.3 ps at SS and +6.6 ps at FF, slew 94.5 ps;
                               the late fault fails it at FF (-548.5 ps)
``scan-sim-feco`` and fault    8 of 8 chains; the broken and inverted chains
                               fail it
``own-checks-feco``,           pass
``power-frozen-feco``
``feco-edits``                 fails, as in r50 (tenth-pass record, section 8)
=============================  ===============================================

The scan-enable reports are ``runs/r52/scan_enable.rpt`` and
``runs/r52/scan_enable_feco.rpt``.

5. r52: the ECO revision's stage
================================

``make eco`` ran on r52's functional ECO at commit bc944ca and stopped on
its own check after writing the database: the router left 636 markers
(``runs/r52/eco_stage_stop.txt``). Before routing, the stage's figures were
those below.

==========================  ===================  =======================
Figure (flow timer)         Before the ECO       After its repairs
==========================  ===================  =======================
Hold at FF, func            -2.1 ps              +3.0 ps
Data pins over 80 ps        178                  0, worst 78.7 ps
``scan_en`` hold at FF      -0.2 ps              under the 3 ps margin at
                                                 4 pins on 2 nets, then
                                                 2 buffers, none below 0
``scan_en`` slew            94.5 ps              69.2 ps
Setup at SS, func           -0.0 ps              -10.8 ps after slew
                                                 repair, +3.7 ps after
                                                 setup repair (5 resizes,
                                                 2 pin swaps)
==========================  ===================  =======================

The stage added 214 cells (162 slew buffers, 50 hold buffers and the two
``scan_en`` buffers), resized 17, swapped 15 in Vt and moved 85, and gave
591 nets to the router. The router first stopped with DRT-1231 on the SE
pin of ``pair[0].rotator/member[1].polarization[1].error_quadrature[5]``,
and the stage routed that net again. The second detailed route fell from
1,361 violations to 636 by its third iteration and stayed there for every
later one. The markers are 319 shorts, 216 end-of-line keep-outs and 101
others, nearly all on M2 and M3 and spread over the die. Twelve of them
have a held clock wire as one source, and the rest lie between data nets.
They gather at the edits: 537 of them lie within 5 um of a cell that the
ECO added, moved or sized. Their cause was not found in this pass. Release 1.2's ECO stage, on the
base, routed 298 nets with no marker.

Since the stage did not finish, the ECO revision has no database, and its
GDS, views, sign-off run, own checks, ``scan-sim-eco``, ``scan-enable-eco``
and their faults did not run. ``scan_en``'s setup, hold and slew in the ECO
revision are not measured. The scan shift simulation, run by hand on the
netlist that the stage wrote before its check stopped it, shifted 8 of 8
chains, so its hold buffers kept the chains logically; that netlist is not
a signed-off revision.

6. Not run or not met
=====================

* The ECO revision built on the functional ECO has no routed database and
  is not signed off (section 5).
* ``scan-enable-eco`` and its fault have not run, since the ECO
  revision's lane did not. By hand, on the functional ECO's netlist that
  the ECO stage starts from, the ECO revision's constraints fail at SS on
  the 94.5 ps pin and read +1.6 ps of hold at FF under 10 ps. The edge
  fault was seen to pass the base's 110 ps (100.7 ps), as meant, but it
  has not been seen to fail a level that meets 80 ps
  (``runs/r52/eco_scan_enable_faults.txt``).
* ``feco-edits`` still fails as in r50, so its faults cannot show.
* No clean ``make signoff`` of all levels on one commit and no
  ``signoff run --release`` were made in this pass. ``make test
  TEST_LANES=2`` on a clean clone of commit dea09e0 (r52ci), alone on the
  machine's 15 cores, passed 14 of 14 steps in 19.7 minutes
  (``runs/r52/ci.txt``).
