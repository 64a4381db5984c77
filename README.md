# Polkadot-EQ engine

`eq_engine` is the joint 2x2 MIMO equalizer and carrier recovery engine for
one digital subcarrier of a coherent DSP. A butterfly of four complex 3-tap
T/2 FIRs equalizes the two polarizations, a blind phase search over
`BPS_PHASES` test phases (12) with a 32-clock window recovers the carrier
phase across quadrants, and the LMS error, formed after derotation and
rotated back, adapts one tap position of all four filters each clock. It
runs one 64-QAM symbol per polarization per clock at 1.06 GHz (943 ps) in
ASAP7, as one flat hard block with 18 single-port SRAMs.

![Routed engine, run r10](runs/routed.png)

The block is **not signed off**. The second full pass (run r10, commit
f0e48d3) reached a routed layout and a GDS, and `make signoff` ran the
whole sign-off on it in both modes, then the reset and scan simulations and
the own checks. The command ended in SIGNOFF FAIL with 25 checks passed,
routing, DRC, LVS, IR, hold and clocks among them. Setup misses by 7.2 ps on
three FIR endpoints and five data nets exceed the slew limit after routing.
Every miss stands in `signoff/pending` with its figure and cause, and the
next work is listed under Open items.

The RTL is frozen at commit fe3fdbf (12 phases). The freeze fixes the die at
239.760 x 119.880 um and the core at 235.440 x 117.720 um, from 12,508.9 um2
of synthesized standard cells and 1,267.2 um2 of SRAM at 49.7% starting
utilization (specification, section 11.1). From the freeze on, every RTL
change names its reason: a report, a review finding or a failing test.

## Targets and results

Each figure names the run that produced it (records in `runs/`) and the
commit of its inputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bench on RTL | 8 runs pass | 8 of 8 pass | r10, f0e48d3 |
| Bench on the synthesized and final netlists | 8 runs from 4 starts each | 16 of 16 pass | r10 |
| Throughput | 1.06 GBd per polarization | 1.000 symbols per beat, 1.06 GBd at 943 ps | r10 |
| Adaptation loop | 44 clocks or fewer | 39 | r10, own check `loop_latency` |
| Coverage, lines and branches | 90% | 99.7% of lines, 98.1% of branches | r10 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | r10 |
| Logic cells | about 52,000 (ceiling 104,000) | 99,094 at 12 phases; 104,739 synthesized cells in all | r02, r10 |
| Setup at SS, routed | slack 0 or better | -7.2 ps, 3 FIR endpoints (TNS -7.9 ps) | r10 |
| Hold at FF, routed | slack 0 or better | +1.2 ps, met in both modes at every corner | r10 |
| Max transition | 110 ps | 5 data pins over at SS, worst 122.9 ps | r10 |
| Clock-pin slew at TT | 60 ps | 38.3 ps | r10 |
| Clock skew at SS | 40 ps | 46.9 ps with the sign-off parasitics | r10, own check `clock_skew` |
| Clock insertion at SS | 300 ps | 385.7 ps | r10, own check `clock_insertion` |
| SRAM hold at FF under 10 ps of uncertainty (R13) | 10 ps | -3.8 ps; SRAM clock pins at 270 to 340 ps against registers at 339 to 386 ps at SS | r10, own check `sram_hold_ff` |
| SLVT share of cells | 32% at most | 16.0% | r10, own check `slvt_share` |
| Hold buffers | under 10% of cell area | 0.50% (1,012 buffers) | r10, own check `hold_buffer_share` |
| Die aspect | 1.98 to 2.02 | 2.000 (239.760 x 119.880 um) | r10 |
| Utilization, start and routed | 50%, below 70% per bin | 49.7% and 58.6%; regions 59.0%, 57.3%, 56.8%; worst 10 um bin 68.7% | r10, own checks |
| M7 held for FEC buses | one third | 0.3333 of the core width, no engine shape inside | r10, own check `m7_held_share` |
| Static IR drop | 3% per rail | 2.30% on VDD, 1.85% on VSS | r10 |
| Power at the workload | recorded | 155.2 mW at TT | r10 |
| Router violations, DRC, LVS | clean | 0 router markers; DRC and LVS pass | r10 |
| Equivalence | proved | final = synthesized netlist; RTL against netlist fails on 685 registers | r10 |

r10 is the second full pass: r09's placement through a new clock tree,
routing, the closure stage, fill and the GDS, then `make signoff`. r09 was
the same flow with 50 um leaf clusters and a closure stage that dropped the
router's patches. r08 is CI on a clean clone. Records are in `runs/`.

## Tools

The project needs, on the machine's path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout (for
the GDS, through the platform's streaming script) and Python 3 with numpy.
The ASAP7 files are used where they are installed and none are copied here.

## Use

    make test          # the test command: model, bench, coverage, mutants, reset simulation, flow to detailed placement, early sign-off, floorplan check
    make repair        # synthesis through repair and detailed placement (database per stage in build/eq_engine)
    make gds           # on through clock tree, global and detailed routing, closure (Vt swaps), fill and the GDS
    make signoff       # the whole flow, the whole sign-off run and the project's own checks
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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | floorplan and scan check, own checks, scan shift and reset simulations, IR feed points |
| `runs/` | run table, run records, layout picture |

## Checks in CI

`.ci/run` installs what it needs and runs `make test`, which runs every step
below and closes with a line counting the steps passed and failed. A run of
`.ci/run` on a clean clone of commit ee4e41a (run r11) passed all eight
steps in 31 minutes on 4 threads (r08, on commit e22ed90, took 35), against
an aim of 20 minutes; synthesis, global placement and repair take most of
it.

| Step | What it holds |
|---|---|
| `model-test` | the model's own tests, each seen to fail on an injected fault |
| `function` | `signoff` lock, design, bench, coverage and mutants |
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

| Step | What it holds | r10 |
|---|---|---|
| `reset-x` | Icarus, four-state: every register and SRAM word starts unknown, and `out_valid`, `out_type`, `out_data` and `scan_out` are never unknown from cycle 3 | pass |
| `scan-sim` | each chain traced in the final netlist and shifted with walking and random patterns, polarity from the traced length | 8 of 8 chains pass |
| `own-checks` | SLVT share, hold-buffer share, utilization at the start and after routing, density per region and per 10 um bin, clock skew and insertion at SS, hold at the SRAM inputs at FF under 10 ps of uncertainty, held M7 share, loop latency | 8 of 11 pass; clock skew, clock insertion and SRAM hold miss |
| `*-fault` | each check fails on its fault input (broken and inverted chain, missing reset, one fault per own-check key) | scan and reset faults fail as they should; 8 own-check faults fail their own check alone; the faults of `clock_skew`, `clock_insertion` and `sram_hold_ff` show nothing while those checks miss on the clean database |

Flat timing across levels does not apply: the engine is a single flat
level, and sign-off times it whole.

The clock and SRAM hold figures use the slow- and fast-corner parasitics of
the last sign-off run. The fault runs time the clean and the faulty
databases alike with placement estimates, since the faults add nets that no
extraction holds.

## Open items

The block is not signed off. The whole sign-off run r10 ended in SIGNOFF
FAIL with these misses, each in `signoff/pending` with its figure:

- Setup at SS misses by 7.2 ps on three FIR endpoints, from the products to
  the sums. The data paths are SLVT from end to end, and the launch clock
  arrives 41 ps after the capture clock. A later leaf for the sum registers
  or a register cut in the product is the fix. The closure stage on the
  routed database can only swap Vt, since rerouting what a repair adds
  failed there (second full pass record).
- Five FIR data pins exceed 110 ps of slew at SS after routing, worst
  122.9 ps. Their drivers are SLVT already, so only resizing, which needs
  the router, can mend them.
- `rtl` does not match 685 of 7,011 registers to the RTL. Six differ and the
  rest sit around 112 RTL bits that synthesis removes. Outputs, clocks,
  resets and SRAM inputs are proved equal, and equivalence to the
  synthesized netlist and every bench run on both netlists pass.
- Own checks: clock skew is 46.9 ps against 40 ps and insertion 385.7 ps
  against 300 ps. The clk pin sits on the west edge, 118 um from the root.
  Hold at one 64x28 SRAM's inputs is -3.8 ps at FF under the ECO's 10 ps of
  uncertainty (R13), because the rotator registers that drive it are
  clocked as early as the SRAM.
- The SRAM clock step reaches its 60 ps lead for most SRAMs, but four SRAM
  clock pins land at the registers' mean arrival. Its flat wire-delay model
  picks late tree nets for them.
- `record` failed in r10 only on the wire length (3.6% over r07's). Runs
  of `signoff run --only ... --record` on the r10 layout renewed the wire
  length, slack and power figures in `runs/signoff.csv`.
- CI took 31 minutes on a clean clone (r11), against an aim of 20.
- Each R0 and MY pair of 64x21 SRAMs has a 54 nm site-rounding gap instead
  of a true abutment, and scan chains run in horizontal bands while the
  scan pins sit at the south of their edges, so some scan wires run up to
  about 110 um.
- Two mutants survive (28 of 30 caught). Neither can change an output: one
  changes only rotated values whose square already saturates the distance,
  the other a sign bit of a comparison that cannot cross its bound. A proof
  by the tool did not finish, so they stay listed as survivors.
- The logic-cell count is about twice the planned 52,000 at every phase
  count. The FIR's 48 registered 12 by 10 products set it.
- The hand-off views (LEF, Liberty per corner, SPEF, SDC) are not written
  yet, and `scan_en`'s delay to the flops, which neither mode times, is
  not measured against the 4 ns test clock.
- Two source pairs repeat each other by design (the two SRAM wrappers and
  the two SRAM models, one per macro).
