#!/usr/bin/env python3
# ==============================================================================
# acquisition_range.py
# Polarization rotation that the taps acquire from reset
# ==============================================================================

import math
import multiprocessing
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import ChannelSettings, jones_rotation, pack_beat, quantize, transmit
from eq_model import (INITIAL_STEP, OUTPUT_LATENCY, SAMPLE, TAP_RESET, UNITY_TAP, EqEngineModel,
                      output_decision, signed)
from gen_cases import STRONG_MIXING

OUTPUT      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "acquisition_range.txt")
COMMAND     = "taskset -c 9-14 python3 runs/r51/acquisition_range.py"
PHASES      = 12
SYMBOLS     = 20000
SCORED      = 5000
THRESHOLD   = 0.99
RESET_BEATS = 10
DRAIN       = 48
WORKERS     = 6
STREAMS     = {5: 8, 7: 8, 8: 8, 9: 8, 10: 8, 12: 8, 15: 8}
BLOCK       = 500

# Longer streams
LONG_ANGLE   = 8
LONG_SYMBOLS = 80000
LONG_STREAMS = 3

# Noise-only interval
NOISE_ANGLE   = 5
NOISE_BEATS   = 30000
NOISE_SIGMA   = 40.0
NOISE_STREAMS = 3
LEAD_SYMBOLS  = 10000


def channel(angle, seed):
    phase = np.random.default_rng(seed + 50000).uniform(0.0, 2 * math.pi)
    return ChannelSettings(input_angle=0.0, input_phase=0.0, mixing_angle=math.radians(angle),
                           mixing_phase=0.0, differential_delay=0.0, rolloff=0.3, linewidth=2e-6,
                           frequency_offset=0.0, initial_phase=phase, noise=3.0)


class Bench:
    def __init__(self):
        self.model          = EqEngineModel(PHASES)
        self.cycle          = 0
        self.symbol_of_slot = {}
        self.soft           = {}

    def beat(self, rst_n, valid, kind, data, symbol=None):
        if symbol is not None:
            self.symbol_of_slot[self.cycle] = symbol
        out_valid, out_kind, out_data, _ = self.model.step(rst_n, valid, kind, data)
        slot = self.cycle - OUTPUT_LATENCY
        if out_valid and out_kind == SAMPLE and slot in self.symbol_of_slot:
            fields = [signed(out_data >> (12 * i), 12) for i in range(4)]
            self.soft[self.symbol_of_slot[slot]] = fields
        self.cycle += 1

    def reset(self):
        for _ in range(RESET_BEATS):
            self.beat(0, 0, 0, 0)

    def signal(self, samples, first):
        for k, row in enumerate(samples):
            self.beat(1, 1, 0, pack_beat(row), first + k)

    def noise(self, rows):
        for row in rows:
            self.beat(1, 1, 0, pack_beat(row))

    def packet(self, opcode):
        self.beat(1, 1, 1, opcode)

    def drain(self):
        for _ in range(DRAIN):
            self.beat(1, 0, 0, 0)


def levels(pairs):
    return np.stack([2 * pairs[:, 0] - 7, 2 * pairs[:, 1] - 7], axis=1)


def turn(points, quadrant):
    real, imaginary = points[:, 0], points[:, 1]
    for _ in range(quadrant):
        real, imaginary = -imaginary, real
    return np.stack([real, imaginary], axis=1)


def decisions(bench, indices, first, last):
    # Decisions at the output slicer's levels, as transmit indices
    soft = np.array([bench.soft.get(k, [0, 0, 0, 0]) for k in range(first, last)], dtype=np.int64)
    decided = (np.vectorize(output_decision)(soft) + 896) // 256
    sent = indices[first:last]
    received = [levels(decided[:, 0:2]), levels(decided[:, 2:4])]
    transmitted = [levels(sent[:, 0:2]), levels(sent[:, 2:4])]
    return received, transmitted


def hits(received, transmitted, swap, quadrants):
    matches = []
    for polarization in range(2):
        reference = transmitted[1 - polarization if swap else polarization]
        matches.append(np.all(received[polarization] == turn(reference, quadrants[polarization]), axis=1))
    return matches


def score(bench, indices, first, last):
    # Best quadrant per polarization, with and without the swap
    received, transmitted = decisions(bench, indices, first, last)
    best = None
    for swap in (False, True):
        quadrants = []
        fractions = []
        for polarization in range(2):
            trials = [np.mean(hits(received, transmitted, swap, [q, q])[polarization]) for q in range(4)]
            quadrants.append(int(np.argmax(trials)))
            fractions.append(float(max(trials)))
        candidate = (float(np.mean(fractions)), swap, quadrants, fractions)
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best


def settled(bench, indices, total, swap, quadrants):
    # First block from which every block meets the threshold
    received, transmitted = decisions(bench, indices, 0, total)
    correct = np.mean(hits(received, transmitted, swap, quadrants), axis=0)
    blocks = [np.mean(correct[k:k + BLOCK]) >= THRESHOLD for k in range(0, total, BLOCK)]
    if not blocks[-1]:
        return None
    last_miss = max((i for i, good in enumerate(blocks) if not good), default=-1)
    return (last_miss + 1) * BLOCK


def tap_summary(model):
    centre = [complex(*model.taps[f][1]) / UNITY_TAP for f in range(4)]
    return " ".join(f"{abs(value):5.2f}" for value in centre)


def acquisition(task):
    angle, seed, symbols = task
    settings = channel(angle, seed)
    indices, samples = transmit(symbols, settings, seed)
    bench = Bench()
    bench.reset()
    bench.signal(samples, 0)
    bench.drain()
    fraction, swap, quadrants, fractions = score(bench, indices, symbols - SCORED, symbols)
    lock = settled(bench, indices, symbols, swap, quadrants)
    return ("acquisition", angle, seed, settings.initial_phase, fraction, swap, quadrants, fractions,
            tap_summary(bench.model), lock, symbols)


def noise_recovery(task):
    tap_reset, seed = task
    settings = channel(NOISE_ANGLE, seed)
    indices, samples = transmit(LEAD_SYMBOLS + SYMBOLS, settings, seed)
    noise = quantize(np.random.default_rng(seed + 60000).normal(0.0, NOISE_SIGMA, size=(NOISE_BEATS, 8)))

    bench = Bench()
    bench.reset()
    bench.signal(samples[:LEAD_SYMBOLS], 0)
    bench.noise(noise)
    taps = tap_summary(bench.model)
    if tap_reset:
        bench.packet(TAP_RESET)
    bench.signal(samples[LEAD_SYMBOLS:], LEAD_SYMBOLS)
    bench.drain()
    before = score(bench, indices, LEAD_SYMBOLS - SCORED, LEAD_SYMBOLS)
    total = LEAD_SYMBOLS + SYMBOLS
    after = score(bench, indices, total - SCORED, total)
    return ("noise", tap_reset, seed, settings.initial_phase, before, taps, after, tap_summary(bench.model))


def dispatch(task):
    kind, argument = task
    return acquisition(argument) if kind == "acquisition" else noise_recovery(argument)


def verdict(fraction):
    return "converged" if fraction >= THRESHOLD else "not converged"


def net_rotation(settings):
    first = jones_rotation(settings.input_angle, settings.input_phase)
    second = jones_rotation(settings.mixing_angle, settings.mixing_phase)
    combined = second @ first
    return combined, math.degrees(math.atan2(abs(combined[1, 0]), abs(combined[0, 0])))


def header(wall):
    return [
        f"# Generated by runs/r51/acquisition_range.py, command: {COMMAND} (from the repository root)",
        "#",
        "# Bit-exact model model/eq_model.py (EqEngineModel) driven by model/channel.py transmit(), one stream",
        f"# per row: {RESET_BEATS} beats with rst_n low, then one valid sample beat per symbol, then {DRAIN}",
        f"# idle beats. BPS_PHASES {PHASES}, step size {INITIAL_STEP} from reset (no SET_STEP), initial taps",
        "# from reset, no configuration packet. The model drops the first two sample beats after rst_n",
        "# rises (reset synchronizer), so symbols 0 and 1 have no output and count as wrong where scored.",
        "# Channel per stream: ChannelSettings(input_angle 0, mixing_angle = the angle, mixing_phase 0,",
        "# differential_delay 0, rolloff 0.3, linewidth 2e-6, frequency_offset 0, noise 3.0, gain 1), so a",
        "# real rotation of both polarizations. initial_phase uniform in 0 to 2 pi from numpy",
        "# default_rng(seed + 50000), transmit seed = the seed column.",
        f"# {SYMBOLS} symbols per stream. Scored over the last {SCORED} symbols: the soft symbols on out_data are",
        "# sliced with eq_model.output_decision (the output slicer's levels) and compared with the transmitted",
        "# indices. A symbol counts as correct when I and Q both match. Each polarization takes the best of the",
        "# four 90 degree turns of its own, and the X/Y swap is taken when it scores higher. The fraction is",
        "# the mean of X and Y.",
        f"# Verdict: converged when the fraction is at least {THRESHOLD:.2f}.",
        f"# Settled: the first symbol of the {BLOCK}-symbol block from which every block of the stream, taken with",
        "# the swap and turns found above, meets the threshold (none when the last block misses it).",
        "# Taps columns: |h| / 4096 of the centre taps h_XX[1], h_XY[1], h_YX[1], h_YY[1] at the end.",
        f"# Wall time of this run: {wall:.0f} s with {WORKERS} worker processes.",
    ]


def acquisition_lines(results):
    lines = ["", "# Acquisition from reset",
             f"{'angle':>5}  {'seed':>5}  {'phase':>6}  {'X':>6}  {'Y':>6}  {'fraction':>8}  {'swap':>4}  "
             f"{'turns':>5}  {'verdict':<13}  {'settled':>7}  taps XX XY YX YY"]
    lines += stream_rows(results)
    lines.append("")
    for angle in STREAMS:
        rows = [r for r in results if r[1] == angle]
        converged = sum(1 for r in rows if r[4] >= THRESHOLD)
        lines.append(f"angle {angle:2d} degrees  converged {converged} of {len(rows)}")
    return lines


def stream_rows(results):
    lines = []
    for result in sorted(results, key=lambda r: (r[1], r[2])):
        _, angle, seed, phase, fraction, swap, quadrants, fractions, taps, lock, _ = result
        lock_text = "none" if lock is None else str(lock)
        lines.append(f"{angle:5d}  {seed:5d}  {phase:6.3f}  {fractions[0]:6.4f}  {fractions[1]:6.4f}  "
                     f"{fraction:8.4f}  {'yes' if swap else 'no':>4}  {quadrants[0]:>2} {quadrants[1]:>2}  "
                     f"{verdict(fraction):<13}  {lock_text:>7}  {taps}")
    return lines


def long_lines(results):
    converged = sum(1 for r in results if r[4] >= THRESHOLD)
    return ["", f"# Longer streams at {LONG_ANGLE} degrees, {LONG_SYMBOLS} symbols each, scored and settled as above",
            f"{'angle':>5}  {'seed':>5}  {'phase':>6}  {'X':>6}  {'Y':>6}  {'fraction':>8}  {'swap':>4}  "
            f"{'turns':>5}  {'verdict':<13}  {'settled':>7}  taps XX XY YX YY"] + stream_rows(results) + [
            "", f"angle {LONG_ANGLE:2d} degrees  {LONG_SYMBOLS} symbols  converged {converged} of {len(results)}"]


def noise_lines(results):
    lines = ["", "# Noise alone, then the signal again",
             f"# Angle {NOISE_ANGLE} degrees, channel as above. {LEAD_SYMBOLS} symbols from reset (before: scored over",
             f"# their last {SCORED}), then {NOISE_BEATS} valid beats of noise alone (every sample field",
             f"# quantize(normal(0, {NOISE_SIGMA:.0f})) from default_rng(seed + 60000)), then with TAP_RESET yes one",
             f"# opcode 2 packet, then {SYMBOLS} symbols of the same stream (after: scored over the last {SCORED}).",
             "# Taps after noise: |h| / 4096 of the centre taps at the end of the noise.",
             f"{'reset':>5}  {'seed':>5}  {'before':>6}  {'after':>6}  {'swap':>4}  {'turns':>5}  {'verdict':<13}  "
             "taps after noise     taps at end"]
    for _, tap_reset, seed, _, before, taps, after, end in sorted(results, key=lambda r: (r[1], r[2])):
        lines.append(f"{'yes' if tap_reset else 'no':>5}  {seed:5d}  {before[0]:6.4f}  {after[0]:6.4f}  "
                     f"{'yes' if after[1] else 'no':>4}  {after[2][0]:>2} {after[2][1]:>2}  {verdict(after[0]):<13}  "
                     f"{taps}  {end}")
    lines.append("")
    for tap_reset in (False, True):
        rows = [r for r in results if r[1] == tap_reset]
        recovered = sum(1 for r in rows if r[6][0] >= THRESHOLD)
        lines.append(f"TAP_RESET {'yes' if tap_reset else 'no ':3s}  recovered {recovered} of {len(rows)}")
    return lines


def rotation_lines():
    combined, angle = net_rotation(STRONG_MIXING)
    lines = ["", "# Net rotation of the convergence run's channel (STRONG_MIXING in model/gen_cases.py)",
             "# Combined = jones_rotation(mixing_angle, mixing_phase) @ jones_rotation(input_angle, input_phase),",
             "# angle = atan2(|combined[1,0]|, |combined[0,0]|). The channel's differential delay",
             f"# ({STRONG_MIXING.differential_delay} symbols) between the two rotations is left out.",
             f"input rotation   {math.degrees(STRONG_MIXING.input_angle):8.3f} degrees, phase {STRONG_MIXING.input_phase}",
             f"mixing rotation  {math.degrees(STRONG_MIXING.mixing_angle):8.3f} degrees, phase {STRONG_MIXING.mixing_phase}"]
    for row in range(2):
        cells = "  ".join(f"{v.real:+.4f}{v.imag:+.4f}j" for v in combined[row])
        lines.append(f"combined row {row}   {cells}")
    lines.append(f"net rotation     {angle:8.3f} degrees")
    return lines


def main():
    start = time.time()
    tasks = [("acquisition", (angle, 100 * angle + stream, SYMBOLS)) for angle, count in STREAMS.items()
             for stream in range(1, count + 1)]
    tasks += [("acquisition", (LONG_ANGLE, 8800 + stream, LONG_SYMBOLS)) for stream in range(1, LONG_STREAMS + 1)]
    tasks += [("noise", (tap_reset, 9000 + stream)) for tap_reset in (False, True)
              for stream in range(1, NOISE_STREAMS + 1)]

    # Longest streams first
    tasks.sort(key=lambda task: task[0] == "acquisition" and task[1][2] == SYMBOLS)
    with multiprocessing.Pool(WORKERS) as pool:
        results = pool.map(dispatch, tasks, chunksize=1)

    acquisitions = [r for r in results if r[0] == "acquisition" and r[10] == SYMBOLS]
    longer = [r for r in results if r[0] == "acquisition" and r[10] == LONG_SYMBOLS]
    noises = [r for r in results if r[0] == "noise"]
    lines = (header(time.time() - start) + acquisition_lines(acquisitions) + long_lines(longer)
             + rotation_lines() + noise_lines(noises))
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
