# ==============================================================================
# channel.py
# Dual-polarization 64-QAM optical channel at T/2 sampling
# ==============================================================================

from dataclasses import dataclass

import numpy as np

LEVEL_SPACING = 32
SAMPLE_LIMIT  = 511
PULSE_SPAN    = 12


@dataclass
class ChannelSettings:
    input_angle:         float = 0.0
    input_phase:         float = 0.0
    mixing_angle:        float = 0.3
    mixing_phase:        float = 0.5
    differential_delay:  float = 0.2
    rolloff:             float = 0.3
    linewidth:           float = 2e-6
    frequency_offset:    float = 1e-4
    initial_phase:       float = 0.0
    excursion_amplitude: float = 0.0
    excursion_period:    float = 1000.0
    noise:               float = 3.0
    gain:                float = 1.0


def raised_cosine(t, rolloff):
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)) if rolloff > 0 else 0.0
    return np.where(singular, limit, shaped)


def jones_rotation(angle, phase):
    return np.array([[np.cos(angle), -np.sin(angle) * np.exp(-1j * phase)],
                     [np.sin(angle) * np.exp(1j * phase), np.cos(angle)]])


def shape(symbols, delay, rolloff):
    # Samples at t = i T/2, pulse centred on symbol k at t = k T + delay T
    offsets = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1)
    kernel = raised_cosine(offsets / 2.0 - delay, rolloff)
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[0::2] = symbols
    full = np.convolve(upsampled, kernel)
    return full[2 * PULSE_SPAN:2 * PULSE_SPAN + len(upsampled)]


def quantize(values):
    return np.clip(np.rint(values), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)


def transmit(count, settings, seed):
    rng = np.random.default_rng(seed)
    indices = rng.integers(0, 8, size=(count, 4))
    levels = 2 * indices - 7
    symbols = np.stack([levels[:, 0] + 1j * levels[:, 1], levels[:, 2] + 1j * levels[:, 3]])

    # Polarization mixing around a differential group delay
    mixed = jones_rotation(settings.input_angle, settings.input_phase) @ symbols
    half_delay = settings.differential_delay / 2
    delayed = np.stack([shape(mixed[0], half_delay, settings.rolloff),
                        shape(mixed[1], -half_delay, settings.rolloff)])
    received = jones_rotation(settings.mixing_angle, settings.mixing_phase) @ delayed

    # Laser phase noise, frequency offset and excursion
    time = np.arange(2 * count) / 2.0
    steps = rng.normal(0.0, np.sqrt(2 * np.pi * settings.linewidth / 2), size=2 * count)
    phase = settings.initial_phase + np.cumsum(steps) + 2 * np.pi * settings.frequency_offset * time
    phase += settings.excursion_amplitude * np.sin(2 * np.pi * time / settings.excursion_period)
    received = received * np.exp(1j * phase)

    # Gain, noise and 10-bit quantizing
    scale = LEVEL_SPACING * settings.gain
    noise = rng.normal(0.0, settings.noise, size=(2, 2 * count, 2))
    real = quantize(scale * received.real + noise[..., 0])
    imaginary = quantize(scale * received.imag + noise[..., 1])

    samples = np.zeros((count, 8), dtype=np.int64)
    for polarization in range(2):
        samples[:, 4 * polarization + 0] = real[polarization, 0::2]
        samples[:, 4 * polarization + 1] = imaginary[polarization, 0::2]
        samples[:, 4 * polarization + 2] = real[polarization, 1::2]
        samples[:, 4 * polarization + 3] = imaginary[polarization, 1::2]
    return indices, samples


def pack_beat(fields):
    data = 0
    for i, value in enumerate(fields):
        data |= (int(value) & 0x3FF) << (10 * i)
    return data
