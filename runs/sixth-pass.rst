==============================================================================
Sixth pass: clock wiring held through the ECO's reroute, release run r19
==============================================================================

1. Summary
==========

The ECO stage on r17 stopped because the detailed router rewired two clock
leaf nets while it cleared its markers (fifth pass, section 5). The stage now
holds every clock net as special wiring while the router runs, and clears
the router's access-point catalogue first (section 2). Run on r17's routed
base, the stage kept all 376 clock wires and left 0 markers, and the ECO
revision's sign-off passed every check but two that need a committed
record and committed views (section 3). Run r19 then built both revisions
from a clean checkout and an empty build folder (section 4).

2. Clock wiring held during the ECO's routing
=============================================

The router rips up every net in a window that holds a marker. Neither a
do-not-touch mark nor a FIXED wire type keeps a clock net out of that, so
the ECO of r17 (103 cells added) came back with two clock leaf nets
rewired, and its frozen-wiring check stopped it.

Commit 0c8f1ba changes the reroute of the ECO stage (``reroute_touched``
with ``hold_clocks`` in ``flow/post_route.tcl``):

- Before the router runs, each clock net's wire is detached from the net
  and kept, the net is made special, its guides are cleared, and each of
  its wire's segments and vias is copied as a special wire: segments with
  their exact rectangles and a shape type that gives them no end
  extension, vias at their origins. The router reads a special net's
  shapes as fixed and never rips them up.
- The router's access-point catalogue is cleared, so that it finds the
  access of every pin again. The fifth pass's trial of the held wiring
  routed to the end and crashed in the write-back of access points
  (signal 11 in ``dbITerm::setAccessPoint``). The routed base holds access
  points of the base's masters, while the ECO's new and swapped cells have
  none; the mixed catalogue is the cause that this clearing removes. No
  shape changes with it.
- After the router, the special wires are destroyed, the nets are made
  regular again and each kept wire is attached to its net. The stage's
  frozen-wiring check then compares every clock wire, the outline, the
  pins, the macro and clock cells and both power nets with the base's
  database, as before.

The stage also counts the signal wires that changed beyond those given to
the router, from each wire's length and shape count. The closure stage of
the base keeps its reroute as it was (its frozen-wiring check passed on
r17 without the held wiring), so the base's flow results do not change.

A first start of the stage (commit 0c8f1ba) stopped before routing: the
wire's bounding box and ``getLength`` come back to Tcl as pointers.
Commit d63f35c reads the length with ``length`` and drops the box.

3. ECO revision on r17
======================

The ECO stage of commit d63f35c ran on r17's routed base at 8 threads, from
04:34 to 05:10 UTC (``runs/r17/eco_stage.txt``):

=======================================  ====================================
Figure                                   ECO on r17 (flow/eco.tcl, extracted)
=======================================  ====================================
Setup at SS, WNS and TNS                 +5.9 ps, 0 (both modes)
Hold at FF and SS, func                  +1.9 ps, +16.6 ps
Hold at FF and SS, shift                 +2.0 ps, +16.6 ps
Data nets over 80 ps                     0; worst 78.0 ps
Cells added, resized, swapped, moved     119, 4, 13 (SLVT to LVT), 37
Share of the base's cells moved          0.03%
Nets given to the router                 337; 17 more changed by it
Router markers, passes                   0, four passes (502, 38, 12, 0)
Clock nets compared with the base        376, 0 differ
SLVT share                               15.2%
=======================================  ====================================

Before the stage, the ECO's constraints read setup +5.7 ps, hold -2.2 ps at
FF and 61 data nets over 80 ps (worst 90.8 ps). The slew repair resized 4
cells and added 81 buffers on 42 nets, which took setup to -5.0 ps; 9 SLVT
cells on hold paths went to LVT, 38 hold buffers followed, and the setup
repair swapped 4 cells to a faster Vt, which left +5.1 ps with estimates
for the edited nets and +5.9 ps extracted. The router's run took 8 min 38 s
and its peak memory was 19.1 GB.

Its sign-off (``signoff run signoff/eq_engine_eco.toml``, 8 threads,
``runs/r17/eco_signoff.txt``) passed 29 checks, among them ``frozen``
(clock tree, pins, pin order, outline, logic and M8 to M9 against the
base), ``equiv`` and ``rtl``, ``slack`` (setup +5.9 ps, hold +1.9 ps at
FF), ``electrical`` (no pin over 80 ps, worst data pin 78.0 ps, worst
clock pin 67.4 ps at FF), ``drc``, ``lvs``, ``ir`` and the goal on the
moved share (0.00031). Two checks failed, as they had to on that run:
``rebuilt``, since the committed ECO views were still r14's, and
``record``, since ``runs/signoff.csv`` had no row of the ECO revision yet.
``make power-frozen`` passed on the same database (42,697 VDD and 42,903
VSS shapes on M1 to M7 equal to the base's). The ECO's views of this run
were committed (commit 2bd298e).

The 10 ps hold uncertainty of the ECO's clock entry binds: the hold paths
of the sign-off's timing reports carry 0.0100 ns of clock uncertainty. The
80 ps limit binds every pin in the ECO's electrical check, clock pins
included ("at most 0.08"), which is stricter than the revision's 110 ps on
clock nets; the worst clock pin is at 67.4 ps.

4. Release run r19
==================

Run r19 is the release run. A clean clone of commit a6e5621 with an empty
build folder started ``make gds`` at 04:02 UTC (7 threads on cores 8 to 14,
the routing stages at their fixed 8 threads) and reached the GDS at 05:43,
1 h 42 min later. Its checkout moved forward three times while it ran, each
time by a fast-forward pull, and each time before any stage read a file
that changed:

===========  ======  ==============================================  ====================================
Commit       Pulled  Files changed                                   Read first by
===========  ======  ==============================================  ====================================
a6e5621      04:02   (the clone)                                     --
d63f35c      04:34   ``flow/post_route.tcl``, ``flow/eco.tcl``       closure (started 05:17), ECO (05:45)
2bd298e      05:37   committed ECO views, records in ``runs/r17/``   the ECO's sign-off (``rebuilt``)
7dd557b      05:48   ``Makefile`` (target ``own-checks-eco``),       the lanes' later make calls
                     this record
===========  ======  ==============================================  ====================================

The tree stage was running at the first pull, and the closure stage, the
first to read ``flow/post_route.tcl``, started 43 minutes later. No stage
stamp names the Makefile or the committed views.

Every stage of the base came out as r17's: the extracted parasitics before
and after the post-route repair equal r17's byte for byte, the date line
aside, and so do the stage reports (the repair's run time aside). The base
views that r17 wrote and that are committed passed ``rebuilt`` (6 of 6).

The make signoff steps then ran in two lanes on the same build folder, as
in r17: the base's on cores 0 to 6, the ECO's on cores 7 to 14 with the
base's database held as done (``make -o``). The ECO lane's first step,
``eco-gds``, failed at once: both lanes' makes computed the base's stage
stamps at the same moment, and the ECO lane's ``mv`` of
``scan.stamp.new`` found the file already moved by the other. No stage
ran again (every base stamp and database kept its time). The lane's next
step, ``views-eco``, built the ECO database, its GDS and its views.

The base lane wrote the views (the abstract check passed) and ran the
base's sign-off with ``--record`` from 05:44 to 06:05: SIGNOFF PASS, 28
checks passed (``runs/r19/signoff_summary.txt``); ``lock`` was not
applicable there, since the clone has no locked copy beside it, and
``record`` wrote the figures, which equal r17's rows in
``runs/signoff.csv``. Setup +5.7 ps at SS (``runs/r19/worst_path.rpt``,
the FIR history register to a FIR product register, as in r17), hold
+2.2 ps at FF. The rest of the base's steps passed, 10 of 10: reset-x and
its fault, scan-sim (8 of 8 chains) and its fault, the own checks
(11 of 11, ``runs/r19/own_checks.tsv``, the same figures as r17's) and
their faults (each of the 11 fails its own check alone,
``runs/r19/own_checks_fault.txt``), scan-enable and its fault, the clock
groups (``runs/r19/clock_groups.rpt``) and the abstract's fault. The lane
ended at 06:40.

The ECO lane's ECO stage ran from 05:45 to 06:19 and repeated the stage
of section 3 exactly: the same 119 cells added, 4 resized, 13 swapped and
37 moved, the same 337 nets given to the router and 17 more changed by it,
0 markers, all 376 clock wires equal to the base's, and the same figures
(``runs/r19/eco_stage.txt``). Its database equals the trial's byte for
byte (the checksum in ``views/eq_engine_eco/eq_engine_eco.sha256``), and
its views equal the committed ones. Its sign-off with ``--record`` ran
from 06:27 to 06:45: SIGNOFF PASS, 29 checks passed
(``runs/r19/eco_signoff_summary.txt``), ``rebuilt`` among them; setup
+5.9 ps at SS (``runs/r19/eco_worst_path.rpt``, from a tap-bank position
register to a coefficient register), hold +1.9 ps at FF
(``runs/r19/eco_hold_path.rpt``, from input ``in_data[60]``), no pin over
80 ps, the moved share 0.00031 and 0 changes in each frozen item.
``make power-frozen`` and its fault passed. ``make own-checks-eco`` on
the ECO's database, run after the lane from the same build folder, passed
11 of 11 (``runs/r19/own_checks_eco.tsv``): 802 hold buffers of both
revisions, 0.39% of the cell area. The lane's lines are in
``runs/r19/lanes.txt``.

Release 1.0 is commit e82598b, which holds r19's records, and the tag
``release-1.0`` names it. On that commit, with the checkout beside the
locked limits and r19's build folder, ``signoff run --release`` passed for
the base (30 checks, ``runs/r19/signoff_release.txt``) and for the ECO
revision (31 checks, ``runs/r19/eco_signoff_release.txt``), ``lock``,
``record`` and ``rebuilt`` among them, from 06:52 to 07:12. Its flow,
constraints, RTL and committed views equal those that r19 ran with (from
commit 7dd557b); it adds r19's records, the checksums of r19's large
views and an empty pending list.

5. Open items
=============

- The ECO revision's hold slack at FF is +1.9 ps (10 ps of uncertainty),
  at an input port; the base's +2.2 ps.
- The base's post-route repair does not hold the clock wiring; its own
  frozen-wiring check passed without it in r17 and r19.
- The two lanes' makes still compute the base's stage stamps at the same
  moment when they start together (section 4); in r19 that cost one
  failed step and no rework.
- No shift-mode Liberty views; CI took 35 minutes on 4 threads (r20) and 28.5 on 8 (r21) against an aim of 20;
  the leaf balance does not converge (skew and insertion pass by 1.9 and
  5.5 ps).
