==============================================================================
Fourteenth pass: a routed repair stage for the ECO revision
==============================================================================

1. Summary
==========

The ECO revision now passes through a routed repair stage between its
full reroute and its touch-up. The stage repairs transition and hold on
the revision's own extraction and routes only the nets that it changed
again. On r54's routed revision it took the last data net over 80 ps
from 96.3 to 77.6 ps, and the revision's sign-off ended in SIGNOFF PASS,
30 checks, with hold at FF met by 2.4 ps under 10 ps. The base and the
functional ECO passed their sign-off again on the same build, and
``signoff run --release`` passed on all three levels at one commit. The
functional ECO's edit list and its check were corrected, and the check
now passes. Release 1.3 is still not released, because no clean ``make
signoff`` of the three levels has been run.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r55    the functional ECO's touch-up, then the ECO revision's routed
       repair stage and touch-up on r54's routed revision (commit
       19abe22), with its lane; the base's lane on r52's base (commit
       0ab9df3); the functional ECO's stage and touch-up again with the
       corrected edit list (commit f69117c), with its lane
=====  ====================================================================

2. The last slew net
====================

r54's one open item was the net from the functional ECO's mux cell
``derotator/feco_145`` (AO21x1) to
``derotator/polarization[0].symbol_imag[1]/D``. The two pins lie 37 um
apart. On the functional ECO's extraction the net carried 4.84 fF of wire
and read 72.2 ps, under the ECO stage's repair target of 77.6 ps, so the
stage left it alone. The stage then routes every signal net again, and
that route left the net at 95.7 ps at its driver and 96.3 ps at the
register. The touch-up's SLVT twin of the driver brought it to 83.49 ps.
A larger driver or a buffer has other pin shapes, which the touch-up does
not allow because it changes no wire.

Nine more data pins were over 80 ps after the reroute, all within 2.5 ps
of the limit, and the touch-up mended them. The cause is the same for all
ten. The stage repairs on parasitics from before its route, and the route
changes every wire.

A new stage, ``flow/routed_repair.tcl``, reads the ECO stage's
``routed.odb`` and ``routed.spef`` and repairs once more on that
extraction, with the ECO stage's margins and holds:

- ``repair_design`` at 80 ps with a 3% margin sizes or buffers the
  drivers of data nets over 77.6 ps, with the held clock gates released
  for the repair alone;
- ``repair_timing -hold`` to 5 ps in both modes, then setup repair to
  3 ps at SS, then hold again;
- the changed cells are legalized off clock wires that would cover their
  pins, and only their nets lose their wires and are routed again, with
  the clock wiring held. The clock wire ends get no caps here, since the
  other signal wires stay;
- fill goes back, the frozen clock and supply wiring is compared with the
  functional ECO's, and the result is extracted into ``repaired.odb`` and
  ``repaired.spef``.

The touch-up then reads ``repaired.*`` in place of ``routed.*``. Its
figure procedures moved to ``flow/routed_figures.tcl``, which both stages
share.

3. r55: the ECO revision
========================

``make build/eq_engine_eco/final.odb`` ran from 06:33 to 07:32 UTC with
the files of commit 19abe22 (``runs/r55/eco_repair.txt``). The functional
ECO's touch-up ran first, because its script had changed, and wrote a
``final.odb`` equal to r54's byte for byte. The ECO revision's stage was
therefore not run again, and r54's routed revision (commit 4e8b302) was
the repair stage's input.

The repair stage found 16 slew violations. It resized
``derotator/feco_145`` to AO21x2 and put 30 buffers on 16 nets, which
left the worst FF hold at -0.98 ps, and then added 20 hold buffers. The
router took the 87 touched nets through 84, 5, 5, 1, 1 and 0 violations
in six iterations and changed 5 neighbouring nets. No clock or supply
object differed. The stage took 38 minutes. The touch-up swapped 9
drivers to SLVT and none for setup or hold.

This table compares the revision's figures before the repair stage with
those after each step, on the stage's own extraction:

=========================  ============  ============  ============
Figure                     r54, routed   r55 repaired  r55 touched up
=========================  ============  ============  ============
Setup at SS                +4.01 ps      +3.99 ps      +3.99 ps
Hold at FF                 +3.71 ps      +4.70 ps      +4.70 ps
Worst data transition      96.33 ps      77.56 ps      77.22 ps
Data pins over 80 ps       10            0             0
=========================  ============  ============  ============

Its sign-off at commit e6ef2e4, with its views committed before the run
and no pending row, ended in SIGNOFF PASS with 30 checks
(``runs/r55/signoff_eco_summary.txt``). It read the following figures:

- setup +4.0 ps at SS, on the tap bank's coefficient sums;
- hold +2.4 ps at FF under 10 ps, on ``sample_delay/held_x[2]`` to
  ``delayed_x[2]``, against +1.1 ps in r54;
- worst data transition 77.2 ps at SS;
- 146.60 mW;
- IR drop 2.21%;
- clock skew 37.6 ps, latency 274.0 ps;
- 0 router markers, DRC and LVS clean;
- ``moved_share`` 7.8e-4.

Its lane (``runs/r55/lanes.txt``) passed every step:

- own checks 11 of 11 (``runs/r55/own_checks_eco.tsv``), with clock skew
  39.9 ps, insertion 291.8 ps, SRAM hold at FF +18.9 ps and hold buffers
  at 0.64% of the cell area;
- ``power-frozen`` and its fault;
- ``scan-sim-eco``, 8 of 8 chains, with both chain faults failing it
  (``runs/r55/scan_sim_eco.txt``);
- ``scan-enable-eco``, with r54's figures, since the repair left the
  ``scan_en`` tree alone (setup +1,612.6 ps, hold +45.5 ps at SS and +13.1
  ps at FF under 10 ps, 68.7 ps), and both its faults failing it
  (``runs/r55/scan_enable_eco.rpt``).

The lane's first ``own-checks-eco`` step was stopped. The functional
ECO's stage script had changed by then (section 4), so the step's
prerequisites began to build that stage a second time, beside the stage's
own run. The second process was ended, and the step ran again once the
functional ECO was built. ``signoff run --release`` on the revision at
commit 5c04466 then passed 31 checks, ``record`` among them
(``runs/r55/signoff_eco_release.txt``).

4. The functional ECO's edit list
=================================

``make feco-edits`` failed on r54's list under five rules. Reading the
stage, the check and the databases gave these causes:

- The list named each scan stitch as it was made. A leaf that gets two
  new flops is stitched twice, so the next flop's scan input, the first
  flop's output net and the shared ``scan_en`` branch were listed twice
  (56 lines). The duplicate line held the first stitch, which the
  database no longer has (24 scan-input faults).
- Thirteen cone cells that the repair resized kept the master recorded
  when they were added.
- A new flop's own scan input was listed as a moved pin. Its cell entry
  already covers it.
- The check allowed a cone cell's pin on a repair net only if the cell
  itself was a repair cell, which no cone cell is. 177 pins sit on nets
  that the repair's buffers split off cone nets.
- The stage and the check both compared wires by their encoding size and
  shape count. Ten nets given to the router came back on other paths
  with the same pair, so the check saw no change, and 19 more nets that
  the router changed were never listed.

The stage now writes one line for each object, as its database holds it,
and takes the cone cells' masters from the database. It leaves out the
new flops' scan inputs, and it finds the rerouted nets by a checksum of
their wire shapes (commit f69117c). The check follows a repaired net back
through listed repair buffers to its cone net, and it compares wire shapes
where the size and count agree. A new fault, a repair buffer of cone cells
fed from a net outside the cone, must fail the cone-cell rule alone. On a
list that this code derived from r54's stage, the check passed its 14
rules, and each of its four faults failed its own rule alone.

The functional ECO's stage and touch-up ran again at commit f69117c on
CPUS 7 to 14, 08:02 to 08:53 UTC (``runs/r55/feco_stage.txt``). Both
``routed.odb`` and ``final.odb`` equal r54's byte for byte, so the ECO
revision built on it stands. The stage's log was overwritten by the
stopped second process (section 3), and its summary, ``feco.rpt``, gives
r54's figures. The new list has 1,976 lines, one per object, and the
touch-up's has 1,978. ``make feco-edits`` passed its 14 rules, and each of
the four faults failed its own rule alone (``runs/r55/feco_edits.txt``).

The functional ECO's sign-off at commit 5c04466, with its views committed
before the run, ended in SIGNOFF PASS with 30 checks
(``runs/r55/signoff_feco_summary.txt``). It read setup +5.45 ps at SS,
hold +5.34 ps at FF, a worst transition of 100.9 ps and 146.55 mW, which
are r54's figures. Its own checks passed 11 of 11, with clock skew 39.3
ps, insertion 290.7 ps and SRAM hold at FF +19.3 ps
(``runs/r55/own_checks_feco.tsv``). ``power-frozen-feco``, scan shift
through 8 of 8 chains and ``scan-enable-feco`` passed, hold from
``scan_en`` +6.6 ps at FF and 94.5 ps of slew, and each of their faults
failed them (``runs/r55/scan_sim_feco.txt``,
``runs/r55/scan_enable_feco.rpt``). ``signoff run --release`` on it at
commit 5c04466 passed 31 checks (``runs/r55/signoff_feco_release.txt``).

5. The base
===========

The base's lane ran on r52's base at commit 0ab9df3, 06:25 to 07:40 UTC,
and every step passed. Its sign-off ended in SIGNOFF PASS, with 29 checks
passed and ``record`` writing its figures. Those figures equal r47's:
setup +0.09 ps at SS, hold +4.1 ps at FF and 146.33 mW. Its own checks,
scan shift, ``scan_en`` timing, halo, reset and clock-group steps and
their faults passed (``runs/r55/lanes.txt``). ``signoff run --release`` on
it at commit 5c04466 passed 30 checks, ``record`` among them
(``runs/r55/signoff_base_release.txt``).

6. What is left
===============

- Release 1.3 is not released. No clean ``make signoff`` of the three
  levels on one commit and an empty build folder has been run. The ECO
  revision's stage was last run in r54, at commit 4e8b302, and r55 reused
  its routed database, since none of the stage's inputs had changed.
- Hold at FF in the ECO revision is met by 2.4 ps, and its own clock-skew
  check by 0.1 ps.
- The stages and the touch-up compare wires by encoding size and shape
  count (``flow/post_route.tcl``), which missed ten rerouted nets of the
  functional ECO (section 4). Their "changed beyond" counts and the
  touch-up's check that no wire changed can therefore miss a change. The
  file is an input of the base's closure stage and was left as it is.
- ``duplicates`` lists the routed repair stage's closing steps against
  the ECO revision's stage.
