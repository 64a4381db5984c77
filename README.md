# Polkadot-EQ engine

`eq_engine` is the joint 2x2 MIMO equalizer and carrier recovery engine for
one digital subcarrier of a coherent DSP. A butterfly of four complex 3-tap
T/2 FIRs equalizes the two polarizations, a blind phase search over
`BPS_PHASES` test phases (12) with a 32-clock window recovers the carrier
phase across quadrants, and the LMS error, formed after derotation and
rotated back, adapts one tap position of all four filters each clock. It
runs one 64-QAM symbol per polarization per clock at 1.06 GHz (943 ps) in
ASAP7, as one flat hard block with 18 single-port SRAMs.

![Placed engine, cell density](runs/placed.png)

The block is **not signed off**. The work so far reaches detailed placement
with scan; the clock tree, routing, GDS and the whole sign-off run are still
to come, as listed under Open items.

## Targets and results

Each figure names the run that produced it (records in `runs/`) and the
commit of its inputs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function, bench on RTL | 8 runs pass | 8 of 8 pass | signoff `--only lock,design,bench`, 78d2e97 |
| Throughput | 1.06 GBd per polarization | 1.000 symbols per beat, 1.06 GBd at 943 ps | bench run `workload`, 78d2e97 |
| Adaptation loop | 44 clocks or fewer | 39 (38 for the newest sample) | bench run `latency`, 78d2e97 |
| Coverage, lines and branches | 90% | passes | signoff `--only coverage`, 78d2e97 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | signoff `--only mutants`, 78d2e97 |
| Logic cells | about 52,000 (ceiling 104,000) | 99,094 at 12 phases (106,684 at 16) | r02 (r01), fe3fdbf |
| Placed setup WNS at SS, scan and clock gates in | -47 ps or better | -31.5 ps (TNS -495 ps), with 45 ps tree allowance | r04, r05, aa086d6 |
| SLVT share of cells | 32% at most | 14.4% after repair | r04, r05, aa086d6 |
| Die aspect | 1.98 to 2.02 | 2.000 (239.760 x 119.880 um) | r04, r05, aa086d6 |
| Starting utilization | 50% | 49.7%; 57.2% after repair, regions 58.0%, 60.0%, 52.9% | r04, r05, aa086d6 |
| Clock 943 ps at SS, hold at FF | slack 0 or better | not measured (no clock tree yet) | |
| Max transition | 110 ps | not measured | |
| Static IR drop | 3% per rail | not measured | |
| Hold buffers | under 10% of cell area | not measured | |
| M7 held for FEC buses | one third | four blockages placed, not measured | |
| DRC, LVS, antennas | clean | not run | |

## Tools

The project needs, on the machine's path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with read_slang, Verilator 5 and Python 3 with numpy. The
ASAP7 files are used where they are installed and none are copied here.

## Use

    make test          # the test command: model, bench, coverage, mutants, flow to global placement, early sign-off, floorplan check
    make repair        # synthesis through repair and detailed placement (database per stage in build/eq_engine)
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
| `scripts/` | floorplan and scan target check |
| `runs/` | run table, run records, layout picture |

## Checks in CI

`.ci/run` installs what it needs and runs `make test`, which runs every step
below and closes with a line counting the steps passed and failed. A run of
`.ci/run` on a clean clone of commit aa086d6 (run r05) passed all six steps
in 37 minutes on 4 threads, against an aim of 20 minutes; synthesis, global
placement and repair take most of it.

| Step | What it holds |
|---|---|
| `model-test` | the model's own tests, each seen to fail on an injected fault |
| `function` | `signoff` lock, design, bench, coverage and mutants |
| `repair` | synthesis, floorplan, scan, power grid (`check_power_grid` on both rails), placement, repair and detailed placement (`check_placement`) |
| `early` | `signoff --early` on the placed database: constraints, unconstrained endpoints, names that match nothing, exceptions, taps |
| `check-floorplan` | die aspect, margins, utilization and density per region, macro legality, orientation, halos and pin-edge facing, pin sides and order, the M7 bands, routing layers, scan chains |
| `check-floorplan-fault` | the same check fails on each faulty database in `tests/faults/` |

## Open items

The block is not signed off. What is known to be open:

- The clock tree (LVT buffers, M5 clock wires, SRAM clock pins early), hold
  repair, global and detailed routing, fill, the GDS and the whole sign-off
  run in both modes at SS, TT and FF have not been run. No figure of slack
  after the tree, transition, IR drop, power, DRC, LVS or antennas exists
  yet, and `signoff/pending` has no rows because no full run has been made.
- The project's own checks for what `signoff` does not measure (four-state
  reset simulation, scan shift simulation through every chain, SLVT share,
  hold-buffer share, clock skew and insertion, the M7 share) are not written
  yet. Gate-level simulation, equivalence and crossings need the final
  netlist and have not been run.
- The logic-cell count is about twice the planned 52,000 at every phase
  count. The FIR's 48 registered 12 by 10 products set it (see the
  synthesis record).
- Placed WNS is -31.5 ps, inside the trial bar of -47 ps, with the FIR's
  first adder level as the worst stage. Hold at FF is -11.9 ps before any
  hold repair.
- Two mutants survive (28 of 30 caught). Neither can change an output: one
  changes only rotated values whose square already saturates the distance,
  the other a sign bit of a comparison that cannot cross its bound. A proof
  by the tool did not finish, so they stay listed as survivors.
- The mode `shift` has constraints but has only been timed at placement in
  the flow, with `scan_en` left free.
- The flow's own SDC (`flow/flow.sdc`, not read by sign-off) gives
  `scan_en` a multicycle of 4 for setup and 3 for hold in the functional
  view, so that repair does not spend itself on a net that never switches
  at speed. It has no proof or bench assertion yet; sign-off times
  `scan_en` in shift mode without it.
- Power grid strap sizes on M8 and M9 and the M7 to M8 cut pitch are not
  yet checked by IR analysis or DRC. The SRAMs are reached by the core M5
  straps that run over them.
- The east SRAM pair keeps a 16 um row to the core edge and reaches into
  the centre region, and the 64x28 columns face west while the window logic
  settled around and east of them. Each R0 and MY pair of 64x21 SRAMs has a
  54 nm site-rounding gap instead of a true abutment.
- Scan chains run in horizontal bands while the scan pins sit at the south
  of their edges, so some scan wires run up to about 110 um.
- Two source pairs repeat each other by design (the two SRAM wrappers and
  the two SRAM models, one per macro).
