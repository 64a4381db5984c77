# Polkadot-EQ engine

`eq_engine` is the joint 2x2 MIMO equalizer and carrier recovery engine for
one digital subcarrier of a coherent DSP. A butterfly of four complex 3-tap
T/2 FIRs equalizes the two polarizations, a blind phase search over
`BPS_PHASES` test phases (12) with a 32-clock window recovers the carrier
phase across quadrants, and the LMS error, formed after derotation and
rotated back, adapts one tap position of all four filters each clock. It
runs one 64-QAM symbol per polarization per clock at 1.06 GHz (943 ps) in
ASAP7, as one flat hard block with 18 single-port SRAMs.

![Placement by unit of release 1.2, run r46, whose layout the release run r47 rebuilt byte for byte](runs/r46/units_final.png)

**Release 1.0 is commit 8224c9c (tag `release-1.0`).** In run r22 one
`make signoff` on a clean checkout of that commit and an empty build
folder built the base `eq_engine` and the ECO revision `eq_engine_eco`,
made by a script on the base's routed database. Both ended in SIGNOFF
PASS, and every own check and fault step passed. On the same commit,
`signoff run --release` then passed on both, with 30 checks for the
base and 31 for the ECO revision, the locked limits compared
(`runs/r22/signoff_release.txt`, `runs/r22/eco_signoff_release.txt`).
Later commits add only records. An earlier candidate, commit e82598b
(run r19), gave the same layouts and figures, but its checkout moved
forward while it ran.

**Release 1.1 is commit 6767116 (tag `release-1.1`).** It keeps the
layout of release 1.0 and adds a power goal of at most 149.0 mW for each
revision, which four measured attempts did not reach and which stands in
`signoff/pending`, the halo keep-out check on the legal placement in
`make signoff`, and a workload power report for stage databases (`make
stage-power`). In run r30 one `make signoff` on a clean checkout of that
commit and an empty build folder built both revisions again, byte for
byte in their routed DEF and netlists. Both ended in SIGNOFF OPEN with
the power goal as their one open item (155.7 mW), every other check and
every own check passing
(eighth-pass record, section 4). `signoff run --release` cannot pass while
that item is open, and was not run. Commit 6af04c5 then runs CI's checks
beside its flow.

**Release 1.2 is commit 5c1576b (tag `release-1.2`).** It builds the
phase search's test phases in pairs of opposite angle that share their
products, holds each polarization's squared distance to 512 before its
register, and registers the FIR's pre-adds so that each complex product
takes three multiplications, with every output bit for bit the same
(ninth-pass record). Its flow mirrors cells in a fixed order, so that a
clean run repeats its layout (commit 797cee2). In run r47 one `make
signoff SIGNOFF_LANES=2` on a clean checkout of that commit, beside the
locked limits, and an empty build folder built both revisions. Both ended
in SIGNOFF PASS, the locked limits compared, with 146.33 mW and 146.35 mW
on the workload against the goal of at most 149.0 mW, and every own check
and fault step passed. `signoff run --release` then passed on both, with
30 checks for the base and 31 for the ECO revision
(`runs/r47/signoff_release.txt`, `runs/r47/eco_signoff_release.txt`).
r47's routed DEF, netlists and parasitics equal those of r46 byte for
byte in both revisions (`runs/r47/reproducibility.txt`). Later commits
add only records.

**Release 1.3 is in progress and not released.** It adds opcode 7,
`QUALITY_READ`, which reads the phase search's smallest window sum and the
count of valid symbols in its window for the slot whose phase index
`PHASE_READ` reads (specification, sections 6.6 and 14; interface, sections
3.2 to 4). The function is made as an ECO on release 1.2's routed base, so
that the base's closure is kept: `rtl/`, the bench and its cases stay as
release 1.2 has them and `make` rebuilds that base, while the change lives
in `eco/` as patches that `make feco-src` applies to a copy, and as the
added logic that a scripted stage, `make feco`, stitches into the routed
database (`flow/feco.tcl`). Three levels are signed off: the base
`eq_engine`, the functional ECO `eq_engine_feco`, and the hold and
transition ECO `eq_engine_eco`, now made on the functional ECO so that both
delivered revisions carry the function. Its state, run by run, is in the
tenth to fourteenth pass records (`runs/tenth-pass.rst` to
`runs/fourteenth-pass.rst`) and in section "Release 1.3 status" below.
Each level now signs off, but no clean `make signoff` of all three levels
has been run on one commit yet.

The RTL was frozen at commit fe3fdbf (12 phases). Release 1.0 changed it twice:
at commit 26f25d2 for the `rtl` report of r10 (constant and duplicate
register bits removed), and at commit a0da470 for r13's setup miss on the
FIR sums (each filter position's products and sum in a module of its own,
so that synthesis maps them apart; function unchanged). Release 1.2
changes it three times for power, each named by release 1.1's sign-off
power table (commits 169bead, 5a441a0 and 8b5b550). The freeze fixes the
die at 239.760 x 119.880 um and the core at 235.440 x 117.720 um
(specification, section 11.1); with release 1.2's smaller logic the
starting utilization in that core is 46.2%.

## Targets and results

Each figure names the run and commit that produced it (records in
`runs/`). The figures below are release 1.2's, from run r47: `make signoff
SIGNOFF_LANES=2` on a clean clone of commit 5c1576b beside the locked
limits, with an empty build folder (ninth-pass record, section 13). The
base's figures come from its sign-off run (recorded in `runs/signoff.csv`)
and the own checks on its database, those of the ECO revision from its own
sign-off run, the own checks on its database and the ECO stage's report
(`build/eq_engine_eco/eco.rpt`). `runs/signoff.csv` now holds the figures
of r55's functional ECO and ECO revision, made on the functional ECO, in
place of r47's, which stand at release 1.2's commit. The `scan_en` and scan
shift rows give the ECO revision as built now (r55). Releases 1.0 and 1.1
(runs r22 and r30) are compared with it in section "Release 1.2 against
release 1.1" below.

| Target | Specification | Base `eq_engine` (r47, 5c1576b) | ECO `eq_engine_eco` (r47, 5c1576b) |
|---|---|---|---|
| Function, bench on RTL | every run passes | 11 of 11 bench items pass | 11 of 11 |
| Bench on the synthesized and final netlists | 8 runs from 4 starts each | 16 of 16 pass (`gatesim`) | 16 of 16 |
| Throughput | 1.06 GBd per polarization | 1.000 symbols per beat, 1.0604 GBd at 943 ps | the same |
| Adaptation loop | 44 clocks or fewer | 39 (own check `loop_latency`) | 39 |
| Coverage, lines and branches | 90% | 99.7% of lines, 98.2% of branches | the same |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | the same |
| Logic cells | about 52,000 (ceiling 104,000) | 94,050 logic cells; 99,078 synthesized cells in all | 94,092 logic cells |
| Setup at SS, routed, WNS and TNS | slack 0 or better | +0.09 ps, TNS 0 (func); +1,850.1 ps in shift | +2.4 ps, TNS 0 (func); +1,849.0 ps in shift |
| Hold, routed, both modes | slack 0 or better (5 ps uncertainty; 10 ps in the ECO) | +4.1 ps at FF, +23.0 ps at SS, +9.5 ps at TT | +0.52 ps at FF (func and shift), +19.6 ps at SS, +8.8 ps at TT |
| Max transition | 110 ps (80 ps on data nets in the ECO) | 0 pins over at any corner; worst 94.5 ps at SS, on the sample delay's clock-gate test enable | 0 pins over 80 ps at any corner, clock pins held to 80 ps as well; worst 77.6 ps at SS on a data pin |
| Clock-pin slew at TT | 60 ps | 43.4 ps | 43.4 ps |
| Clock skew at SS | 40 ps | 39.0 ps (own check `clock_skew`, SRAM clock pins aside); sign-off's `clock_skew_ns` 37.0 ps, port-register skew 10.8 ps | 39.0 ps; 37.0 ps; 10.8 ps |
| Clock insertion at SS, from the clk pin | 300 ps | 290.4 ps (own check `clock_insertion`); sign-off's `clock_latency_ns` 273.1 ps | 290.4 ps (clock tree frozen) |
| SRAM hold at FF under 10 ps of uncertainty (R13) | 10 ps | +16.2 ps (own check `sram_hold_ff`) | +16.2 ps |
| SLVT share of cells | 32% at most | 14.6% | 14.6% |
| Hold buffers, both revisions | under 10% of cell area | 0.53% (951 buffers, 69.3 of 13,158.6 um2) | 0.54% for both revisions together (975 buffers, 71.1 of 13,167.4 um2) |
| Die outline | 239.760 x 119.880 um (frozen) | 239.760 x 119.880 um, aspect 2.000 (`goals`) | the same (`frozen`) |
| Utilization, start and routed | 50%, below 70% per bin | 46.2% (frozen core) and 52.4%; regions 51.9%, 53.0%, 46.7%; worst 10 um bin 64.2% | 52.4% routed; regions 52.0%, 53.1%, 46.7%; worst bin 64.3% |
| M7 held for FEC buses | one third | 0.3333 of the core width, no engine shape inside | the same |
| Static IR drop | 3% per rail, 2 mW per SRAM assumed | 2.21% on VDD, 1.81% on VSS, with each SRAM counted at about 5.0 mW | 2.21% on VDD, 1.81% on VSS, same feed points |
| Power at the workload | at most 149.0 mW (release 1.1) | 146.33 mW at TT (`power_mw`), 90.0 mW of it the 18 SRAMs as counted (3.0 mW Liberty plus 2 mW added each) | 146.35 mW at TT |
| Router violations, DRC, LVS | clean | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass |
| Equivalence | proved | final = synthesized netlist; RTL against the netlist passes (`rtl`) | ECO netlist = base's final netlist (`equiv`); RTL against it passes (`rtl`) |
| Frozen base | clock tree, pins, pin order, outline, logic, power grid | -- | 0 changes in each (`frozen`, M8 to M9); every power shape on M1 to M7 equal (`make power-frozen`, 42,482 VDD and 42,688 VSS shapes); 333 clock nets, 153 pins and 350 macro and clock cells equal (ECO stage) |
| `scan_en` on the 4 ns test clock | slack 0 or better; 110 ps (the ECO revision: 10 ps of hold uncertainty, 80 ps) | setup +1,616.7 ps, hold +29.3 ps at SS and +5.7 ps at FF, worst slew 94.5 ps (`make scan-enable`; r47, and r52 at 37697e1 the same) | the revision as built now, on the functional ECO (r55, 5c04466): setup +1,612.6 ps, hold +45.5 ps at SS and +13.1 ps at FF under 10 ps, worst slew 68.7 ps at SS, 5,630 endpoints (`make scan-enable-eco`, `runs/r55/scan_enable_eco.rpt`); release 1.2's revision was not timed |
| Scan shift through every chain | every chain shifts | 8 of 8 chains (`make scan-sim`, r47 and r52) | 8 of 8 chains in the revision as built now, and the broken and inverted chains fail it (`make scan-sim-eco`, r55, 19abe22, `runs/r55/scan_sim_eco.txt`) |
| ECO changes | at most 3% of the base's instances moved | -- | 105 cells added (81 slew buffers, 24 hold buffers), 9 resized, 15 swapped in Vt, 0 removed, 43 moved: 0.04% of the base's cells (goal `moved_share` 0.00040); 298 nets given to the router (sign-off counts 299 nets rerouted) |

The sign-off summaries, release runs, own checks, clock groups, `scan_en`
report and ECO stage report of r47 are in `runs/r47/`; the power by unit
and the placement picture of the same layout in `runs/r46/`. Earlier runs are
in `runs/table.rst` and the pass records.

## Release 1.3 status

Each of release 1.3's three levels signs off on its own build (fourteenth-
pass record). The base is release 1.2's layout, rebuilt in r52, and its
sign-off passed again in r55 (commit 0ab9df3). The functional ECO,
`eq_engine_feco`, legalizes its new and resized cells off clock wires and
ends in a routed touch-up by Vt swaps (thirteenth-pass record). It was
built again in r55 with its corrected edit list (commit f69117c) and wrote
the same database as r54 byte for byte. Its sign-off ended in SIGNOFF PASS
with 30 checks, and its edit check now passes (`runs/r55/feco_edits.txt`).
The ECO revision, `eq_engine_eco`, is made on the functional ECO. It now
passes through a routed repair stage (`flow/routed_repair.tcl`), which
repairs transition and hold on the revision's own extraction and routes
only the nets that it changed again. In r55 that stage took the last data
net over 80 ps, r54's open item, from 96.3 to 77.6 ps, and the revision's
sign-off ended in SIGNOFF PASS with 30 checks
(`runs/r55/signoff_eco_summary.txt`). `signoff run --release` passed on
the base (30 checks), on the ECO revision (31 checks) and on the
functional ECO (31 checks), all at commit 5c04466
(`runs/r55/signoff_*_release.txt`).

Release 1.3 is not released. The levels were built by the Makefile's
targets in lanes of their own across r52, r54 and r55 in one build folder
(`runs/r55/lanes.txt`), not by one clean `make signoff` on one commit and
an empty build folder. Release 1.2 stays as released and buildable from
its commit.

The table gives r55's figures beside release 1.2's base, on which the
functional ECO is made. They come from each level's sign-off run, its
stage and touch-up reports (`runs/r55/feco_stage.txt`,
`runs/r55/eco_repair.txt`), its own checks and its lane.

| Figure | Specification | Release 1.2 base (r47, 5c1576b; r55 at 0ab9df3 the same) | Functional ECO (r55, f69117c; layout of r54) | ECO revision (r55, 19abe22; sign-off at e6ef2e4) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 30 checks (r55) | PASS, 30 checks; `--release` PASS, 31 checks | PASS, 30 checks (`runs/r55/signoff_eco_summary.txt`); `--release` PASS, 31 checks |
| Bench, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | 8 runs pass; 99.7% and 98.2%; 28 of 30, 20 of 20 | 12 of 12 bench items, the quality run among them; 99.7% and 98.3%; 28 of 30, 20 of 20 | 12 of 12 bench items; 99.7% and 98.3%; 28 of 30, 20 of 20 |
| `equiv`, `rtl`, `gatesim` | proved, pass | pass | pass: the ECO netlist against the patched RTL's synthesized netlist, the patched RTL, 18 of 18 runs | pass: the ECO netlist against the functional ECO's final netlist, the patched RTL, 18 of 18 runs |
| Frozen base | clock tree, pins, pin order, outline, power grid | -- | 0 changes but the 54 new registers on 31 leaves, the tree's only exceptions (`frozen`, 8 of 8) | 0 changes against the functional ECO (`frozen`, 8 of 8); every clock and special wire equal (ECO and repair stages) |
| Moved cells | at most 3% of the base's | -- | 2 moved, 0.0019% (`moved_share`); 358 added (211 of the change, 147 repair buffers), 2 resized, 3 swapped in Vt by the touch-up | 84 moved, 0.078% (`moved_share`); 379 added (177 slew, 200 hold and 2 `scan_en` buffers), 18 resized, 26 swapped in Vt by the ECO stage and 9 by the touch-up |
| Power at the workload, TT | at most 149.0 mW | 146.33 mW | 146.55 mW | 146.60 mW |
| Setup at SS, WNS | slack 0 or better | +0.09 ps | +5.45 ps, on the tap bank's coefficient sums | +4.0 ps, on the same path |
| Hold, worst | slack 0 or better (5 ps uncertainty; 10 ps in the ECO revision) | +4.1 ps at FF | +5.34 ps at FF, `sample_delay/held_x[7]` to `delayed_x[7]` | +2.4 ps at FF under 10 ps, `sample_delay/held_x[2]` to `delayed_x[2]` |
| Max transition | 110 ps (80 ps on data nets in the ECO revision) | 0 pins over | 0 pins over; worst 100.9 ps at SS | 0 pins over 80 ps; worst 77.2 ps at SS, at `sample_delay/sample_line[0].delay/read_data[3]/D` |
| Clock skew and latency at SS (sign-off) | 40 ps, 300 ps | 37.0 ps, 273.1 ps | 37.1 ps, 273.5 ps | 37.6 ps, 274.0 ps |
| Own checks (11) | clock skew 40 ps, insertion 300 ps, SRAM hold at FF 10 ps | 11 of 11 pass: 39.0 ps, 290.4 ps, +16.2 ps | 11 of 11 pass: 39.3 ps, 290.7 ps, +19.3 ps (`runs/r55/own_checks_feco.tsv`) | 11 of 11 pass: 39.9 ps, 291.8 ps, +18.9 ps; hold buffers 0.64% (`runs/r55/own_checks_eco.tsv`) |
| Scan shift, power grid frozen, edit check | pass, and each fault fails its check | -- | 8 of 8 chains, both chain faults fail it; every supply shape on M1 to M7 equal, moved strap fails it; the edit check passes its 14 rules and each of its four faults fails its own rule alone (`runs/r55/feco_edits.txt`) | 8 of 8 chains, both chain faults fail it (`runs/r55/scan_sim_eco.txt`); every supply shape on M1 to M7 equal, moved strap fails it; `scan_en` hold +13.1 ps at FF under 10 ps, slew 68.7 ps; the edit check is the functional ECO's alone |
| Static IR drop | 3% per rail | 2.21% | 2.21% | 2.21% |
| LVS and routing | clean | clean | clean | clean: 0 shorts, 0 routing rule violations |
| Worst path through the change | met with margin, never the worst | -- | setup +103.1 ps, hold +11.0 ps at FF (`runs/r54/feco_paths.rpt`, before the touch-up) | -- |

![ECO revision r55 by unit](runs/r55/eco_units.png)

## Release 1.2 against release 1.1

Release 1.2's figures (r47, commit 5c1576b; its layout is r46's, byte for
byte) beside release 1.1's (r30, commit 6767116; its ECO revision's layout
is r22's). The earlier candidate, r38 and its ECO revision r43, differed
from r46 only in the orientation of a few cells and the routing that
followed; its figures are in the ninth-pass record, sections 8 and 10.

| Figure | Specification | Release 1.1 base (r30) | Release 1.2 base (r47, 5c1576b) | Release 1.1 ECO (r30) | Release 1.2 ECO (r47, 5c1576b) |
|---|---|---|---|---|---|
| Power at the workload, TT | at most 149.0 mW | 155.68 mW | 146.33 mW (`power_mw`), 90.0 mW of it the SRAMs as counted | 155.72 mW | 146.35 mW |
| Setup at SS, WNS | slack 0 or better | +5.7 ps | +0.09 ps | +5.9 ps | +2.4 ps |
| Hold, worst corner | slack 0 or better (5 ps uncertainty; 10 ps in the ECO) | +2.2 ps at FF, +18.2 ps at SS | +4.1 ps at FF, +23.0 ps at SS | +1.9 ps at FF, +16.6 ps at SS | +0.52 ps at FF, +19.6 ps at SS |
| Max transition | 110 ps (80 ps on data nets in the ECO) | 0 pins over | 0 pins over | 0 pins over 80 ps, worst 78.0 ps | 0 pins over 80 ps, worst 77.6 ps |
| Clock skew at SS (sign-off `clock_skew_ns`) | 40 ps | 37.4 ps | 37.0 ps | 37.4 ps | 37.0 ps |
| Clock latency at SS (sign-off `clock_latency_ns`) | 300 ps | 279.3 ps | 273.1 ps | 279.3 ps | 273.1 ps |
| Port-register skew | allowance 47.15 ps | 13.9 ps | 10.8 ps | 13.9 ps | 10.8 ps |
| Clock-pin slew at TT | 60 ps | 50.0 ps | 43.4 ps | 50.0 ps | 43.4 ps |
| Static IR drop | 3% per rail | 2.29% | 2.21% (15.5 mV) | 2.29% | 2.21% (15.5 mV) |
| Utilization, routed | below 70% per bin | 58.4% | 52.4% | 58.4% | 52.4% |
| Synthesized cells | -- | 107,608 | 99,078 | -- | -- |
| Registers | -- | 6,767 | 5,569 | 6,767 | 5,569 |
| Starting utilization | 50% | 50.6% | 46.2% (frozen core) | -- | -- |
| Hold buffers | under 10% of cell area | 764 | 951 | 802 with the base's | 975 with the base's (0.54%) |
| ECO changes | at most 3% of the base's instances moved | -- | -- | 119 added, 37 moved (0.03%) | 105 added (81 slew, 24 hold buffers), 9 resized, 15 swapped in Vt, 43 moved (0.04%) |
| Own checks: clock skew, insertion, SRAM hold at FF | 40 ps, 300 ps, 10 ps | 38.1 ps, 294.5 ps, +15.7 ps | 39.0 ps, 290.4 ps, +16.2 ps (`runs/r47/own_checks.tsv`) | 38.1 ps, 294.5 ps, +15.7 ps | 39.0 ps, 290.4 ps, +16.2 ps (`runs/r47/own_checks_eco.tsv`) |
| Bench, coverage, mutants, gatesim, equiv, rtl, LVS, DRC, routing, frozen | pass | pass | pass (r47's sign-off run) | pass | pass (r47's sign-off run) |

In r47 both sign-off runs of `make signoff` ended in SIGNOFF PASS, with
30 checks for the base and 31 for the ECO revision, `lock` and `record`
compared, and every other step of both lanes passed, faults included
(`runs/r47/signoff_summary.txt`, `runs/r47/eco_signoff_summary.txt`,
`runs/r47/lanes.txt`). Setup at SS is met by 0.09 ps in the base and hold
at FF by 0.52 ps in the ECO revision, against release 1.1's 5.7 and
1.9 ps. These thinner margins are listed under "Open items".

The placement by unit of release 1.2 heads this file. Release 1.1's
placement by unit is `runs/r34/units_release_1_1.png`, and the routed
layout of releases 1.0 and 1.1 is `runs/r22/routed.png`.

## Tools

The project needs, on the machine's path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout (for
the GDS, through the platform's streaming script) and Python 3 with numpy.
The ASAP7 files are used where they are installed and none are copied here.

## Use

    make test          # the test command: model, bench, coverage, mutants (also on the patched copy), reset simulation, flow to global placement, early sign-off of every level, floorplan check
    make repair        # synthesis through repair and detailed placement (database per stage in build/eq_engine)
    make gds           # on through clock tree, global and detailed routing, post-route repair, fill and the GDS
    make feco          # the functional ECO on the routed base and its routed touch-up by Vt swaps, into build/eq_engine_feco
    make eco           # the ECO revision on the functional ECO, its routed repair and touch-up, into build/eq_engine_eco
    make views         # hand-off views of the base (views-eco for the ECO revision)
    make signoff       # the whole flow, both ECO stages, the three sign-off runs, the views and the project's own checks
    make signoff SIGNOFF_LANES=2   # the same, with the base's steps beside the functional ECO's and then the ECO revision's, after the GDS
    make clock-groups  # clock arrival by group (ungated tree, each clock gate, SRAMs) at SS and FF
    make scan-enable   # scan_en timed on the test clock at SS and FF (scan-enable-feco, scan-enable-eco for the other levels)
    make stage-power STAGE=cts     # workload power at TT of a built stage database (cts, grt or final), in build/eq_engine/power_cts.rpt
    make own-checks-eco            # the own checks on the ECO revision, after its sign-off run
    make integration-tables TABLE_RUN=r22   # the generated tables of the integration notes, from the routed base
    python3 model/gen_cases.py   # regenerate the bench cases from the model

`build/` is a link to a folder outside the checkout, or a plain folder.
Each stage restarts only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM models (release 1.2's RTL, which the base is built from) |
| `eco/` | release 1.3's change: the RTL and bench patches applied to a copy (`make feco-src`), the copy's design description and case script, and the added logic written against the routed netlist for the functional ECO stage |
| `model/` | bit-exact reference model and the bench case generator |
| `tb/`, `tests/cases/` | self-checking bench and its generated cases |
| `constraints/` | SDC of the `func` and `shift` modes, of the ECO revision, and of the scan-enable check |
| `flow/` | synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits, and `pending` for open items (none at r55) |
| `scripts/` | floorplan and scan check, own checks, scan shift and reset simulations, scan-enable timing, clock groups, IR feed points |
| `views/` | hand-off views written by `make views` and `make views-eco` (flow/views.tcl): the base's of release 1.2 (r46, written again with the SDC views' derates sorted, which r47 rebuilt equal), the functional ECO's and the ECO revision's of r55, the latter made on the functional ECO (release 1.2's ECO revision's are at its commit): LEF, Liberty per corner for the functional mode and for scan shift, and SDC per mode, which each revision's sign-off run holds to the build (`rebuilt`), and the checksums of the GDS, DEF, SPEF, netlist and database, which `make` rebuilds and which are not committed |
| `runs/` | run table, run records, layout pictures |

## Checks in CI

`.ci/run` installs what it needs and runs `make test`, which runs every step
below and closes with a line counting the steps passed and failed. On a
machine of 12 cores or more it sets `TEST_LANES=2`: the flow's stages and
the checks after them take 8 cores, and the checks of the sources run
beside them on the rest. Elsewhere the steps run in turn on up to 8 cores.

`make test` stops after global placement, and the floorplan check reads
the globally placed database, so the repair stage runs only in `make
signoff`. On the placed database every macro must still carry its halo of
2 um on each side. Global placement leaves cells inside the halos (40 on
r24's) until detailed placement moves them out, so the rule that no cell
lies inside a halo is held on the legal placement by `check-halo` in `make
signoff`, which fails on a cell moved into a halo (`check-halo-fault`).

CI's latest run, `.ci/run` (its installs, then `make test`) on commit
3d907e4, passed in 22.9 minutes (1,376 s), over CI's aim of 20 minutes.

| Step | What it holds |
|---|---|
| `model-test` | the model's own tests, each seen to fail on an injected fault |
| `function` | `signoff` lock, design, bench, coverage and mutants |
| `formal-mutants`, `formal-mutants-fault` | SymbiYosys proofs that the two surviving mutants are equivalent to the RTL; each proof fails when moved onto a bit that matters |
| `reset-x`, `reset-x-fault` | four-state Icarus run in which no output is unknown from cycle 3 after a minimum reset; fails on a copy without the quadrant reset |
| `early` | synthesis, floorplan, scan, power grid (`check_power_grid` on both rails) and global placement with scan stitching, then `signoff --early` on the placed database: constraints, unconstrained endpoints, names that match nothing, exceptions, taps |
| `function-feco` | `signoff` lock, design, bench, coverage and mutants of `eq_engine_feco` on the patched copy |
| `early-feco`, `early-eco` | synthesis of the patched copy, then `signoff --early` of `eq_engine_feco` and `eq_engine_eco` on its netlist: constraints, unconstrained endpoints, names that match nothing, exceptions (no taps) |
| `check-floorplan` | on the placed database: die aspect, margins, utilization and density per region, macro legality, orientation, a halo of the planned width on every side of every macro, pin-edge facing, pin sides and order, the M7 bands, routing layers, scan chains |
| `check-floorplan-fault` | the same check fails on each faulty database in `tests/faults/` (broken chain and lost M7 band, swapped pins, turned macro, moved strap, macro without its halo) |

## Own checks

`make signoff` runs, after the whole sign-off run, the project's own checks
of what the command does not measure. Each is a short script that was seen
to fail on a bad input, and a miss would stand in `signoff/pending` under
its own key. The ECO stage's own frozen-wiring check (every clock wire,
pin, macro and clock cell and both power nets against the base) failed on
the ECO of r17 that rewired two clock nets (`runs/r17/eco_stop.txt`).

| Step | What it holds | r22 (release 1.0) | r47 (release 1.2) |
|---|---|---|---|
| `reset-x` | Icarus, four-state: every register and SRAM word starts unknown, and `out_valid`, `out_type`, `out_data` and `scan_out` are never unknown from cycle 3 | pass | pass |
| `scan-sim` | each chain traced in the final netlist and shifted with walking and random patterns, polarity from the traced length | 8 of 8 chains pass | 8 of 8 chains pass |
| `own-checks` | SLVT share, hold-buffer share, utilization at the start and after routing, density per region and per 10 um bin, clock skew and insertion at SS, hold at the SRAM inputs at FF under 10 ps of uncertainty, held M7 share, loop latency | 11 of 11 pass (`runs/r22/own_checks.tsv`) | 11 of 11 pass (`runs/r47/own_checks.tsv`) |
| `own-checks-eco` | the same checks on the ECO revision's database, with its own sign-off parasitics; hold buffers of both revisions | 11 of 11 pass (`runs/r22/own_checks_eco.tsv`) | 11 of 11 pass (`runs/r47/own_checks_eco.tsv`) |
| `scan-enable` | `scan_en` to every scan flop and clock-gate test enable on the 4 ns test clock with the 1.6 ns port budget, by standalone OpenSTA at SS and FF | pass (6,774 endpoints) | pass (5,576 endpoints; hold +5.7 ps at FF, `runs/r47/scan_enable.rpt`) |
| `scan-enable-feco`, `scan-enable-eco` | the same on the functional ECO at the base's limits, and on the ECO revision with 10 ps of hold uncertainty and 80 ps on the `scan_en` nets; each fails on a late `scan_en`, and the ECO revision's also on a weak `scan_en` driver (about 100 ps edge) | -- | functional ECO pass (r54: 5,630 endpoints, hold +6.6 ps at FF, `runs/r54/scan_enable_feco.rpt`); ECO revision pass (r54: 5,630 endpoints, hold +13.1 ps at FF under 10 ps, slew 68.7 ps, `runs/r54/scan_enable_eco.rpt`); the late fault fails both, and the weak driver fails the ECO revision at 100.6 ps |
| `scan-sim-feco`, `scan-sim-eco` | the scan shift simulation on the functional ECO's and the ECO revision's final netlists, through the functional ECO's chain list, each with the chain faults | -- | functional ECO 8 of 8 chains, both faults fail it (r54); ECO revision the same (r54) |
| `clock-groups` | a report, not a check: clock arrival of each clock group at SS and FF | `runs/r22/clock_groups.rpt` | `runs/r47/clock_groups.rpt` |
| `check-halo` | no cell inside a macro halo on the legal placement (repair stage's database); fails on a cell moved into a halo (`check-halo-fault`) | pass, and its fault fails it (r30) | pass, and its fault fails it |
| `power-frozen` | every power shape of the ECO revision on M1 to M7 equals the base's | pass (42,697 VDD and 42,903 VSS shapes) | pass (42,482 VDD and 42,688 VSS shapes), and its moved strap fails it (`runs/r47/power_frozen.txt`) |
| `*-fault` | each check fails on its fault input (broken and inverted chain, missing reset, late `scan_en`, closed M7 band in the abstract, moved strap, one fault per own-check key) | every fault fails its check: 11 own-check faults each fail their own check alone (`runs/r22/own_checks_fault.txt`), scan, reset and `scan_en` faults, the closed band and the moved strap fail as they should | every fault fails its check: 11 of 11 own-check faults (`runs/r47/own_checks_fault.txt`), the start-utilization fault renewed for the 46.2% start (commit c504655) |

Flat timing across levels does not apply: the engine is a single flat
level, and sign-off times it whole.

The clock and SRAM hold figures use the slow- and fast-corner parasitics of
the last sign-off run. The fault runs time the clean and the faulty
databases alike with placement estimates, since the faults add nets that no
extraction holds.

## Open items

Release 1.2 has one open item: its ECO revision was not timed from
`scan_en` at its own limits, 10 ps of hold uncertainty and 80 ps on the
`scan_en` nets, since its sign-off holds `scan_en` by case analysis and
`make scan-enable` read only the base. On its base, the ECO stage's timer
read -1.2 ps of hold from `scan_en` at FF under 10 ps (r52,
`runs/r52/eco_scan_enable_trial.txt`), so that revision probably misses
hold there. The base's worst `scan_en` pin read 94.5 ps at SS
(`sample_delay/held_gate/gate/SE`); whether that revision's slew repair,
which lifted the case on `scan_en`, brought it under 80 ps was not read.
Its power goal is met in both revisions, at 146.33 mW and 146.35 mW (r47).

Release 1.3 is not released. Each level signs off (r55), and these are
left:

- No clean `make signoff` of the three levels on one commit and an empty
  build folder has been run. r55 built the functional ECO's touch-up and
  stage again and the ECO revision's routed repair and touch-up, on r52's
  base and r54's routed revision, by the Makefile's targets in lanes of
  their own (`runs/r55/lanes.txt`). The ECO revision's stage itself was
  last run in r54 (commit 4e8b302), and its inputs have not changed since.
- Margins are thin. Hold at FF in the ECO revision is met by 2.4 ps under
  10 ps, and its own clock-skew check by 0.1 ps (39.9 ps). Setup at SS in
  the base is met by 0.09 ps.
- The stages and the touch-up compare wires before and after a route by
  their encoding size and shape count (`wire_signatures` in
  `flow/post_route.tcl`). Ten nets of r54's functional ECO came back on
  other paths with the same pair, so the "changed beyond" counts of the
  stages' reports, and the touch-up's check that no wire changed, can
  miss a changed wire. The functional ECO's edit list and its check now
  compare shapes. `flow/post_route.tcl` is an input of the base's closure
  stage and stays as signed off.
- In r55 the ECO revision's lane began to build the functional ECO's stage
  a second time, beside that stage's own run, and was stopped. The first
  run wrote the same database as r54, but its log was overwritten
  (`runs/r55/lanes.txt`).
- The functional ECO's integration tables were not generated.
- `duplicates` lists the closing steps of the routed repair stage
  (database write, frozen-wiring comparison, extraction) against those of
  the ECO revision's stage, the functional ECO stage's against both and
  against the finishing stage, and the edit check's wire-shape reader
  against `flow/post_route.tcl`. They are kept apart because the built
  stages' scripts are inputs of their databases, and a change would build
  them again.

What is thin or left undone in release 1.2:

- The flow repeats its layout now that cells are mirrored in a fixed order
  (commit 797cee2): r46, r46b and r47, clean runs of two commits with the
  same flow, wrote the same routed DEF, netlists and parasitics, and the
  ECO stage, run twice on r46's base (r46 and r46c) and once more in r47,
  wrote the same ECO revision each time (`runs/r46/reproducibility.txt`,
  `runs/r46/eco_repeat.txt`, `runs/r47/reproducibility.txt`).
- Setup at SS is met by 0.09 ps in the base, against 5.7 ps in release
  1.1; hold at FF in the ECO revision by 0.52 ps, against 1.9 ps; the own
  clock-skew check by 1.0 ps, against 1.9 ps. The worst setup paths are
  the tap bank's coefficient sums, which the FIR's registered pre-adds
  added to its update path; the ECO revision's worst hold path lies in
  the sample delay.
- The derotator's constants as radix-4 digits (r36, 19.6% fewer cells in
  the unit alone) were measured only on the unit and are kept as
  `runs/r36/derotator.patch`, not in the RTL.
- The squared-distance sums held to 512 save 240 registers but no power
  (r42).

What a reader
should also know:

- The shift models give `scan_en` its arcs, but a timing model cannot
  hold the scan chains' own paths. Scan shift across the engine's
  boundary is timed at the chip from the netlist, SPEF and shift SDC.
- Two mutants survive in the sign-off count (28 of 30 caught). Both are
  proved equivalent by `make formal-mutants`.
- The leaf balance of the tree stage does not converge in four rounds
  (23 leaves still resized in the fourth); eight rounds did no better.
  Skew and insertion meet their goals by 1.0 and 9.6 ps (own checks,
  r47).
- `repair_timing` on a routed database crashes on its first edit unless an
  incremental global route is open (global router's dirty-net callback).
  The flow opens one first.
- The detailed router rips up clock nets near its markers, and neither
  FIXED wires nor do-not-touch keep it off them. The ECO stage holds every
  clock net as special wiring while the router runs and clears the
  router's access-point catalogue first, since a mixed catalogue crashed
  its write-back (`runs/sixth-pass.rst`, section 2). The base's post-route
  repair does not hold them, and its frozen-wiring check passed without.
- The databases that OpenROAD writes from global routing on differ in
  their bytes from run to run, while the guides, DEF, netlists and
  extracted parasitics written from them are equal. The GDS carries its
  stream date. Their recorded checksums are therefore those of r46. In
  r55 the functional ECO's stage and touch-up, run again, wrote the same
  `routed.odb` and `final.odb` as r54 byte for byte (`runs/r55/feco_stage.txt`).
- Two source pairs repeat each other by design (the two SRAM wrappers and
  the two SRAM models, one per macro). In `flow/post_route.tcl` the
  wire-shape reader of the frozen-wiring check and that of the held clock
  wiring repeat their ten lines of iterator set-up. The first serves the
  base's post-route repair, whose scripts stay as signed off.
- `duplicates` lists the rotator pair test's reference copy of release
  1.1's rotator against the RTL's helper functions; the copy is kept as it
  was released, since the test compares the paired rotators with it.
