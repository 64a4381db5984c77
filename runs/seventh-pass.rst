==============================================================================
Seventh pass: one make signoff on one commit, release run r22
==============================================================================

1. Summary
==========

Run r19 signed off both revisions, but its checkout moved forward three
times while it ran and its sign-off steps ran as two lanes started by hand
(sixth pass, section 4). Commit 8224c9c makes the two lanes part of
``make signoff`` and takes the race out of the stage stamps (section 2),
and adds timing models of scan shift (section 3). Run r22 is one ``make
signoff`` on a clean clone of that commit with an empty build folder
(section 4). CI ran on the same commit as r23 (section 5).

2. Sign-off lanes and stage stamps
==================================

A stamp used to write its hashes to ``STAMP.new`` and move that over the
stamp. Two makes that check one stamp at the same moment then race, and in
r19 the ECO lane's ``mv`` found the other lane's file already gone. Each
stamp now hashes into a file that ``mktemp`` names for its own shell.

``make signoff SIGNOFF_LANES=2`` builds the base's GDS, then runs the base's
steps (views, sign-off run, reset and scan simulations, own checks,
``scan_en`` timing, clock groups, the abstract's fault) on cores 0 to 6 and
the ECO revision's steps (ECO stage and GDS, views, sign-off run, own
checks, power-frozen check) on cores 7 to 14, the ECO's routing at its
fixed 8 threads. Each lane's output goes to ``build/signoff_base.log`` or
``build/signoff_eco.log``, and the make ends with each lane's step lines
and fails when either lane has a failed step. Without ``SIGNOFF_LANES``
the steps run one after the other, as before. The step loop is shared
with ``make test``.

A trial on r19's build folder ran one cheap step and the ECO stage's
target in the two lanes with a step that does not exist in the base's
lane: the base lane counted 1 passed and 1 failed, the ECO lane 2 passed
with no stage run again, and the make ended in an error.

3. Timing models of scan shift
==============================

The functional models hold ``scan_en`` at 0, so ``scan_en`` has no arcs in
them, and the chip could not time its ``scan_en`` distribution against
the engine's flops. Written from the shift SDC, which holds ``scan_en`` at
1, a model came out equal to the functional one within 0.001 ps, with no
arcs on ``scan_en`` either. The shift models are therefore written from
the constraints of the ``scan_en`` check, the shift mode with ``scan_en``
free. On r19's base at SS, ``scan_en`` then has 391.7 ps (rise) and
422.6 ps (fall) of setup and 177.1 ps and 185.7 ps of hold to ``clk``.
Timing models carry no clock uncertainty (the base's and the ECO's
functional models differ by under 1 ps in their hold arcs, for 5 and
10 ps of hold uncertainty), so one set of constraints serves both
revisions.

The SPEF view's header held the date it was written, so no rebuild could
match the checksum recorded in r19. It is now written with an empty date.
Every view rebuilt from r19's databases with the new scripts equals the
committed one (LEF, functional Liberty, SDC) and the recorded checksum
(GDS, DEF, netlist, database); the SPEF's new checksum repeats.

CI keeps its 28.5 minutes (r21) against the aim of 20. Half of it is the
repair stage (14 minutes in r21), which the floorplan check needs: the
check read on the globally placed database instead failed
``halo_keepout`` (40 cells inside a macro halo, before legalization), so
that change was not made. The repair stage belongs to the base's flow,
which stays as signed off.

4. Release run r22
==================

A clean clone of commit 8224c9c with an empty build folder ran

    make signoff SIGNOFF_LANES=2 CPUS=8-14 THREADS=7 ROUTE_CPUS=7-14

from 09:15 to 12:14 UTC, 2 h 59 min, and ended with status 0 and its
checkout clean and unmoved (``runs/r22/lanes.txt``). The timeline:

=============================  ============  ================================
Step                           UTC           Result
=============================  ============  ================================
Synthesis to GDS               09:15-10:59   0 router markers
Base views                     10:59-11:08   abstract check passed
Base sign-off run              11:08-11:29   SIGNOFF PASS, 29 checks
Rest of the base's lane        11:29-12:06   10 of 10 steps passed
ECO stage and GDS              10:59-11:41   0 router markers
ECO views                      11:41-11:53   abstract check passed
ECO sign-off run               11:53-12:11   SIGNOFF PASS, 30 checks
Rest of the ECO's lane         12:11-12:14   3 of 3 steps passed
=============================  ============  ================================

Every stage of the base came out as r19's. The netlists, the routed DEF and
the extracted parasitics before and after the post-route repair equal
r19's byte for byte (the SPEF date line aside), and so do the global
route's guides and reports. The databases from global routing on differ
from r19's in their bytes while everything written from them is equal.
The ECO stage repeated r19's exactly (``runs/r22/eco_stage.txt``): 119
cells added, 4 resized, 13 swapped and 37 moved, 337 nets given to the
router and 17 more changed by it, 0 markers, all 376 clock wires equal to
the base's, and an ECO DEF equal to r19's.

The base's sign-off (``runs/r22/signoff_summary.txt``) passed 29 checks:
``rebuilt`` 9 of 9 (the functional and shift models, the SDC and the
LEF), and ``record`` 20 of 20 against the figures in ``runs/signoff.csv``,
which r22 left as r19 wrote them. Setup +5.7 ps at SS, hold +2.2 ps at FF,
155.7 mW. ``lock`` was not applicable, since the clone has no locked copy
beside it. The ECO revision's sign-off (``runs/r22/eco_signoff_summary.txt``)
passed 30 checks, ``frozen``, ``equiv``, ``rtl``, ``rebuilt`` and
``record`` among them: setup +5.9 ps, hold +1.9 ps at FF, the moved share
0.00031. The own checks passed 11 of 11 on each revision with r19's
figures (``runs/r22/own_checks.tsv``, ``runs/r22/own_checks_eco.tsv``),
and each of the 11 own-check faults failed its own check alone
(``runs/r22/own_checks_fault.txt``). The scan and reset simulations,
``scan_en`` timing, the abstract check and the power-frozen check passed
with their faults.

The checksums of the uncommitted views were recorded from r22
(``views/*/NAME.sha256``). The SPEF's checksum equals that of the SPEF
rebuilt from r19's database in section 3. The GDS carries its stream date
and the database its byte differences, so both checksums are r22's own.

The two sign-off runs overlapped with the other lane's steps and took
21 and 18 minutes. The ECO stage took 41 minutes beside the base's lane,
against 36 in r19.

5. CI run r23
=============

``.ci/run`` ran on a clean clone of commit 8224c9c with an empty HOME and
only the system's directories on the path, on 8 cores beside r22's flow
on the other seven, from 09:16 to 09:51 UTC: ten of ten steps passed in
2,110 s. r21 took 1,709 s on the same cores with the machine otherwise
idle.

6. Release 1.0
==============

Release 1.0 is commit 8224c9c, the commit that r22 ran, and the tag
``release-1.0`` now names it. From a checkout of that commit beside the
locked limits, with r22's build folder, ``signoff run --release`` passed
for the base (30 checks, ``runs/r22/signoff_release.txt``) and for the ECO
revision (31 checks, ``runs/r22/eco_signoff_release.txt``), ``lock``,
``record`` and ``rebuilt`` among them, from 12:12 to 12:41 UTC. The
commits after it add r22's records, the checksums of its large views and
the integration tables written from its base, which differ from r19's in
the run's name alone. The earlier candidate, commit e82598b, was signed
off from run r19, whose checkout moved while it ran (sixth pass,
section 4); its layouts and figures are those of r22.

7. Open items
=============

- The ECO revision's hold slack at FF is +1.9 ps (10 ps of uncertainty),
  at an input port; the base's +2.2 ps.
- CI takes 28.5 minutes on an idle machine (r21) and 35 beside a flow run
  (r23), against an aim of 20; half of it is the base's repair stage.
- The leaf balance does not converge (skew and insertion pass by 1.9 and
  5.5 ps).
- The databases written from global routing on differ in their bytes from
  run to run, while the guides, DEF, netlists and extracted parasitics
  written from them are equal; the GDS carries its stream date.
