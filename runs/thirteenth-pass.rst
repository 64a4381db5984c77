==============================================================================
Thirteenth pass: a routed touch-up on both ECO levels
==============================================================================

1. Summary
==========

Both ECO levels now end in a routed touch-up by Vt swaps, their new cells
are legalized off clock wires that would cover their pins, and the ECO
revision's full reroute keeps off the held clock wires' line ends. The
functional ECO, built again on r52's base, signs off (SIGNOFF PASS, 30
checks). The ECO revision made on it routed clean and passed every check
but one: one net of the functional ECO's derotator mux reads 83.49 ps
against 80 ps at SS, which the touch-up's Vt swap could not bring under
the limit, and its sign-off ends in SIGNOFF OPEN on that row. Its hold at
FF is met by 1.1 ps under 10 ps, and r53's short, spacing items and
clock-skew miss are gone. Specification 8.2 now gives the acquisition
range that the reference model acquires in every stream of r54's runs.

=====  ====================================================================
Run    What it is
=====  ====================================================================
r54    the functional ECO and the ECO revision built again on r52's base
       at commit 9eb0383, each through its stage, its new touch-up stage
       and its lane (sections 3 and 4); trials on r53's ECO revision
       (section 2); the reference model's acquisition from reset on more
       seeds (section 5)
=====  ====================================================================

2. Causes and their fixes
=========================

2.1 The short at a new flop's pin
---------------------------------

r53's sign-off read the functional ECO's short between
``clknet_leaf_110_clk_regs`` and ``net26656`` (a ``scan_en`` branch) at
``window/valid_delay[29]``, in the ECO revision too, after every signal
net had been routed again. The flop's database shows why: SDFHx1 carries
its SE pin on M2 across most of its width, and the functional ECO placed
the flop, which it adds, in a row where the base's router had run that
leaf's M2 wire (218.628 to 219.366 um at y 55.026 to 55.044 um) over
free sites. The pin shape lies under the held wire, so no route can reach
it without the short.

Both ECO stages now legalize their new and resized cells off clock wires
(``flow/held_wiring.tcl``): after the local legalization, each such cell
whose pin shapes on M2 and above overlap a clock wire of another net gets a
placement blockage over its site, and the legalization runs again, up to
four times. In r54's functional ECO the first round found
``window/valid_delay[29]`` and ``select/quality_count[0]``, the second
``window/valid_delay[29]`` again, and the third none.

2.2 Spacing at held clock wire ends
-----------------------------------

The eight spacing items of r53 (corner spacing on M3 and M4, end-of-line
keep-out on M4) each lie at the end of a held clock wire. The router
applies these rules from the ends and corners of the wires that it routes
and not from those of the held special wiring, so it reported none. In
the ECO revision's stage, which routes every signal net again, each end of
a held clock shape on M3 and above now gets a cap, an obstruction that
runs the layer's end-of-line keep-out extension ahead of and behind the
end and 4 nm to either side (``flow/held_wiring.tcl``). r53's database
gave 50,198 obstructions over clock wires and 51,195 caps, 19 left out
where they would have reached a pin.

A first r54 run of the functional ECO had the caps too. Its incremental
route began with 26,334 markers, 17,701 of them metal spacing on M3: the
signal wires that the functional ECO keeps, laid by the base's route
beside clock wire ends, stand within the router's spacing of the caps. It
was stopped in its second iteration, and the caps now serve only the ECO
revision's route, where no signal wire is kept. There they also keep 0.5
um clear of every macro pin (section 4).

2.3 A routed touch-up by Vt swaps
---------------------------------

Each ECO stage repairs on placement estimates of its new nets and then
routes; its routed figures fall short by a few picoseconds (r53: 14 pins
over 80 ps, hold at FF 1.2 ps short at sign-off; r50: 2 pins over 110 ps,
setup 0.043 ps short). The stages now write ``routed.odb`` and
``routed.spef``, and a touch-up stage (``flow/touchup.tcl``,
``flow/touchup.mk``) writes ``final.*`` from them by swaps between a
cell's Vt twins, which keep outline and pin shapes, so that no wire
changes and the parasitics stay exact:

- the driver of each data net with a pin over the limit less 3 ps goes to
  SLVT;
- on each setup path under 1 ps at SS, LVT cells go to SLVT from the
  endpoint back until the path meets 1 ps;
- on each hold path under 3 ps at FF, in each mode, SLVT cells go to LVT
  from the endpoint back, and the capturing register is tried in SLVT.

Each swap is timed through its cell and undone unless it brings its own
goal on and leaves the cell's setup and hold, and the transition on its
nets, no worse than before or than their targets. The stage stops if a
mode's worst setup, hold or transition ends worse than it began, or if a
wire changed. For the functional ECO, each swap joins the stage's list of
edits as a repaired cell (``final_edits.tsv``).

A register's Vt twin is admitted by the frozen clock tree: on r53's
database with ``fir/polarization[1].position[2].tap/sum_imag[8]`` in
SLVT, ``signoff run --only frozen`` passed 8 of 8 items (scratch
configuration, 321 s). A first trial of the touch-up on r53's ECO
revision, in a scratch folder, swapped 29 drivers and 6 SLVT cells of the
sample delay: the worst data transition fell from 83.47 to 77.57 ps and
setup rose from 2.06 to 2.20 ps, and the worst hold stayed at 1.52 ps, on
a path to a scan input with no SLVT cell. A second trial from its result
with the capturing registers tried in SLVT raised the sample delay's
``delayed_x`` endpoints by about 0.9 ps each; it was stopped after 24 hold
paths, once the code had been seen to run.

2.4 The ECO revision's hold margin
----------------------------------

In r53 routing every signal net again cost the worst FF hold 1.5 ps of the
stage's 3 ps margin, and sign-off's extraction read 2.7 ps less than the
stage's own on the worst path. The ECO revision's stage now repairs hold to
5 ps (``flow/eco.tcl``).

3. r54: the functional ECO
==========================

The functional ECO's stage ran at commit 9eb0383 on r52's base, 01:20 to
02:06 UTC (``make build/eq_engine_feco/routed.odb CPUS=0-7 THREADS=8``),
and its touch-up to 02:19 (``runs/r54/feco_stage.txt``). The stage added
358 cells (54 registers and 157 gates of the change, 147 repair buffers),
resized 2 and moved 2; the router took 545 touched nets to 0 markers in
its iterations, changed 407 more, and the 31 leaf nets of the new sinks
were the only clock nets to change. On its own extraction setup read -0.05
ps at SS on the tap bank's coefficient sums, the path of r50's miss, hold
+2.85 ps at FF under 5 ps of uncertainty, and the worst data transition
111.73 ps. The touch-up made three swaps:

==========  ============================  ===========================  =======
Kind        Cell                          Swap                         Through
                                                                       the cell
==========  ============================  ===========================  =======
transition  ``derotator/feco_139``        AO21x1 LVT to SLVT           97.0 ps
setup       ``tap_bank/_28645_``          AO32x1 LVT to SLVT           +8.4 ps
hold        ``wire6839``                  BUFx3 SLVT to LVT            +4.3 ps
==========  ============================  ===========================  =======

and ended at setup +5.45 ps, hold +3.34 ps and 100.94 ps, 13.8% SLVT, in
752 s.

Its lane (``runs/r54/lanes.txt``), with its views committed before the
sign-off run:

- Sign-off, first run: SIGNOFF FAIL, 26 checks passed; routing, lvs, slack
  and electrical failed only on r50's five pending rows, each "nothing
  fails under the pending row" (``runs/r54/signoff_feco_summary.txt``).
  The rows were removed, and the second run ended in SIGNOFF PASS, 30
  checks (``runs/r54/signoff_feco_pass_summary.txt``): setup +5.45 ps at
  SS, hold +5.34 ps at FF (``sample_delay/held_x[7]`` to
  ``delayed_x[7]``), worst transition 100.9 ps at SS, 146.55 mW, IR drop
  2.21%, 2 cells moved (``moved_share`` 1.9e-5), no short.
- Own checks 11 of 11 (``runs/r54/own_checks_feco.tsv``): clock skew 39.3
  ps, insertion 290.7 ps, SRAM hold at FF +19.3 ps.
- ``power-frozen-feco`` and its fault pass; ``scan-sim-feco`` shifts 8 of
  8 chains and both chain faults fail it (``runs/r54/scan_sim_feco.txt``);
  ``scan-enable-feco`` passes, hold +6.6 ps at FF, slew 94.5 ps at SS, and
  its late fault fails it (``runs/r54/scan_enable_feco.rpt``).
- ``feco-edits`` fails, as on r50 and r52: the stage's list repeats 56
  lines and names 11 edits that match no difference, and the check's
  cone-cell and scan-input rules fail on them; its three faults each fail
  more rules than their own (``runs/r54/feco_edits.txt``). The touch-up
  adds one failure of its own: it lists its swap of ``derotator/feco_139``,
  a cell of the change, as a repaired cell, which the check's
  ``repair_cell`` rule admits only as a buffer, inverter or delay cell for
  an added cell; the swap belongs in that cell's ``cone_cell`` entry.

The worst paths through the cells of the change, on the stage's extraction
before the touch-up, keep setup +103.1 ps and hold +11.0 ps at FF
(``runs/r54/feco_paths.rpt``).


4. r54: the ECO revision
========================

The ECO revision's stage ran on r54's functional ECO at commit 4e8b302,
03:34 to 04:49 UTC, and its touch-up to 05:01
(``runs/r54/eco_stage.txt``). Commit 9eb0383's run of it had stopped
before (section 2.2 and ``runs/r54/stopped_runs.txt``): its caps at the
ends of the SRAM clock wires took the track that the ``ce_in`` and
``we_in`` pins beside two SRAMs' clock pins needed, and the router kept 7
to 17 markers there from its 6th iteration to its 45th. Commit 4e8b302
keeps the caps 0.5 um clear of every macro pin (83 caps left out, 51,099
placed).

The stage added 329 cells (147 slew buffers, 180 hold buffers to 5 ps, 2
``scan_en`` buffers), resized 17, swapped 26 in Vt and moved 84 (0.08%).
Every one of the 107,475 signal nets was routed from its guide, to 17,959,
1,880, 1,019, 23, 4, 4 and 0 violations in 7 iterations, and no clock or
special wire changed. On its own extraction after routing: setup +4.0 ps at
SS, hold +3.7 ps at FF (+4.6 ps in shift), ``scan_en`` hold +12.1 ps at FF
and 68.7 ps of slew, and 10 data pins over 80 ps, the worst 96.3 ps at
``derotator/polarization[0].symbol_imag[1]/D``. The touch-up swapped 25
drivers to SLVT and none for setup or hold, which were above their
targets: the worst data transition fell to 83.49 ps, on the net of the
functional ECO's mux ``derotator/feco_145``, whose driver was then in
SLVT; a larger driver or a buffer has other pin shapes and would need a
reroute, which the touch-up does not make.

Its lane (``runs/r54/lanes.txt``), with its views committed before the
sign-off run and ``signoff/pending`` holding one row for the revision, the
slew net, in place of r53's nine:

- Sign-off: SIGNOFF OPEN, 29 checks passed, electrical open on that row
  alone (``runs/r54/signoff_eco_summary.txt``): 2 pins of the net over 80
  ps at SS in both modes, 83.49 ps at
  ``derotator/polarization[0].symbol_imag[1]/D`` and 82.74 ps at
  ``derotator/feco_145/Y``. Routing passed with 0 rule violations and 0
  shorts, so the caps kept the route off the clock wires' ends and the
  functional ECO's short is gone; lvs passed. Setup +4.0 ps at SS, hold
  +1.1 ps at FF under 10 ps (``sample_delay/held_x[1]`` to
  ``delayed_x[1]/SI``), 146.60 mW, IR drop 2.21%, 84 cells moved
  (``moved_share`` 7.8e-4).
- Own checks 11 of 11 (``runs/r54/own_checks_eco.tsv``): clock skew 39.9
  ps, which r53 read at 40.7 ps, insertion 291.8 ps, SRAM hold at FF +18.9
  ps. Its pending row was removed.
- ``power-frozen`` and its fault pass; ``scan-sim-eco`` shifts 8 of 8
  chains and both chain faults fail it (``runs/r54/scan_sim_eco.txt``).
- ``scan-enable-eco`` passes: 5,630 endpoints, setup +1,612.5 ps, hold
  +45.5 ps at SS and +13.1 ps at FF under 10 ps, slew 68.7 ps at SS; its
  late fault fails it at FF (-552.1 ps) and its weak driver at SS (100.6
  ps over 80) (``runs/r54/scan_enable_eco.rpt``).

5. Acquisition from reset
=========================

The engine specification gave an acquisition range of up to 7 degrees
from 16 of 16 streams at 5 and 7 degrees (r51). r54 called
``acquisition()`` of ``runs/r51/acquisition_range.py``, unchanged, on more
seeds (``runs/r54/acquisition_seeds.py``, 3 workers, 2,188 s):

=======  ===============  =======  =============================
Angle    Seeds            Streams  Not acquired (fraction right)
=======  ===============  =======  =============================
7.0      20001 to 20100   100      6: 20019, 20027, 20057, 20065,
                                   20066, 20082 (0.03 to 0.05)
6.5      20001 to 20100   100      1: 20099 (0.039)
6.0      30001 to 30200   200      0
5.5      30001 to 30200   200      0
5.0      30001 to 30200   200      0
=======  ===============  =======  =============================

Section 8.2 now gives 5.5 degrees as the range and these counts
(``runs/r54/acquisition_seeds.txt``).

6. What is left
===============

- The ECO revision is not signed off: the slew net of section 4. A fix
  needs a larger driver or a buffer on that net and a reroute of it on the
  routed database, or slew repair in the stage with a margin for the
  reroute; neither was run.
- Its hold at FF is met by 1.1 ps, and its own clock skew by 0.1 ps.
- ``flow/touchup.tcl`` changed after r54's runs: its setup and hold rounds
  are one procedure, its header states what it does, and a cell of the
  change keeps its swap in its own entry of the edit list, which r54's
  edit check had failed (``runs/r54/touchup_trials.txt``, trial 4, made
  the same swaps). Its stamp therefore no longer matches r54's build, and
  the next build runs both touch-ups and the ECO revision's stage again.
- No clean ``make signoff`` of the three levels on one commit, and no
  ``signoff run --release`` on any level of release 1.3.
- ``feco-edits`` still fails on the stage's own list (section 3).
