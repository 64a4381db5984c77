# Polkadot-EQ engine

`eq_engine` is the joint 2x2 MIMO equalizer and carrier recovery engine for
one digital subcarrier of a coherent DSP. A butterfly of four complex 3-tap
T/2 FIRs equalizes the two polarizations, a blind phase search over
`BPS_PHASES` test phases (12) with a 32-clock window recovers the carrier
phase across quadrants, and the LMS error, formed after derotation and
rotated back, adapts one tap position of all four filters each clock. It
runs one 64-QAM symbol per polarization per clock at 1.06 GHz (943 ps) in
ASAP7, as one flat hard block with 18 single-port SRAMs.

![Placed and routed engine, run r14](runs/r14/routed.png)

The block is **not signed off**. The last full run, r14 (RTL of commit
a0da470, flow of commit fd4af88), closed setup at the slow corner for the
first time (+5.6 ps) and passed DRC, LVS, IR, hold, equivalence, `rtl` and
the clock checks of the sign-off command. Its `make signoff` still ended in
SIGNOFF FAIL on three items:

- its die is 241.920 x 120.960 um, because the floorplan sized the core
  from the synthesized cell area, which the RTL change of commit a0da470
  raised by 2.7%, while the frozen outline is 239.760 x 119.880 um
  (`goals`);
- the recorded synthesized-cell count moved by the same 2.7% (`record`);
- one clock-net pin, the input of an SRAM clock buffer, reaches 115.5 ps
  against 110 ps (`electrical`, a pending row).

The floorplan takes the frozen outline whatever the cell area from commit
4024d0e on. Run r16 of that commit routed with +1.5 ps of setup and then
stopped in its post-route repair on DRT-1231 (a pin without an access
point), so no full run of the frozen outline has been signed off yet. The run
records are `runs/fourth-pass.rst` (r13 and r14), `runs/third-pass.rst`
and the run table `runs/table.rst`. Every miss stands in
`signoff/pending`. The sign-off steps of r13 and r14 ran as two lanes side
by side, the base's and the ECO revision's, from the same build folder.

The RTL was frozen at commit fe3fdbf (12 phases) and changed twice since:
at commit 26f25d2 for the `rtl` report of r10 (constant and duplicate
register bits removed), and at commit a0da470 for r13's setup miss on the
FIR sums (each filter position's products and sum in a module of its own,
so that synthesis maps them apart; function unchanged). The freeze fixes
the die at 239.760 x 119.880 um and the core at 235.440 x 117.720 um
(specification, section 11.1).

## Targets and results

Each figure names the run that produced it (records in `runs/`) and the
commit of its inputs. r14 ran the flow of commit fd4af88 on the RTL of
commit a0da470; its sign-off steps ran at commit 9d927c6, whose stage
inputs are the same.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bench on RTL | every run passes | 11 of 11 bench items pass | r14, 9d927c6 |
| Bench on the synthesized and final netlists | 8 runs from 4 starts each | 16 of 16 pass | r14 |
| Throughput | 1.06 GBd per polarization | 1.000 symbols per beat, 1.0604 GBd at 943 ps | r14 |
| Adaptation loop | 44 clocks or fewer | 39 | r14, own check `loop_latency` |
| Coverage, lines and branches | 90% | 99.7% of lines, 98.1% of branches | r14 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r14 |
| Logic cells | about 52,000 (ceiling 104,000) | 101,959 logic cells; 107,608 synthesized cells in all | r14 |
| Setup at SS, routed | slack 0 or better | +5.6 ps, met in both modes | r14 |
| Hold, routed | slack 0 or better | +4.0 ps at FF, +18.0 ps at SS, both modes | r14 |
| Max transition | 110 ps | 1 pin over at every corner: `sram_clock_buffer_5/A`, 115.5 ps at SS (clock net) | r14 |
| Clock-pin slew at TT | 60 ps | 57.4 ps | r14 |
| Clock skew at SS | 40 ps | 50.3 ps, from a tap-bank gated group (279.1 ps) to the latest ungated leaf (329.3 ps); the ungated tree alone spans 33.5 ps | r14, own check `clock_skew` |
| Clock insertion at SS, from the clk pin | 300 ps | 304.7 ps | r14, own check `clock_insertion` |
| SRAM hold at FF under 10 ps of uncertainty (R13) | 10 ps | +2.5 ps (r14); +15.4 ps in r13 | r14, own check `sram_hold_ff` |
| SLVT share of cells | 32% at most | 15.4% | r14, own check `slvt_share` |
| Hold buffers | under 10% of cell area | 0.40% (808 buffers) | r14, own check `hold_buffer_share` |
| Die outline | 239.760 x 119.880 um (frozen) | 241.920 x 120.960 um: missed | r14, sign-off `goals` |
| Die aspect | 1.98 to 2.02 | 2.000 | r14 |
| Utilization, start and routed | 50%, below 70% per bin | 49.7% and 57.5%; regions 57.5%, 56.6%, 55.9%; worst 10 um bin 64.2% | r14, own checks |
| M7 held for FEC buses | one third | 0.3333 of the core width, no engine shape inside | r14, own check `m7_held_share` |
| Static IR drop | 3% per rail | 2.72% on VDD, 2.33% on VSS | r14 |
| Power at the workload | recorded | 155.8 mW at TT | r14 |
| Router violations, DRC, LVS | clean | 0 router markers; DRC and LVS pass | r14 |
| Equivalence | proved | final = synthesized netlist; RTL against the netlist passes (`rtl`) | r14 |
| `scan_en` on the 4 ns test clock | slack 0 or better, 110 ps | setup +1,591.9 ps, hold +51.5 ps at SS and +10.5 ps at FF, worst slew 65.1 ps | r14, `make scan-enable` |
| ECO revision: pins over 80 ps, hold at FF under 10 ps, setup at SS | 0, slack 0, slack 0 | 4 SRAM clock-buffer inputs (worst 112.1 ps) that the held tree carries; +0.5 ps in both modes; +5.7 ps. 107 cells added, 4 resized, 3 swapped, 48 moved (0.04%), 289 nets rerouted, 0 markers | ECO on r14 and its sign-off run: SIGNOFF FAIL on the base's die area and the missing record row |

r13 is the first full run of the third pass's flow (north clk pin, SLVT
tree, calibrated estimates, fan-out limit, post-route repair): it missed
setup by 14.8 ps on the FIR sums, which the RTL change of r14 answers.
r10 is the second full pass. Records are in `runs/`.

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
| `views/` | hand-off views written by `make views` and `make views-eco` (flow/views.tcl) from run r14 and its ECO: LEF, Liberty per corner, SDC per mode, and the checksums of the GDS, DEF, SPEF, netlist and database, which `make` rebuilds and which are not committed |
| `runs/` | run table, run records, layout pictures |

## Checks in CI

`.ci/run` installs what it needs and runs `make test`, which runs every step
below and closes with a line counting the steps passed and failed. A run of
`.ci/run` on a clean clone of commit 9d927c6, with an empty HOME, passed all
ten steps in 36 minutes on 4 threads, against an aim of 20 minutes;
synthesis, global placement and repair take most of it.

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
to fail on a bad input, and each miss stands in `signoff/pending` under its
own key.

| Step | What it holds | r14 |
|---|---|---|
| `reset-x` | Icarus, four-state: every register and SRAM word starts unknown, and `out_valid`, `out_type`, `out_data` and `scan_out` are never unknown from cycle 3 | pass |
| `scan-sim` | each chain traced in the final netlist and shifted with walking and random patterns, polarity from the traced length | 8 of 8 chains pass |
| `own-checks` | SLVT share, hold-buffer share, utilization at the start and after routing, density per region and per 10 um bin, clock skew and insertion at SS, hold at the SRAM inputs at FF under 10 ps of uncertainty, held M7 share, loop latency | 8 of 11 pass; clock skew, clock insertion and SRAM hold miss |
| `scan-enable` | `scan_en` to every scan flop and clock-gate test enable on the 4 ns test clock with the 1.6 ns port budget, by standalone OpenSTA at SS and FF | pass (6,774 endpoints); r13 failed on one clock-gate SE pin at 110.1 ps |
| `clock-groups` | a report, not a check: clock arrival of each clock group at SS and FF | r13 in `runs/r13/clock_groups.rpt` |
| `*-fault` | each check fails on its fault input (broken and inverted chain, missing reset, late `scan_en`, one fault per own-check key) | scan, reset and `scan_en` faults fail as they should; 9 own-check faults fail their own check alone, `clock_insertion`'s among them (on placement estimates, where the check passes); those of `clock_skew` and `sram_hold_ff` show nothing while their checks miss on the clean database (`sram_hold_ff`'s failed alone in r13) |

Flat timing across levels does not apply: the engine is a single flat
level, and sign-off times it whole.

The clock and SRAM hold figures use the slow- and fast-corner parasitics of
the last sign-off run. The fault runs time the clean and the faulty
databases alike with placement estimates, since the faults add nets that no
extraction holds.

## Open items

The block is not signed off. Each miss stands in `signoff/pending` with its
figure and cause, or below:

- The die of r14 followed the cell area and missed the frozen outline
  (`goals`), and the synthesized-cell count moved 2.7% from the recorded
  figure (`record`). The floorplan now takes the frozen outline, and the
  next sign-off run is to renew the record; neither has been through a
  whole sign-off run yet.
- r16 (frozen outline) stopped in the post-route repair's detailed
  routing on DRT-1231, at the scan input of a flop on a net that the
  repair had not touched, twice. The tool notes report the same stop on
  untouched nets after an ECO and a cure by destroying those nets' wires;
  a retry that read the pin from the stage's log did not take effect and
  was taken out. Until this is solved the closure stage cannot finish on
  r16's layout.
- One clock-net pin over 110 ps in r14: the input of the clock buffer of an
  SRAM, which the tree stage drives from a tree net up to 120 um away. The
  clock tree is held after that stage, so the post-route repair cannot
  reach it. The ECO revision keeps the tree and carries the miss.
- Clock skew (50.3 ps) and insertion (304.7 ps) miss in r14. The ungated
  tree spans 33.5 ps, and the tap bank's gated groups arrive up to 17 ps
  before it (`runs/r14/clock_groups.rpt`); in r13 they lay inside it and
  the ungated tree spanned 52.7 ps. The leaf balance step does not
  converge in four rounds.
- SRAM hold at FF under 10 ps of uncertainty: +2.5 ps in r14 (+15.4 ps in
  r13). The ECO revision closes it with delay cells.
- The post-route repair's estimates of edited nets did not hold in r13
  (+2.6 ps estimated, -14.8 ps after the reroute), and on r13 and r14 its
  rebuffering stopped on RSZ-0074, so it now falls back to sizing and pin
  swaps (`runs/fourth-pass.rst`, section 4).
- The integration notes' generated tables are still r10's; the outline of
  r14 is not the frozen one, so its tables were not written.
- There are no shift-mode Liberty views.
- Two mutants survive in the sign-off count (28 of 30 caught). Both are
  proved equivalent by `make formal-mutants`.
- CI took 36 minutes on a clean clone, against an aim of 20.
- `repair_timing` on a routed database crashes on its first edit unless an
  incremental global route is open (global router's dirty-net callback).
  The flow opens one first.
- Two source pairs repeat each other by design (the two SRAM wrappers and
  the two SRAM models, one per macro).
