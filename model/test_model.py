#!/usr/bin/env python3
# ==============================================================================
# test_model.py
# Self-tests of the engine model and its bench runs
# ==============================================================================

import argparse
import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from eq_model import (FREEZE, NOP, OUTPUT_LATENCY, PHASE_READ, POSITIONS, SAMPLE, SET_STEP, TAP_READ, TAP_RESET,
                      UNITY_TAP, WINDOW, EqEngineModel, distance_width, fir_output, output_decision, output_error,
                      phase_angle, phase_constants, round_k, sat, signed, simulate, slice_error, slice_level,
                      unpack_samples)

SETTLED_SYMBOLS = 1000
BLOCK           = 200
SER_LIMIT       = 5e-3
LOOP_LIMIT      = 44
TIE_MARGIN      = 1e-6
FIR_OUTPUT      = 5

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


class BubbleUnwrap(EqEngineModel):
    def unwrap(self, index, symbol_valid):
        super().unwrap(index, True)


class EveryClockPosition(EqEngineModel):
    def accept_samples(self, slot):
        self.position = slot[0] % POSITIONS
        return super().accept_samples(slot)


class StaleRotator(EqEngineModel):
    # The rotator of one test phase loads its input valid bit as 1 during reset, so it adds the
    # distance of the symbol that the FIR output register held in the last reset cycle
    index = 0

    def __init__(self, phases, record=False):
        self.presented   = None
        self.symbols     = {}
        self.after_reset = False
        super().__init__(phases, record)

    def step(self, rst_n, in_valid, in_type, in_data):
        cycle = self.cycle

        # FIR output of every beat, valid or not, with the taps and history of the next cycle
        if self.presented is not None:
            x_centre, x_late, y_centre, y_late = unpack_samples(self.presented)
            inputs_x = (x_late, x_centre, self.history[0])
            inputs_y = (y_late, y_centre, self.history[1])
            self.symbols[cycle - 1] = fir_output(self.taps, inputs_x, inputs_y)
        self.presented = in_data

        # Stale distance in the slot of the last reset cycle's FIR output
        resetting = self.sync_second is None or self.sync_second == 0
        if self.after_reset and not resetting:
            slot = cycle - 1 - FIR_OUTPUT
            if slot in self.symbols:
                distance = int(self.search.distances(*self.symbols[slot])[self.index])
                self.ring[(slot + 1) % WINDOW][self.index] += distance
                self.sums[self.index] += distance
        self.after_reset = resetting
        return super().step(rst_n, in_valid, in_type, in_data)


# ------------------------------------------------------------------------------
# Common routines
# ------------------------------------------------------------------------------

RUNS    = {}
OUTPUTS = {}


def phases_in_use():
    folder = os.path.join(gen_cases.CASES, "workload")
    if os.path.exists(os.path.join(folder, "stim.hex")):
        return gen_cases.read_phases(folder)
    return 16


def built(name):
    if name not in RUNS:
        RUNS[name] = gen_cases.BUILDERS[name](phases_in_use())
    return RUNS[name]


def outputs_of(name, model_class=EqEngineModel):
    key = (name, model_class)
    if key not in OUTPUTS:
        OUTPUTS[key] = simulate(built(name).beats, phases_in_use(), record=True, model_class=model_class)
    return OUTPUTS[key]


def decided_symbols(run, outputs):
    # (symbol number, decided level indices, transmitted level indices)
    rows = []
    for cycle, (valid, kind, data, _) in enumerate(outputs):
        slot = cycle - OUTPUT_LATENCY
        if valid and kind == SAMPLE and slot in run.symbol_of_slot:
            soft = [signed(data >> (12 * i), 12) for i in range(4)]
            decided = [(output_decision(v) + 896) // 256 for v in soft]
            symbol = run.symbol_of_slot[slot]
            rows.append((symbol, decided, [int(v) for v in run.indices[symbol]]))
    return rows


def quadrant_of(decided, transmitted):
    # Turn j^r that maps the transmitted symbol onto the decision on both polarizations
    for r in range(4):
        turned = []
        for p in range(2):
            value = complex(2 * transmitted[2 * p] - 7, 2 * transmitted[2 * p + 1] - 7) * (1j ** r)
            turned += [round(value.real), round(value.imag)]
        if turned == [2 * v - 7 for v in decided]:
            return r
    return None


def symbol_errors(rows, settled):
    # Errors after settling against the most common quadrant, and the quadrant of each block
    late = [row for row in rows if row[0] >= settled]
    quadrants = [quadrant_of(row[1], row[2]) for row in late]
    counts = [quadrants.count(r) for r in range(4)]
    fixed = counts.index(max(counts))
    errors = sum(1 for q in quadrants if q != fixed)
    blocks = []
    for start in range(0, len(quadrants), BLOCK):
        block = [q for q in quadrants[start:start + BLOCK] if q is not None]
        blocks.append(max(range(4), key=block.count) if block else None)
    return errors, len(late), fixed, blocks


def replies(outputs, opcode=None):
    # (packet slot, low byte, data field) of every reply
    found = []
    for cycle, (valid, kind, data, _) in enumerate(outputs):
        if valid and kind == 1:
            slot = cycle - OUTPUT_LATENCY
            if opcode is None or data & 0xF == opcode:
                found.append((slot, data & 0xFF, data >> 8))
    return found


def tap_value(field):
    return signed(field, 16), signed(field >> 16, 16)


def initial_tap(argument):
    filter_index = argument & 3
    centre = (argument >> 2) == 1 and filter_index in (0, 3)
    return (UNITY_TAP, 0) if centre else (0, 0)


def accepted(run, cycle):
    return cycle >= 2 and not any(run.internal_reset(c) for c in range(cycle, cycle + OUTPUT_LATENCY))


def reset_pulses(run):
    # (first low cycle, last low cycle) of every rst_n pulse
    pulses = []
    low = None
    for cycle, beat in enumerate(run.beats):
        if beat[0] == 0 and low is None:
            low = cycle
        if beat[0] == 1 and low is not None:
            pulses.append((low, cycle - 1))
            low = None
    return pulses


def ser_check(name, inject, minimum_start_errors=0.0):
    run = built(name)
    outputs, _ = outputs_of(name)
    rows = decided_symbols(run, outputs)
    if inject:
        rows = [(k, decided, rows[i - 1][2]) for i, (k, decided, _) in enumerate(rows)]
    errors, count, fixed, blocks = symbol_errors(rows, SETTLED_SYMBOLS)
    start = [quadrant_of(row[1], row[2]) for row in rows if row[0] < BLOCK]
    start_errors = min(sum(1 for q in start if q != r) for r in range(4))
    rate = errors / max(count, 1)
    slips = sorted({b for b in blocks if b is not None})
    text = (f"SER {rate:.2e} ({errors} of {count} after symbol {SETTLED_SYMBOLS}), quadrant {fixed}, "
            f"first {BLOCK} symbols {start_errors / max(len(start), 1):.1%} wrong")
    ok = rate <= SER_LIMIT and len(slips) == 1 and start_errors >= minimum_start_errors * len(start)
    return ok, text


# ------------------------------------------------------------------------------
# Arithmetic and constants
# ------------------------------------------------------------------------------

@check
def constants_clear_of_ties(inject):
    worst = 1.0
    for phases in range(12, 25):
        angles = [phase_angle(phases, b) for b in range(phases)]
        if inject:
            angles.append(math.asin(0.5 / 256))
        for theta in angles:
            for value in (256 * math.cos(theta), 256 * math.sin(theta)):
                worst = min(worst, abs(abs(value) % 1 - 0.5))
    return worst > TIE_MARGIN, f"closest constant to a tie is {worst:.3e} away"


@check
def constant_spot_values(inject):
    cosines, sines = phase_constants(16)
    expected = {0: (190, -172), 7: (256, -13), 8: (256, 13), 15: (190, 172)}
    if inject:
        expected[8] = (255, 13)
    wrong = [b for b, pair in expected.items() if (cosines[b], sines[b]) != pair]
    widths = [distance_width(b) for b in (12, 16, 22, 24)]
    ok = not wrong and widths == [7, 5, 3, 3]
    return ok, f"B 16 indices 0, 7, 8, 15 and widths {widths}" + (f", wrong at {wrong}" if wrong else "")


@check
def arithmetic_spot_values(inject):
    cases = [
        (round_k(5, 1), 3), (round_k(-5, 1), -2), (round_k(-6, 2), -1), (round_k(-2, 2), 0), (round_k(2, 2), 1),
        (sat(600, 10), 511), (sat(-512, 10), -511), (sat(2047, 12), 2047), (sat(-3000, 12), -2047),
        (slice_level(0), 32), (slice_level(-1), -32), (slice_level(64), 96), (slice_level(-300), -224),
        (slice_error(300), 32), (slice_error(-1), 31), (slice_error(-63), -31),
        (output_decision(0), 128), (output_decision(-1), -128), (output_decision(2000), 896),
        (output_error((2047, -300)), (-255, -84)),
    ]
    if inject:
        cases.append((round_k(-1, 1), -1))
    wrong = [i for i, (got, want) in enumerate(cases) if got != want]
    return not wrong, f"{len(cases)} values" + (f", wrong at {wrong}" if wrong else "")


# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

@check
def convergence_error_rate(inject):
    return ser_check("convergence", inject, minimum_start_errors=0.1)


@check
def phase_slips_no_slip(inject):
    ok, text = ser_check("phase_slips", inject)
    _, model = outputs_of("phase_slips")
    run = built("phase_slips")
    quadrants = [model.slots[s]["quadrant"] for s in sorted(run.symbol_of_slot) if "position" in model.slots[s]]
    crossings = sum(1 for a, b in zip(quadrants, quadrants[1:]) if a != b)
    return ok and crossings >= 4, f"{text}, {crossings} quadrant crossings"


@check
def gaps_no_slip(inject):
    if not inject:
        return ser_check("gaps", False)
    run = built("gaps")
    outputs, _ = outputs_of("gaps", BubbleUnwrap)
    errors, count, fixed, blocks = symbol_errors(decided_symbols(run, outputs), SETTLED_SYMBOLS)
    return len(set(blocks)) == 1, f"unwrap on bubbles: quadrant per block {blocks}"


@check
def gaps_slip_with_bubble_unwrap(inject):
    run = built("gaps")
    outputs, _ = outputs_of("gaps", EqEngineModel if inject else BubbleUnwrap)
    errors, count, fixed, blocks = symbol_errors(decided_symbols(run, outputs), SETTLED_SYMBOLS)
    gaps = sorted(run.long_gaps.values())
    return len(set(blocks)) > 1, f"gaps before symbols {gaps}, quadrant per block {blocks}"


@check
def gaps_move_every_tap(inject):
    run = built("gaps")
    outputs, _ = outputs_of("gaps", EveryClockPosition if inject else EqEngineModel)
    reads = replies(outputs, TAP_READ)[-12:]
    still = [low >> 4 for _, low, data in reads if tap_value(data) == initial_tap(low >> 4)]
    return len(reads) == 12 and not still, f"{12 - len(still)} of 12 taps moved" + (
        f", arguments {still} unchanged" if still else "")


@check
def loop_latency(inject):
    run = built("latency")
    outputs, _ = outputs_of("latency")
    if inject:
        outputs = [(0, 0, 0, True)] + outputs
    sample_slot = min(run.symbol_of_slot)
    reads = replies(outputs, TAP_READ)
    changed = [slot for slot, _, data in reads if tap_value(data) != (0, 0)]
    if not changed:
        return False, "no TAP_READ reply shows the update"
    newest = changed[0] + 1 - sample_slot
    first = reads[0][0] - sample_slot
    total = newest + 1
    text = f"reads from {first} cycles after the sample, tap written {newest} clocks after it, loop {total}"
    return newest == 38 and total == 39 and total <= LOOP_LIMIT and first < newest - 1, text


@check
def meeting_requests(inject):
    # Single sample beat, then a request k cycles later against its write at the edge ending n + 37
    offsets = {"freeze": (35, 36), "reset": (36, 35), "step": (35, 36)}
    if inject:
        offsets = {key: (b, a) for key, (a, b) in offsets.items()}
    latency = gen_cases.build_latency(16)
    sample_slot = min(latency.symbol_of_slot)
    results = []
    for request, opcode, argument in (("freeze", FREEZE, 0), ("reset", TAP_RESET, 0), ("step", SET_STEP, 8)):
        taps = []
        for k in offsets[request]:
            beats = list(latency.beats[:sample_slot + 1])
            beats += [(1, 0, 0, 0)] * (k - 1) + [(1, 1, 1, argument << 4 | opcode)]
            beats += [(1, 0, 0, 0)] * 10 + [(1, 1, 1, TAP_READ)] + [(1, 0, 0, 0)] * 40
            outputs, _ = simulate(beats, 16)
            taps.append(tap_value(replies(outputs, TAP_READ)[-1][2]))
        results.append((request, taps))
    freeze, reset, step = (taps for _, taps in results)
    ok = (freeze[0] == (0, 0) and freeze[1] != (0, 0) and reset[0] == (0, 0) and reset[1] != (0, 0)
          and step[0] != step[1])
    return ok, ", ".join(f"{name} {taps}" for name, taps in results)


@check
def config_replies(inject):
    run = built("config")
    outputs, _ = outputs_of("config")
    packets = [(cycle, data & 0xFF) for cycle, (_, valid, kind, data) in enumerate(run.beats)
               if valid and kind and accepted(run, cycle)]
    found = replies(outputs)
    if inject:
        found[3], found[4] = found[4], found[3]
    in_order = [(slot, low) for slot, low, _ in found] == packets
    opcodes = sorted({low & 0xF for _, low in packets})

    # Read before the write at the same edge, then TAP_RESET winning over its update
    reads = [(slot, low, data) for slot, low, data in found if low & 0xF == TAP_READ]
    pairs = [(a, b) for a, b in zip(reads, reads[1:]) if b[0] == a[0] + 1 and a[1] == b[1]]
    written = any(tap_value(a[2]) != tap_value(b[2]) for a, b in pairs)
    after_reset = [b for a, b in zip(found, found[1:]) if a[1] & 0xF == TAP_RESET and b[0] == a[0] + 1
                   and b[1] & 0xF == TAP_READ]
    reset_wins = bool(after_reset) and all(tap_value(d) == initial_tap(low >> 4) for _, low, d in after_reset)
    ok = in_order and opcodes == list(range(16)) and written and reset_wins
    return ok, (f"{len(found)} replies in order {in_order}, opcodes {len(opcodes)}, "
                f"read before write {written}, tap reset wins {reset_wins}")


@check
def reset_pulses_drop_and_restart(inject):
    run = built("reset")
    beats = list(run.beats)
    pulses = reset_pulses(run)
    if inject:
        first = pulses[1][1] + 3
        beats[first] = (1, 0, 0, 0)
    outputs, _ = simulate(beats, phases_in_use())
    problems = []
    for low, high in pulses:
        first = high + 3
        quiet = outputs[low + 3:first + OUTPUT_LATENCY]
        if any(valid or data for valid, _, data, _ in quiet):
            problems.append(f"output during reset at {low}")
        if not outputs[first + OUTPUT_LATENCY][0]:
            problems.append(f"no output 33 cycles after beat {first}")
    lengths = [high - low + 1 for low, high in pulses]
    phase = [data & 0x7F for slot, _, data in replies(outputs, PHASE_READ) if slot in
             [high + 3 for _, high in pulses]]
    status = [data & 0x1F for _, _, data in replies(outputs, NOP)]
    ok = not problems and lengths.count(3) >= 2 and max(lengths) > 3 and phase and all(
        p == phases_in_use() // 2 for p in phase) and 4 in status
    return ok, f"pulses {lengths}, phase read after reset {phase}" + (f", {problems}" if problems else "")


@check
def reset_stale_distance(inject):
    # Every test phase decides some symbol after a reset by less than a stale distance
    run = built("reset")
    phases = phases_in_use()
    outputs, _ = outputs_of("reset")
    changed = []
    for index in range(phases):
        variant = EqEngineModel if inject else type("StaleRotator", (StaleRotator,), {"index": index})
        stale, _ = simulate(run.beats, phases, model_class=variant)
        if stale != outputs:
            changed.append(index)
    missed = sorted(set(range(phases)) - set(changed))
    return not missed, f"a stale distance changes an output at {len(changed)} of {phases} test phases" + (
        f", not at {missed}" if missed else "")


@check
def start_taps_adapt(inject):
    run = built("start")
    outputs, _ = outputs_of("start")
    reads = replies(outputs, TAP_READ)[-12:]
    if inject:
        reads = [(slot, low, initial_tap(low >> 4)[0] & 0xFFFF) for slot, low, _ in reads]
    moved = [low >> 4 for _, low, data in reads if tap_value(data) != initial_tap(low >> 4)]
    return len(moved) >= 6, f"{len(moved)} of {len(reads)} taps adapted"


@check
def every_phase_count_runs(inject):
    results = []
    counts = list(range(12, 25)) + ([25] if inject else [])
    for phases in counts:
        try:
            run = gen_cases.build_start(phases)
            outputs, _ = simulate(run.beats, phases)
            errors, count, fixed, blocks = symbol_errors(decided_symbols(run, outputs), SETTLED_SYMBOLS)
            results.append((phases, errors / max(count, 1)))
        except ValueError:
            results.append((phases, 1.0))
    worst = max(results, key=lambda item: item[1])
    return worst[1] <= SER_LIMIT, f"start run at B 12 to {counts[-1]}, worst SER {worst[1]:.2e} at B {worst[0]}"


@check
def cases_up_to_date(inject):
    stale = []
    for name in gen_cases.RUN_NAMES:
        texts, _ = gen_cases.case_texts(built(name))
        if inject and name == "config":
            texts["expect.hex"] = texts["expect.hex"].replace("\n0", "\n1", 1)
        for file_name, text in texts.items():
            path = os.path.join(gen_cases.CASES, name, file_name)
            if not os.path.exists(path):
                stale.append(f"{name}/{file_name} missing")
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(f"{name}/{file_name}")
    return not stale, "tests/cases match the generator" if not stale else f"differ: {stale}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Self-tests of the engine model")
    parser.add_argument("--inject", action="store_true", help="give every check a bad input; each must fail")
    parser.add_argument("checks", nargs="*")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for function in CHECKS:
        if arguments.checks and function.__name__ not in arguments.checks:
            continue
        try:
            ok, text = function(arguments.inject)
        except Exception:
            ok, text = False, traceback.format_exc().strip().splitlines()[-1]
        print(f"{'PASS' if ok else 'FAIL'} {function.__name__}: {text}", flush=True)
        passed += bool(ok)
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
