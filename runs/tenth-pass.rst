==============================================================================
Tenth pass: the quality readback as a functional ECO
==============================================================================

1. Summary
==========

Release 1.3 adds opcode 7, ``QUALITY_READ``, which reads the smallest
window sum of the phase search and the count of valid symbols in that
window for the slot whose phase index ``PHASE_READ`` reads (specification,
section 6.6; interface, sections 3.2 to 4). The function is made as an ECO
on release 1.2's routed base, not as a new implementation, so that the
base's closure is kept. Release 1.2's RTL, bench, cases and flow stay as
they are, and ``make`` rebuilds its base byte for byte. The change lives in
``eco/``: the RTL and bench patches, which ``make feco-src`` applies to a
copy, and the added logic written against the routed netlist, which a
scripted stage (``flow/feco.tcl``) stitches into the routed database.

Three levels are signed off, each with its own configuration and the same
limits:

==================  ===========================================================
Level               What it is
==================  ===========================================================
``eq_engine``       release 1.2's base, rebuilt as in r47
``eq_engine_feco``  the functional ECO: the base with ``QUALITY_READ``
``eq_engine_eco``   the hold and transition ECO, now made on ``eq_engine_feco``
==================  ===========================================================

The runs of this pass are listed below.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r48    first functional ECO on r47's routed base and its sign-off: the
       stage ran through routing with every check of its own passing, and
       sign-off failed on three faults of the stage (section 4)
r49    the functional ECO again with the three faults fixed; stopped before
       its sign-off on a slew of 379 ps that the stage did not repair
       (section 5)
r50    the functional ECO with slew repair added, its sign-off and own
       steps (section 6)
r50ci  ``make test TEST_LANES=2`` on a clean clone of commit 18ac2d2, on
       seven cores beside r50 (section 7)
=====  ====================================================================

2. The change
=============

2.1 RTL
-------

The window keeps 18 more valid bits (34 in all) and a count of the valid
symbols in the window, updated each clock by the newest bit in and the
oldest out, so that it equals the population count of the window's valid
bits. The select unit registers the winning group's minimum beside the
chosen index (``best_sum``) and, on valid slots only, takes it and the
count into ``quality_sum`` and ``quality_count``, as the index is taken.
The derotator's input word register takes both into the reply's data bits
when its request is opcode 7, in the cycle in which ``phase`` takes the
phase index, so both replies read the same slot. The RTL adds 54
registers and no clock gate.

2.2 Verification of the copy
----------------------------

The patched model, case generator and bench add the run ``quality``:
reads in bursts, with periodic gaps, in the first cycle after reset, with
no valid symbol since reset, across a phase slip and met with
``PHASE_READ`` in both orders, each reply's sum and count checked by name
as well as on the ports. Only the config and quality cases change, and
``eco/cases.sh`` writes them into the copy; release 1.2's bench passes
unchanged on ``rtl/``. On the copy the nine runs take 0.86 s of
simulation, coverage reaches 99.7% of lines and 98.3% of branches, and 28
of 30 mutants (20 of 20 in control logic) are caught, the two survivors
being release 1.2's, each proved equivalent by the copy's proofs. A
planted fault (the count subtracting its oldest slot one clock early)
fails the quality and config runs (``make feco-bench-fault``).

A read is itself a bubble inside the window of the symbol that it reports
when it follows that symbol by 15 slots or fewer, so a reply reads a count
of 31 at most although the register reaches 32. The specification says so
in section 6.6.

3. The functional ECO stage
===========================

``make feco`` runs ``flow/feco.tcl`` on ``build/eq_engine/final.odb`` at
the router's fixed thread count:

1. The added logic, ``eco/quality_read_delta.sv``, is written against the
   routed netlist at B = 12: its ports are base nets named after the
   registers or pins they come from (flop outputs read inverted at QN), and
   ``flow/feco_delta.tcl`` synthesizes it alone with LVT cells (54 flops
   and 153 gates). The stage reads the patched RTL's synthesized netlist
   only for the new registers' names, so that ``equiv`` pairs them.
2. A per-leaf arrival report at SS on the base's extraction
   (``feco_leaves.rpt``) marks a leaf eligible when it is not behind a
   clock gate, its sinks lie at least 3 ps inside the spread of register
   arrivals at both ends, and their worst hold slack is 5 ps or more. Each
   new register is drawn to the base registers its cone reads and feeds,
   and takes the nearest eligible leaf driver with fewer than two new sinks,
   where a chain of the leaf has room: no chain takes more than its share
   of new flops, rounded up.
3. Each new flop is stitched into that chain after a flop of its own leaf,
   before a flop of the same leaf where there is one, and takes its scan
   enable from that neighbour's branch of the ``scan_en`` tree.
4. Only the new cells are legalized; every base cell is locked.
5. Skew, insertion and hold are checked before routing. Placement
   estimates lump a leaf's wire and read every leaf a few picoseconds
   early, so each leaf's change is the difference of two estimates, before
   and after the edits, added to its extracted arrivals. The stage stops
   if the skew or insertion grows by more than 0.5 ps or passes its own
   limit, or a leaf's base sinks lose their hold.
6. Setup and hold repair in both modes at SS and FF, with the clock tree
   held and sequential cells kept to their footprint, then legalization of
   the repair's cells, again with every other cell locked.
7. The touched nets are rerouted, every other clock net held as special
   wiring and, from r49 on, as routing obstructions on M2 and above. The
   stage stops on a router marker, an unrouted net, or a change of any
   frozen object other than the leaf nets that gained sinks.
8. Every edit is listed by kind in ``feco_edits.tsv`` and the worst paths
   through new and changed cells are reported in ``feco_paths.rpt``.

``make feco-edits`` (``scripts/check_feco_edits.tcl``) then compares the
routed functional ECO with the base and fails on any difference that no
listed edit of a matching kind covers, on a listed edit that matches
nothing, and on a broken rule of a kind (a third new sink on a leaf, a
moved clock cell, more than 3% of the base's cells moved). Its faults, a
stray pin move, a third sink on a leaf and a repair taken back, each fail
their own rule alone (``make feco-edits-fault``).

4. First run, r48
=================

r48 ran the stage by hand on r47's routed base (commit 603d715, with the
script's last line a ``return`` where a later commit has ``exit``); make's
stamps then took its output as the stage's. The stage itself passed every
check it makes:

======================================  ==========================
Stage figure (``feco.rpt``)             r48
======================================  ==========================
Cells added                             226: 207 of the cone, 19 by repair
Cells resized, swapped, removed, moved  0, 0, 0, 0
Leaves taken                            31, at most 2 new sinks each
New flops by chain                      7, 7, 7, 7, 7, 7, 7, 5
Skew and insertion before routing       39.0 and 290.4 ps, unchanged
Nets given to the router, more changed  378, 81
Router markers, frozen objects changed  0, 31 leaf nets (listed)
Setup and hold in the flow              +0.1 ps; +2.8 ps at FF
Worst path through the change           setup +103.7 ps, hold +10.4 ps at FF
======================================  ==========================

Its sign-off (``runs/r48/signoff_feco_summary.txt``) passed 24 checks,
with 146.57 mW on the workload, setup +0.08 ps and hold +4.1 ps, and failed
on three faults of the stage:

* ``equiv``, ``rtl`` and ``gatesim``: the window count's next state
  differed in bits 1 to 5, and the bench read wrong counts. The delta
  added ``6'(~valid_delay_1_n)``, and a size cast widens its operand before
  the inversion, so the count took away 2 or 1 (modulo 64) where it should
  have added 1 or 0. The delta now
  inverts the bit apart from the cast.
* ``electrical``: 338 pins were over 110 ps, the worst 478 ps, all on one
  branch of the ``scan_en`` tree, which had taken the scan enable of all 54
  new flops. Each new flop now takes the enable of its chain neighbour.
* ``routing`` and ``lvs``: that long ``scan_en`` branch dropped a via onto
  an M2 wire of ``clknet_leaf_110_clk_regs`` at a new flop's pin. The
  router, which saw the held clock wire only as special wiring, reported
  no marker. Held clock wires are now also routing obstructions on M2 and
  above while the router runs, in this stage and in the ECO revision's,
  which uses the same held wiring.

The ECO revision's stage was started on r48 and stopped once these faults
were found.

5. Second run, r49
==================

r49 ran ``make feco`` at commit 0de4d2b on the same base (cores 0 to 7, 8
threads, 04:02 to 04:50 UTC). The stage's checks passed as in r48, with
the leaves and chains of r48, 230 cells added (211 of the cone, 19 by
repair) and no base cell moved. With the clock wires held as obstructions
the router changed 406 nets beyond the 416 given to it, against 81 in r48,
with 0 markers and only the 31 leaf nets changed among the frozen objects
(``runs/r49/feco_stage.txt``). Two things were left:

* The flow's setup slack read -0.0 ps on the tap bank's coefficient sums,
  against +0.1 ps on the base: the launching flop's clock arrives 0.1 ps
  later, since the tree above its leaf carries the new sinks. r48's
  sign-off read +0.08 ps with the same new sinks.
* The quality read's select, one gate driving 18 word registers' muxes
  across the derotator, reached 379 ps of transition against 110 ps,
  since the stage repaired timing but not slew. r48's sign-off counted
  these pins among its 338 over the limit, behind the scan-enable branch.

Its views and sign-off were stopped, and so was the ECO revision's stage
started on it. The stage now runs ``repair_design`` ahead of the timing
repair, the clock gates released for it alone as in the ECO revision's
stage (commit 18ac2d2).

6. Third run, r50
=================

r50 ran ``make feco`` at commit 18ac2d2 (cores 0 to 7, 8 threads, 05:07
to 05:58 UTC), then ``make feco-gds views-feco views-feco-copy`` and the
sign-off run ``signoff run signoff/eq_engine_feco.toml -j 7 --record`` on
cores 8 to 14 (06:13 UTC on). The stage kept the leaves and chains of r48
and r49. Its slew repair found 57 pins over the limit, added 126 buffers and
resized the two reset buffers whose nets the cone loads, which
legalization then moved; hold repair added 19 buffers, as in r48. With
the cone's 211 cells it added 356 cells in all
(``runs/r50/feco_stage.txt``):

======================================  ==================================
Stage figure (``feco.rpt``)             r50
======================================  ==================================
Cells added                             356: 211 of the cone, 145 by repair
Cells resized, removed, moved           2, 0, 2 (0.002% of the base's)
Leaves taken, new flops by chain        31; 7, 7, 7, 7, 7, 7, 7, 5
Skew and insertion before routing       39.0 and 290.4 ps, unchanged
Worst hold of the leaves' base sinks    +5.1 ps, after a predicted
                                        0.2 to 0.5 ps later arrival
Nets given to the router, more changed  543, 409
Router markers, frozen objects changed  0, 31 leaf nets (listed)
Setup and hold in the flow              -0.0 ps; +2.9 ps at FF
Worst path through the change           setup +102.6 ps, hold +10.8 ps
                                        at FF (scan input of a word
                                        register)
Pins over 110 ps in the flow            2 (112.7 and 111.7 ps)
======================================  ==================================

Its sign-off (``runs/r50/signoff_feco_summary.txt``) passed the function
in full: bench with the quality run, coverage, mutants, ``equiv`` against
the patched RTL's synthesized netlist, ``rtl`` against the patched RTL,
and ``gatesim``. It also passed ``frozen`` with the 54 new registers as
the clock tree's only exceptions, and ``rebuilt`` with the views written
from r50. It failed three checks:

* ``electrical``: the 2 pins that the flow had shown, 2.7 and 1.7 ps
  over 110 ps at SS: a word register's data input and the mux that drives
  it. The slew repair ran on placement estimates, with 5 ps of margin, and
  the routed wires came out longer.
* ``slack``: setup at SS misses by 0.043 ps on the base's worst path, the
  tap bank's coefficient sums (+0.08 ps in release 1.2's sign-off). The
  tree above the launching flop's leaf carries new sinks and arrives
  0.1 ps later at that flop; no cell of the path changed.
* ``lvs`` (and ``routing``, on the same spot): the short of r48 again, at
  the same place. ``window/valid_delay[29]`` is legalized under an M2 wire
  of ``clknet_leaf_110_clk_regs``, and the router reaches its scan-enable
  pin with a via onto that wire. The obstructions did not prevent it,
  which points at the router's pin access, which chose the access point
  without the held wire. The router reported no marker.

All three are the stage's and are listed in ``signoff/pending`` with
these figures. The fixes, not yet run, are: keeping new cells off sites
whose pins lie under a held clock wire on M2 (a placement blockage over
those wires while the new cells are legalized); a routed touch-up after
extraction that swaps the two slew drivers and the tap bank path's cells
to faster Vt, which needs no new wiring; and a second extraction.

7. CI, r50ci
============

``make test TEST_LANES=2`` ran on a clean clone of commit 18ac2d2 with an
empty build folder, on seven cores beside r50's stage: the flow on four
(cores 8 to 11) and the checks of the sources on three (cores 12 to 14)
(``runs/r50/ci.txt``). All eleven checks of the sources passed, the copy's
``function-feco``, ``early-feco`` and ``early-eco`` among them. In the flow
lane ``early`` and ``check-floorplan`` passed and ``check-floorplan-fault``
failed, since it ran the functional ECO's edit faults against the
floorplan check; commit 7f9cca1 leaves them to ``feco-edits-fault``, and
the step then passed in 54 s. The whole command took 36.4 minutes on
those seven cores. CI's layout of 8 and 7 cores was not timed.

8. Own steps on r50
===================

The functional ECO's own steps ran on r50's database after its sign-off
(``runs/r50/own_steps_feco.txt``):

=============================  ===============================================
Step                           Result
=============================  ===============================================
``own-checks-feco``            11 of 11 pass: clock skew 39.3 ps (39.0 in
                               release 1.2), insertion 290.6 ps, SRAM hold at
                               FF +19.2 ps, hold buffers 0.54% of cell area,
                               routed utilization 52.6%, worst bin 64.2%
                               (``runs/r50/own_checks_feco.tsv``)
``power-frozen-feco``          every supply shape on M1 to M7 equals the
                               base's; the moved strap fails it
``scan-sim-feco``              8 of 8 chains shift, 696 to 703 flops
``feco-edits``                 fails: every difference from the base is
                               covered by a listed edit and every kind's rule
                               holds for leaves, moves, repair cells, the
                               clock tree, macros, pins and power, but the
                               list has faults of its own (below)
``feco-edits-fault``           cannot show its faults while the clean run
                               fails
=============================  ===============================================

The edit check's failures are the stage's list and one rule of the check:

* The stage lists a pin or net twice where two new flops go into one link
  of a chain, or where a scan link's net is both a stitched input and a
  boundary net: 56 lines are rejected as repeats.
* It lists the scan input as it stood after stitching, and hold repair
  then put a buffer on some of those links, so 24 entries name the
  wrong net.
* It lists every net given to the router as rerouted, and the router gave
  10 of them back unchanged, so they match no difference.
* The check holds cone cells to cone and boundary nets, and the slew
  repair put buffers on cone nets, so 189 cone-cell pins sit on repair
  nets.

The list is to be written from the final database against the base, with
each edit's final state, and the cone rule is to admit nets that the
repair lists; both need a new run of the stage.

The ECO revision's stage was started on r50 at 05:59 UTC on cores 0 to 7
(``make eco`` at commit 18ac2d2). It was stopped at 06:59 UTC while it
routed, after slew and hold repair (its flow read +3.0 ps of hold at FF
under 10 ps of uncertainty, before setup repair and routing), and its
sign-off was not run.
