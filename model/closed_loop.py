#!/usr/bin/env python3
"""Closed-loop study of the equalizer with a stand-in for the transform block."""

import argparse
import sys
import time

import numpy as np

import fde_model as fm
from fde_model import Bin, ErrorWord, Sample

SLOTS = fm.SLOTS
NEW_SAMPLES = 64
SYMBOLS = 32
WINDOW = slice(32, 96)
TRANSFORM_SCALE = 64.0
LOCK_WINDOW = 8

CHANNELS = {
    "rotating": dict(snr_db=38.0, rolloff=0.1, mixing_deg=1.0, mixing_phase=0.7, dgd=0.03,
                     dispersion=0.03, offset_x=5e-5, offset_y=-3e-5, phase_x=0.3, phase_y=-0.5,
                     phase_noise=5e-4),
    "steady": dict(snr_db=38.0, rolloff=0.1, mixing_deg=1.0, mixing_phase=0.7, dgd=0.03,
                   dispersion=0.03, offset_x=0.0, offset_y=0.0, phase_x=0.01, phase_y=-0.01,
                   phase_noise=5e-5),
}

STUDY = [
    ("steady", "spec", 12, 2, 10),
    ("steady", "spec", 13, 2, 10),
    ("steady", "spec", 14, 2, 10),
    ("rotating", "spec", 12, 2, 10),
    ("rotating", "spec", 13, 2, 10),
    ("rotating", "spec", 31, 2, 10),
    ("rotating", "half", 12, 2, 10),
    ("rotating", "half", 13, 2, 10),
    ("rotating", "half", 13, 1, 9),
]


# decision grids

def decide_half(z):
    return max(-16, min(15, z[0] >> 10)), max(-16, min(15, z[1] >> 10))


def form_error_half(y, k, c, s):
    level_i, level_q = 2 * k[0] + 1, 2 * k[1] + 1
    return (fm.sat(fm.rnd(level_i * c - level_q * s, 5) - y[0]),
            fm.sat(fm.rnd(level_i * s + level_q * c, 5) - y[1]))


GRIDS = {
    "spec": (1024.0, fm.decide, fm.form_error),
    "half": (512.0, decide_half, form_error_half),
}


# channel and transform stand-in

def raised_cosine(frequencies, rolloff):
    edge = 0.25
    low, high = edge * (1 - rolloff), edge * (1 + rolloff)
    magnitude = np.abs(frequencies)
    response = np.where(magnitude <= low, 1.0, 0.0)
    ramp = (magnitude > low) & (magnitude < high)
    response[ramp] = 0.5 * (1 + np.cos(np.pi * (magnitude[ramp] - low) / (high - low)))
    return response


def channel(settings, generator, blocks, level):
    count = SYMBOLS * (blocks + 4)
    levels = 2 * generator.integers(-16, 16, (2, count, 2)) + 1
    symbols = levels[..., 0] + 1j * levels[..., 1]

    samples = 2 * count
    frequencies = np.fft.fftfreq(samples)
    upsampled = np.zeros((2, samples), complex)
    upsampled[:, 0::2] = symbols
    spectrum = np.fft.fft(upsampled, axis=1) * 2 * raised_cosine(frequencies, settings["rolloff"])

    angle, skew = np.radians(settings["mixing_deg"]), settings["mixing_phase"]
    delay = np.exp(1j * np.pi * frequencies * settings["dgd"])
    dispersion = np.exp(1j * settings["dispersion"] * (frequencies / 0.25) ** 2)
    x, y = spectrum[0] * delay, spectrum[1] * np.conj(delay)
    mixed = np.array([np.cos(angle) * x - np.sin(angle) * np.exp(-1j * skew) * y,
                      np.sin(angle) * np.exp(1j * skew) * x + np.cos(angle) * y]) * dispersion
    received = np.fft.ifft(mixed, axis=1)

    power = np.mean(np.abs(received) ** 2)
    deviation = np.sqrt(power / 2 * 10 ** (-settings["snr_db"] / 10))
    received += deviation * (generator.normal(size=received.shape)
                             + 1j * generator.normal(size=received.shape))

    index = np.arange(samples)
    phases = []
    for lane in "xy":
        walk = np.cumsum(generator.normal(0.0, settings["phase_noise"], samples))
        phases.append(settings["phase_" + lane] + 2 * np.pi * settings["offset_" + lane] * index + walk)
    received *= np.exp(1j * np.array(phases))
    return symbols * level, received * level


def quantize(values):
    parts = np.clip(np.rint(np.stack([values.real, values.imag], axis=-1)), -32768, 32767)
    return parts.astype(int).tolist()


def run(settings, blocks, seed, mu, kp, ki, grid, error_slot=8):
    # the half grid is a what-if: the model's decision and error functions are
    # swapped for the run and restored after it
    level, decide, form_error = GRIDS[grid]
    saved = fm.decide, fm.form_error
    fm.decide, fm.form_error = decide, form_error
    try:
        return simulate(settings, blocks, seed, mu, kp, ki, level, error_slot)
    finally:
        fm.decide, fm.form_error = saved


def simulate(settings, blocks, seed, mu, kp, ki, level, error_slot):
    generator = np.random.default_rng(seed)
    sent, received = channel(settings, generator, blocks, level)
    model = fm.Fde()
    model.registers[fm.REG_CONTROL] = mu << 8
    model.registers[fm.REG_CR_GAIN] = ki << 8 | kp

    pending_samples, pending_errors = {}, {}
    equalized, errors = {}, {}
    records = []
    eq_count = err_count = 0

    for block in range(blocks):
        segment = received[:, NEW_SAMPLES * block:NEW_SAMPLES * block + SLOTS]
        bins = quantize(np.fft.fft(segment, axis=1) / TRANSFORM_SCALE)

        if block - 1 in equalized:
            words = np.array(equalized.pop(block - 1))
            time_domain = np.fft.ifft(words[..., 0] + 1j * words[..., 1], axis=1) * TRANSFORM_SCALE
            samples = quantize(time_domain[:, WINDOW][:, 0::2])
            for number in range(SYMBOLS):
                cycle = SLOTS * block + 4 * number + 2
                pending_samples[cycle] = Sample(cycle, tuple(samples[0][number]),
                                                tuple(samples[1][number]))

        if block - 2 in errors:
            values = errors.pop(block - 2)
            padded = np.zeros((2, SLOTS), complex)
            padded[:, WINDOW.start:WINDOW.stop:2] = values[..., 0] + 1j * values[..., 1]
            error_bins = quantize(np.fft.fft(padded, axis=1) / TRANSFORM_SCALE)
            first = SLOTS * block + error_slot
            for word in range(SLOTS):
                cycle = first + word
                pending_errors[cycle] = ErrorWord(cycle, int(word == SLOTS - 1), (block - 2) % 16,
                                                  tuple(error_bins[0][word]),
                                                  tuple(error_bins[1][word]))

        for slot in range(SLOTS):
            cycle = model.cycle
            item = Bin(cycle, 0, int(slot == SLOTS - 1), tuple(bins[0][slot]), tuple(bins[1][slot]))
            model.step(item, pending_samples.pop(cycle, None), pending_errors.pop(cycle, None))

        equalized[block] = np.array([[word.x, word.y] for word in model.eq[eq_count:]]).transpose(1, 0, 2)
        eq_count = len(model.eq)
        new_errors = model.err[err_count:]
        err_count = len(model.err)
        if new_errors:
            errors[block - 1] = np.array([[word.x, word.y] for word in new_errors]).transpose(1, 0, 2)
            records.append(measure(block - 1, model.sym[-SYMBOLS:], sent, model, level))
    return records, model


def measure(block, sym, sent, model, level):
    first = SYMBOLS * block + WINDOW.start // 2
    reference = sent[:, first:first + SYMBOLS]
    z = np.array([[complex(*word.x), complex(*word.y)] for word in sym]).T
    decisions = np.array([[word.dec_x, word.dec_y] for word in sym]).T
    index_i = ((decisions & 31) ^ 16) - 16
    index_q = (((decisions >> 5) & 31) ^ 16) - 16
    decided = level * ((2 * index_i + 1) + 1j * (2 * index_q + 1))

    # decision-directed loops cannot tell the four quadrant rotations apart
    rotated = reference[None] * (1j ** np.arange(4))[:, None, None]
    wrong = np.sum(decided[None] != rotated, axis=2)
    quadrant = np.argmin(wrong, axis=0)
    lanes = np.arange(2)
    best = rotated[quadrant, lanes]
    return dict(block=block, errors=wrong[quadrant, lanes],
                mse=np.mean(np.abs(z - best) ** 2, axis=1),
                power=np.mean(np.abs(best) ** 2, axis=1),
                freq=[loop.freq for loop in model.loops], quadrant=quadrant)


# figures

def figures(records, settings, measured):
    blocks = np.array([record["block"] for record in records])
    errors = np.array([record["errors"] for record in records])
    mse = np.array([record["mse"] for record in records])
    power = np.array([record["power"] for record in records])
    quadrant = np.array([record["quadrant"] for record in records])
    tail = slice(-measured, None)

    final = mse[tail].mean(axis=0)
    ser = errors[tail].sum(axis=0) / (SYMBOLS * measured)
    evm = np.sqrt(final / power[tail].mean(axis=0))
    slips = np.sum(quadrant[tail][1:] != quadrant[tail][:-1], axis=0)
    initial = 10 * np.log10(power[:LOCK_WINDOW].mean() / mse[:LOCK_WINDOW].mean())

    trace = np.convolve(mse.mean(axis=1), np.ones(LOCK_WINDOW) / LOCK_WINDOW, mode="valid")
    above = np.nonzero(trace > 10 ** 0.1 * final.mean())[0]
    locked = bool(np.all(ser < 1e-2) and not slips.any())
    if not locked:
        converged = None
    elif not len(above):
        converged = int(blocks[0])
    else:
        converged = int(blocks[min(above[-1] + LOCK_WINDOW, len(blocks) - 1)])

    expected = [settings["offset_" + lane] * 2 * (1 << 24) for lane in "xy"]
    return dict(converged=converged, ser=ser, evm=evm, slips=slips, initial_mer=initial,
                freq=records[-1]["freq"], expected=expected)


def describe(result):
    converged = "none" if result["converged"] is None else str(result["converged"])
    ser = " / ".join(f"{value:.1e}" for value in result["ser"])
    evm = " / ".join(f"{100 * value:.2f}" for value in result["evm"])
    freq = " / ".join(f"{value}" for value in result["freq"])
    expected = " / ".join(f"{value:.0f}" for value in result["expected"])
    return (f"converged {converged}, SER {ser}, EVM {evm} %, freq {freq} (offset {expected}), "
            f"slips {result['slips'][0]} / {result['slips'][1]}, "
            f"initial MER {result['initial_mer']:.1f} dB")


def study(blocks, measured, seeds):
    print(f"{blocks} blocks, figures over the last {measured}, seeds {', '.join(map(str, seeds))}")
    for scenario, grid, mu, kp, ki in STUDY:
        results = []
        for seed in seeds:
            records, _ = run(CHANNELS[scenario], blocks, seed, mu, kp, ki, grid)
            results.append(figures(records, CHANNELS[scenario], measured))
        locked = [result for result in results if result["converged"] is not None]
        label = f"{scenario:8s} {grid:4s} mu {mu:2d} kp {kp} ki {ki:2d}:"
        if not locked:
            ser = np.mean([result["ser"] for result in results])
            slips = sum(int(result["slips"].sum()) for result in results)
            freq = " / ".join(str(value) for value in results[0]["freq"])
            print(f"{label} locked in 0 of {len(seeds)}, SER {ser:.1e}, {slips} quadrant slips, "
                  f"freq {freq}")
            continue
        median = int(np.median([result["converged"] for result in locked]))
        ser = np.mean([result["ser"] for result in locked])
        evm = np.mean([result["evm"] for result in locked])
        freq = " / ".join(str(value) for value in locked[0]["freq"])
        expected = " / ".join(f"{value:.0f}" for value in locked[0]["expected"])
        print(f"{label} locked in {len(locked)} of {len(seeds)}, converged by block {median} "
              f"(median), SER {ser:.1e}, EVM {100 * evm:.2f} %, freq {freq} against {expected}")


def clipping(phases=(0.0, 0.02, 0.05, 0.1, 0.2, np.pi / 4)):
    levels = 2 * np.arange(-16, 16) + 1
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    print("carrier phase (rad), share of grid points whose td_ sample saturates: spec / half")
    for phase in phases:
        shares = []
        for grid in ("spec", "half"):
            rotated = points * GRIDS[grid][0] * np.exp(1j * phase)
            peak = np.maximum(np.abs(rotated.real), np.abs(rotated.imag))
            shares.append(np.mean(peak > 32767))
        print(f"{phase:.3f}  {100 * shares[0]:5.1f} % / {100 * shares[1]:.1f} %")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--study", action="store_true", help="run the table of settings")
    parser.add_argument("--clipping", action="store_true", help="print the saturation table")
    parser.add_argument("--scenario", choices=CHANNELS, default="steady")
    parser.add_argument("--grid", choices=GRIDS, default="spec")
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--measure", type=int, default=300)
    parser.add_argument("--mu", type=int, default=12)
    parser.add_argument("--kp", type=int, default=2)
    parser.add_argument("--ki", type=int, default=10)
    parser.add_argument("--seed", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    begin = time.time()
    if args.clipping:
        clipping()
    elif args.study:
        study(args.blocks, args.measure, args.seed)
    else:
        for seed in args.seed:
            records, model = run(CHANNELS[args.scenario], args.blocks, seed,
                                 args.mu, args.kp, args.ki, args.grid)
            result = figures(records, CHANNELS[args.scenario], args.measure)
            counters = model.register_values()
            print(f"seed {seed}: {describe(result)}, dropped {counters[fm.REG_DROPPED]}")
    print(f"{time.time() - begin:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
