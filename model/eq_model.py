# ==============================================================================
# eq_model.py
# Bit-exact cycle model of the Polkadot-EQ engine
# ==============================================================================

import math

import numpy as np

# Pipeline positions
OUTPUT_LATENCY = 33
UPDATE_EDGE    = 37
HALF_WINDOW    = 15
WINDOW         = 32
DECISION_LAG   = HALF_WINDOW + 1

# Opcodes
NOP        = 0
SET_STEP   = 1
TAP_RESET  = 2
FREEZE     = 3
RUN        = 4
TAP_READ   = 5
PHASE_READ = 6

# Tap bank
FILTERS        = ("XX", "XY", "YX", "YY")
POSITIONS      = 3
UNITY_TAP      = 4096
TAP_LIMIT_LOW  = -32768
TAP_LIMIT_HIGH = 32767
INITIAL_STEP   = 4

# Beat kinds
SAMPLE = 0
CONFIG = 1


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def round_k(value, k):
    return (value + (1 << (k - 1))) >> k


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def slice_level(value):
    return np.clip(64 * (value // 64) + 32, -224, 224)


def slice_error(value):
    return np.clip(value - slice_level(value), -32, 32)


def output_decision(value):
    return clamp(256 * (value // 256) + 128, -896, 896)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def distance_width(phases):
    return 84 // phases


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def phase_angle(phases, index):
    return (index + 0.5 - phases / 2) * (math.pi / 2) / phases


def phase_constants(phases):
    cosines = []
    sines   = []
    for b in range(phases):
        theta = phase_angle(phases, b)
        cosines.append(round_half_away(256 * math.cos(theta)))
        sines.append(round_half_away(256 * math.sin(theta)))
    return cosines, sines


def initial_taps():
    taps = [[(0, 0) for _ in range(POSITIONS)] for _ in FILTERS]
    taps[0][1] = (UNITY_TAP, 0)
    taps[3][1] = (UNITY_TAP, 0)
    return taps


# ------------------------------------------------------------------------------
# Datapath
# ------------------------------------------------------------------------------

def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def fir_output(taps, inputs_x, inputs_y):
    accumulators = []
    for first, second in ((0, 1), (2, 3)):
        real = 0
        imaginary = 0
        for k in range(POSITIONS):
            for filter_index, inputs in ((first, inputs_x), (second, inputs_y)):
                tap = taps[filter_index][k]
                product = complex_multiply((tap[0] >> 4, tap[1] >> 4), inputs[k])
                real += product[0]
                imaginary += product[1]
        accumulators.append((sat(round_k(real, 8), 10), sat(round_k(imaginary, 8), 10)))
    return accumulators


def quadrant_turn(value, quadrant):
    real, imaginary = value
    for _ in range(quadrant % 4):
        real, imaginary = imaginary, -real
    return real, imaginary


def derotate(symbol, quadrant, cosine, sine):
    w_real, w_imaginary = quadrant_turn(symbol, quadrant)
    z_real = sat(round_k(w_real * cosine + w_imaginary * sine, 6), 12)
    z_imaginary = sat(round_k(w_imaginary * cosine - w_real * sine, 6), 12)
    return z_real, z_imaginary


def output_error(z):
    return tuple(clamp(output_decision(v) - v, -255, 255) for v in z)


def rotate_back(error, quadrant, cosine, sine):
    e_real, e_imaginary = error
    g_real = round_k(e_real * cosine - e_imaginary * sine, 8)
    g_imaginary = round_k(e_imaginary * cosine + e_real * sine, 8)
    return quadrant_turn((g_real, g_imaginary), -quadrant % 4)


def lms_delta(error, sample):
    real = error[0] * sample[0] + error[1] * sample[1]
    imaginary = error[1] * sample[0] - error[0] * sample[1]
    return real, imaginary


def updated_tap(tap, delta, step):
    shift = step + 8
    return tuple(clamp(t + round_k(d, shift), TAP_LIMIT_LOW, TAP_LIMIT_HIGH) for t, d in zip(tap, delta))


def unpack_samples(data):
    fields = [signed(data >> (10 * i), 10) for i in range(8)]
    return [(fields[0], fields[1]), (fields[2], fields[3]), (fields[4], fields[5]), (fields[6], fields[7])]


def pack_symbols(z_x, z_y):
    data = 0
    for i, value in enumerate((z_x[0], z_x[1], z_y[0], z_y[1])):
        data |= (value & 0xFFF) << (12 * i)
    return data


class PhaseSearch:
    def __init__(self, phases):
        self.phases    = phases
        self.width     = distance_width(phases)
        cosines, sines = phase_constants(phases)
        self.cosines   = np.array(cosines, dtype=np.int64)
        self.sines     = np.array(sines, dtype=np.int64)
        self.limit     = (1 << self.width) - 1
        self.shift     = 9 - self.width

    def distances(self, symbol_x, symbol_y):
        total = np.zeros(self.phases, dtype=np.int64)
        for real, imaginary in (symbol_x, symbol_y):
            rotated_real = (real * self.cosines + imaginary * self.sines + 128) >> 8
            rotated_imaginary = (imaginary * self.cosines - real * self.sines + 128) >> 8
            for v in (rotated_real, rotated_imaginary):
                error = slice_error(v)
                total += error * error
        return np.minimum(self.limit, total >> self.shift)


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class EqEngineModel:
    def __init__(self, phases=12, record=False):
        if not 12 <= phases <= 24:
            raise ValueError(f"BPS_PHASES {phases} outside 12 to 24")
        self.phases  = phases
        self.search  = PhaseSearch(phases)
        self.cosines = [int(v) for v in self.search.cosines]
        self.sines   = [int(v) for v in self.search.sines]
        self.record  = record
        self.slots   = {}

        # Synchronizer flops hold unknown values until rst_n is first sampled
        self.sync_first  = None
        self.sync_second = None
        self.defined     = False
        self.cycle       = 0
        self.clear()

    def clear(self):
        self.taps            = initial_taps()
        self.position        = 0
        self.history         = ((0, 0), (0, 0))
        self.step_size       = INITIAL_STEP
        self.frozen          = False
        self.ring            = np.zeros((WINDOW, self.phases), dtype=np.int64)
        self.sums            = np.zeros(self.phases, dtype=np.int64)
        self.previous_index  = self.phases // 2
        self.quadrant        = 0
        self.input_register  = None
        self.in_flight       = {}
        self.outputs         = {}
        self.updates         = {}
        self.output_register = (0, 0, 0)

    def phase_index(self):
        return self.phases * self.quadrant + self.previous_index

    def unwrap(self, index, symbol_valid):
        if not symbol_valid:
            return
        if 2 * (index - self.previous_index) > self.phases:
            self.quadrant = (self.quadrant - 1) % 4
        if 2 * (self.previous_index - index) > self.phases:
            self.quadrant = (self.quadrant + 1) % 4
        self.previous_index = index

    def step(self, rst_n, in_valid, in_type, in_data):
        cycle   = self.cycle
        beat    = self.output_register
        defined = self.defined

        if self.sync_second is None or self.sync_second == 0:
            self.clear()
            if self.sync_second == 0:
                self.defined = True
        else:
            self.clock_edge(cycle)
            if in_valid:
                self.input_register = (cycle, in_type, in_data)

        self.sync_second = self.sync_first
        self.sync_first  = rst_n
        self.cycle      += 1
        return beat[0], beat[1], beat[2], defined

    def clock_edge(self, cycle):
        slot = self.input_register
        self.input_register = None
        distances = np.zeros(self.phases, dtype=np.int64)
        packet = None

        # Input register stage
        if slot is not None and slot[1] == SAMPLE:
            distances = self.accept_samples(slot)
        elif slot is not None:
            packet = self.accept_packet(slot)

        # Window sums
        oldest = cycle % WINDOW
        self.sums += distances - self.ring[oldest]
        self.ring[oldest] = distances

        # Decision for the window centre
        self.decide(cycle - DECISION_LAG)

        # Tap write, tap reset wins
        update = self.updates.pop(cycle, None)
        if packet is not None and packet["opcode"] == TAP_RESET:
            self.taps = initial_taps()
        elif update is not None and not self.frozen:
            self.apply_update(update)

        # Configuration registers
        if packet is not None:
            if packet["opcode"] == SET_STEP:
                self.step_size = packet["argument"]
            elif packet["opcode"] == FREEZE:
                self.frozen = True
            elif packet["opcode"] == RUN:
                self.frozen = False
            packet["status"] = self.step_size | (int(self.frozen) << 4)

        self.output_register = self.outputs.pop(cycle + 1, (0, 0, 0))

    def accept_samples(self, slot):
        n, _, data = slot
        x_centre, x_late, y_centre, y_late = unpack_samples(data)
        inputs_x = (x_late, x_centre, self.history[0])
        inputs_y = (y_late, y_centre, self.history[1])
        symbol_x, symbol_y = fir_output(self.taps, inputs_x, inputs_y)

        self.in_flight[n] = {
            "kind":     SAMPLE,
            "symbols":  (symbol_x, symbol_y),
            "inputs":   (inputs_x, inputs_y),
            "position": self.position,
        }
        self.history  = (x_late, y_late)
        self.position = (self.position + 1) % POSITIONS
        return self.search.distances(symbol_x, symbol_y)

    def accept_packet(self, slot):
        n, _, data = slot
        opcode   = data & 0xF
        argument = (data >> 4) & 0xF
        packet = {"kind": CONFIG, "opcode": opcode, "argument": argument, "low_byte": data & 0xFF}

        if opcode == TAP_READ:
            filter_index = argument & 3
            position = argument >> 2
            if position < POSITIONS:
                real, imaginary = self.taps[filter_index][position]
                packet["tap"] = ((real & 0xFFFF) << 8) | ((imaginary & 0xFFFF) << 24)
            else:
                packet["tap"] = 0

        self.in_flight[n] = packet
        return packet

    def decide(self, m):
        slot = self.in_flight.pop(m, None)
        index = int(np.argmin(self.sums))
        symbol_valid = slot is not None and slot["kind"] == SAMPLE
        self.unwrap(index, symbol_valid)
        if self.record:
            self.slots[m] = {"index": index, "quadrant": self.quadrant}

        if slot is None:
            return
        if slot["kind"] == CONFIG:
            self.outputs[m + OUTPUT_LATENCY] = (1, 1, self.reply(slot))
            return

        b = self.previous_index
        cosine = self.cosines[b]
        sine = self.sines[b]
        soft = [derotate(y, self.quadrant, cosine, sine) for y in slot["symbols"]]
        errors = [rotate_back(output_error(z), self.quadrant, cosine, sine) for z in soft]
        self.outputs[m + OUTPUT_LATENCY] = (1, 0, pack_symbols(soft[0], soft[1]))

        k = slot["position"]
        samples = [inputs[k] for inputs in slot["inputs"]]
        self.updates[m + UPDATE_EDGE] = {"position": k, "errors": errors, "samples": samples}
        if self.record:
            self.slots[m]["position"] = k

    def reply(self, packet):
        opcode = packet["opcode"]
        if opcode == TAP_READ:
            data = packet["tap"]
        elif opcode == PHASE_READ:
            data = self.phase_index() << 8
        else:
            data = packet["status"] << 8
        return packet["low_byte"] | data

    def apply_update(self, update):
        k = update["position"]
        step = self.step_size
        for output_index in range(2):
            for input_index in range(2):
                filter_index = 2 * output_index + input_index
                delta = lms_delta(update["errors"][output_index], update["samples"][input_index])
                self.taps[filter_index][k] = updated_tap(self.taps[filter_index][k], delta, step)


def simulate(beats, phases=12, record=False, model_class=EqEngineModel):
    model = model_class(phases, record=record)
    outputs = [model.step(*beat) for beat in beats]
    return outputs, model
