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

RELEASE_RUN_TEXT

5. Open items
=============

OPEN_ITEMS_TEXT
