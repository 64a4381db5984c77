# Polkadot-EQ engine

`eq_engine` is the joint 2x2 MIMO equalizer and carrier recovery engine for
one digital subcarrier of a coherent DSP. A butterfly of four complex 3-tap
T/2 FIRs equalizes the two polarizations, a blind phase search over
`BPS_PHASES` test phases (12) with a 32-clock window recovers the carrier
phase across quadrants, and the LMS error, formed after derotation and
rotated back, adapts one tap position of all four filters each clock. It
runs one 64-QAM symbol per polarization per clock at 1.06 GHz (943 ps) in
ASAP7, as one flat hard block with 18 single-port SRAMs.

![Placed and routed engine, run r17](runs/r17/routed.png)

The base revision `eq_engine` is **signed off**: run r17, built by
`make gds` from commit cbc43c5 in an empty build folder and then taken
through the steps of `make signoff` in two lanes, ended in SIGNOFF PASS
with its 29 checks, and every own check of the project passes on it. The same
layout passes `signoff run --release` for the base (30 checks, the record
among them; `runs/r17/signoff_release.txt`). The ECO revision
`eq_engine_eco` is **not** signed off on r17: its stage on r17's routed
base repaired every data net over 80 ps and the hold at FF under 10 ps,
and rerouted its 283 nets with 0 router markers, but the router moved the
wiring of two clock leaf nets, so the stage stopped on its own frozen-wiring
check and wrote no database (`runs/r17/eco_stop.txt`). Release 1.0, which
needs both revisions signed off, is therefore not made. The ECO views in
`views/eq_engine_eco/` are still those of the ECO on r14.

The RTL was frozen at commit fe3fdbf (12 phases) and changed twice since:
at commit 26f25d2 for the `rtl` report of r10 (constant and duplicate
register bits removed), and at commit a0da470 for r13's setup miss on the
FIR sums (each filter position's products and sum in a module of its own,
so that synthesis maps them apart; function unchanged). The freeze fixes
the die at 239.760 x 119.880 um and the core at 235.440 x 117.720 um
(specification, section 11.1).

## Targets and results

Each figure names the run that produced it (records in `runs/`). r17 ran
the flow of commit cbc43c5 from an empty build folder; its sign-off steps
ran on the same stage inputs at commits cbc43c5 and 4213b7e, which differ
only in `.ci/run`. The base's figures come from its sign-off run (recorded
in `runs/signoff.csv`) and the own checks, those of the ECO revision from
its own sign-off run and the ECO stage's report.

| Target | Specification | Base `eq_engine` (r17) | ECO `eq_engine_eco` on r17 (stage stopped) |
|---|---|---|---|
| Function, bench on RTL | every run passes | 11 of 11 bench items pass | -- |
| Bench on the synthesized and final netlists | 8 runs from 4 starts each | 16 of 16 pass (`gatesim`) | -- |
| Throughput | 1.06 GBd per polarization | 1.000 symbols per beat, 1.0604 GBd at 943 ps | -- |
| Adaptation loop | 44 clocks or fewer | 39 (own check `loop_latency`) | -- |
| Coverage, lines and branches | 90% | 99.7% of lines, 98.1% of branches | -- |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | -- |
| Logic cells | about 52,000 (ceiling 104,000) | 101,959 logic cells; 107,608 synthesized cells in all | -- |
| Setup at SS, routed, WNS and TNS | slack 0 or better | +5.7 ps, TNS 0, both modes | -5.0 ps after the hold repair, placement estimate; the stage stopped before its setup figures were extracted |
| Hold, routed, both modes | slack 0 or better (5 ps uncertainty; 10 ps in the ECO) | +2.2 ps at FF, +18.2 ps at SS | +1.0 ps at FF, +16.7 ps at SS after the hold repair (estimate) |
| Max transition | 110 ps (80 ps on data nets in the ECO) | 0 pins over at any corner; worst 90.8 ps at SS on a data pin, 67.4 ps at FF on a clock-leaf input | 0 data nets over 80 ps after the slew repair, worst 77.6 ps (estimate) |
| Clock-pin slew at TT | 60 ps | 50.0 ps | -- |
| Clock skew at SS | 40 ps | 38.1 ps (own check `clock_skew`); sign-off's port-register skew 13.9 ps | -- |
| Clock insertion at SS, from the clk pin | 300 ps | 294.5 ps (own check `clock_insertion`) | -- |
| SRAM hold at FF under 10 ps of uncertainty (R13) | 10 ps | +15.7 ps (own check `sram_hold_ff`) | -- |
| SLVT share of cells | 32% at most | 15.6% | -- |
| Hold buffers, both revisions | under 10% of cell area | 0.38% (764 buffers, 55.7 um2) | +1.0 ps at FF, +16.7 ps at SS after the hold repair (estimate)BUF |
| Die outline | 239.760 x 119.880 um (frozen) | 239.760 x 119.880 um, aspect 2.000 (`goals`) | -- |
| Utilization, start and routed | 50%, below 70% per bin | 50.6% and 58.4%; regions 58.5%, 57.4%, 57.1%; worst 10 um bin 65.8% | -- |
| M7 held for FEC buses | one third | 0.3333 of the core width, no engine shape inside | -- |
| Static IR drop | 3% per rail | 2.29% on VDD, 1.86% on VSS | -- |
| Power at the workload | recorded | 155.7 mW at TT (SRAMs 2 mW each) | -- |
| Router violations, DRC, LVS | clean | 0 router markers; DRC and LVS pass | 0 router markers, 0 unrouted nets; 2 clock nets rewired (stop) |
| Equivalence | proved | final = synthesized netlist; RTL against the netlist passes (`rtl`) | -- |
| `scan_en` on the 4 ns test clock | slack 0 or better, 110 ps | setup +1,603.1 ps, hold +44.1 ps at SS and +6.9 ps at FF, worst slew 60.6 ps (`make scan-enable`) | -- |
| ECO changes | at most 3% of the base's instances moved | -- | 103 cells added, 4 resized, 6 swapped in Vt, 37 moved (0.03% of the base's 118,602 placed cells); 283 nets rerouted |

The base's sign-off summary, worst path, own checks, clock groups and
`scan_en` report are in `runs/r17/`, its record in `runs/fifth-pass.rst`.
Earlier runs (r10 to r16) are in `runs/table.rst` and the pass records.

## Tools

The project needs, on the machine's path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout (for
the GDS, through the platform's streaming script) and Python 3 with numpy.
The ASAP7 files are used where they are installed and none are copied here.

## Use

    make test          # the test command: model, bench, coverage, mutants, reset simulation, flow to detailed placement, early sign-off, floorplan check
    make repair        # synthesis through repair and detailed placement (database per stage in build/eq_engine)
    make gds           # on through clock tree, global and detailed routing, post-route repair, fill and the GDS
    make eco           # the ECO revision on the routed base, into build/eq_engine_eco
    make views         # hand-off views of the base (views-eco for the ECO revision)
    make signoff       # the whole flow and ECO, both sign-off runs, the views and the project's own checks
    make clock-groups  # clock arrival by group (ungated tree, each clock gate, SRAMs) at SS and FF
    make scan-enable   # scan_en timed on the test clock at SS and FF
    python3 model/gen_cases.py   # regenerate the bench cases from the model

`build/` is a link to a folder outside the checkout, or a plain folder.
Each stage restarts only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM models |
| `model/` | bit-exact reference model and the bench case generator |
| `tb/`, `tests/cases/` | self-checking bench and its generated cases |
| `constraints/` | SDC of the `func` and `shift` modes, of the ECO revision, and of the scan-enable check |
| `flow/` | synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | floorplan and scan check, own checks, scan shift and reset simulations, scan-enable timing, clock groups, IR feed points |
| `views/` | hand-off views written by `make views` and `make views-eco` (flow/views.tcl), the base's from run r17 and the ECO revision's still from the ECO on r14: LEF, Liberty per corner and SDC per mode, which each revision's sign-off run holds to the build (`rebuilt`), and the checksums of the GDS, DEF, SPEF, netlist and database, which `make` rebuilds and which are not committed |
| `runs/` | run table, run records, layout pictures |

## Checks in CI

`.ci/run` installs what it needs and runs `make test`, which runs every step
below and closes with a line counting the steps passed and failed. A run of
`.ci/run` on a clean clone of commit 4213b7e (run r18), with an empty HOME
and only the system's own directories on the path, passed all ten steps in
41 minutes on 4 threads, against an aim of 20 minutes; synthesis, global
placement and repair take most of it.

| Step | What it holds |
|---|---|
| `model-test` | the model's own tests, each seen to fail on an injected fault |
| `function` | `signoff` lock, design, bench, coverage and mutants |
| `formal-mutants`, `formal-mutants-fault` | SymbiYosys proofs that the two surviving mutants are equivalent to the RTL; each proof fails when moved onto a bit that matters |
| `reset-x`, `reset-x-fault` | four-state Icarus run in which no output is unknown from cycle 3 after a minimum reset; fails on a copy without the quadrant reset |
| `repair` | synthesis, floorplan, scan, power grid (`check_power_grid` on both rails), placement, repair and detailed placement (`check_placement`) |
| `early` | `signoff --early` on the placed database: constraints, unconstrained endpoints, names that match nothing, exceptions, taps |
| `check-floorplan` | die aspect, margins, utilization and density per region, macro legality, orientation, halos and pin-edge facing, pin sides and order, the M7 bands, routing layers, scan chains |
| `check-floorplan-fault` | the same check fails on each faulty database in `tests/faults/` |

## Own checks

`make signoff` runs, after the whole sign-off run, the project's own checks
of what the command does not measure. Each is a short script that was seen
to fail on a bad input, and a miss would stand in `signoff/pending` under
its own key.

| Step | What it holds | r17 |
|---|---|---|
| `reset-x` | Icarus, four-state: every register and SRAM word starts unknown, and `out_valid`, `out_type`, `out_data` and `scan_out` are never unknown from cycle 3 | pass |
| `scan-sim` | each chain traced in the final netlist and shifted with walking and random patterns, polarity from the traced length | 8 of 8 chains pass |
| `own-checks` | SLVT share, hold-buffer share, utilization at the start and after routing, density per region and per 10 um bin, clock skew and insertion at SS, hold at the SRAM inputs at FF under 10 ps of uncertainty, held M7 share, loop latency | 11 of 11 pass (`runs/r17/own_checks.tsv`) |
| `scan-enable` | `scan_en` to every scan flop and clock-gate test enable on the 4 ns test clock with the 1.6 ns port budget, by standalone OpenSTA at SS and FF | pass (6,774 endpoints) |
| `clock-groups` | a report, not a check: clock arrival of each clock group at SS and FF | `runs/r17/clock_groups.rpt` |
| `power-frozen` | every power shape of the ECO revision on M1 to M7 equals the base's | not run on r17 (no ECO database); passed on r14's ECO |
| `*-fault` | each check fails on its fault input (broken and inverted chain, missing reset, late `scan_en`, closed M7 band in the abstract, moved strap, one fault per own-check key) | every fault fails its check: 11 own-check faults each fail their own check alone (`runs/r17/own_checks_fault.txt`), scan, reset and `scan_en` faults and the closed band fail as they should; the power-shape fault passed on r14's ECO |

Flat timing across levels does not apply: the engine is a single flat
level, and sign-off times it whole.

The clock and SRAM hold figures use the slow- and fast-corner parasitics of
the last sign-off run. The fault runs time the clean and the faulty
databases alike with placement estimates, since the faults add nets that no
extraction holds.

## Open items

The base revision has no open item: every sign-off check and every own
check passes on r17. `signoff/pending` holds one project row, that of the
ECO revision. What stays open:

- The ECO revision on r17. Its stage stopped because the router, while it
  cleared its markers around the ECO's new cells, rerouted parts of two
  clock leaf nets (`clknet_leaf_204_clk_regs` and a tap-bank gated leaf).
  The stage holds every clock wire as the base routed it, and neither
  FIXED wires nor do-not-touch keep the router off them. A trial that made
  each clock net special during routing, with its shapes copied as special
  wires, routed to the end and then crashed in the router's write-back of
  access points (signal 11 in `updateDbAccessPoints`, on r17's routed
  database); it is not in the flow. r14's ECO, with 289 nets rerouted,
  kept every clock wire. Until this is solved there is no ECO revision of
  r17, no ECO sign-off run on it, and no release 1.0.
- The ECO views in `views/eq_engine_eco/` are r14's, and do not belong to
  the signed-off base. `signoff/eq_engine_eco.toml` holds them to the next
  ECO build.
- There are no shift-mode Liberty views.
- Two mutants survive in the sign-off count (28 of 30 caught). Both are
  proved equivalent by `make formal-mutants`.
- CI took 41 minutes on a clean clone, against an aim of 20.
- The leaf balance of the tree stage does not converge in four rounds
  (23 leaves still resized in the fourth); eight rounds did no better.
  Skew and insertion meet their goals by 1.9 and 5.5 ps only.
- `repair_timing` on a routed database crashes on its first edit unless an
  incremental global route is open (global router's dirty-net callback).
  The flow opens one first.
- The sign-off steps of r17 ran as two lanes from one build folder. Their
  first start raced on the stage stamps (two makes rewrote the same
  stamp), which reran the floorplan stage; its database came out
  bit-identical, so no later stage ran again, and the ECO lane was
  restarted with the base's database held as done (`make -o`).
- Two source pairs repeat each other by design (the two SRAM wrappers and
  the two SRAM models, one per macro).
