#!/usr/bin/env python3
"""Closed-loop study of the equalizer with a stand-in for the transform block."""

import argparse
import sys
import time
from multiprocessing import Pool

import numpy as np

import fde_model as fm
from fde_model import Bin, ErrorWord, Sample

SLOTS = fm.SLOTS
NEW_SAMPLES = 64
SYMBOLS = 32
WINDOW = slice(32, 96)
LEVEL = 512.0
TRANSFORM_SCALE = 32.0
LOCK_WINDOW = 8
COMMAND_SLOT = 64
FORMER_RESET_SETTING = (13, 2, 10)

STEADY = dict(snr_db=38.0, rolloff=0.1, mixing_deg=1.0, mixing_phase=0.7, dgd=0.03,
              dispersion=0.03, offset_x=0.0, offset_y=0.0, phase_x=0.01, phase_y=-0.01,
              phase_noise=5e-5)
ROTATING = dict(STEADY, offset_x=5e-5, offset_y=-3e-5, phase_x=0.3, phase_y=-0.5,
                phase_noise=5e-4)

CHANNELS = {
    "steady": STEADY,
    "rotating": ROTATING,
    "offset": dict(ROTATING, offset_x=2e-4, offset_y=-1.5e-4),
    "noisy": dict(ROTATING, phase_noise=1e-3),
    "phases": dict(ROTATING, phase_x=0.785, phase_y=2.2),
}

# mu, kp, ki and the blocks for which adaptation is held frozen after reset
SETTINGS = [
    (12, 2, 10, 0), (13, 2, 10, 0), (14, 2, 10, 0), (15, 2, 10, 0), (16, 2, 10, 0),
    (16, 1, 8, 0), (16, 0, 6, 0), (16, 0, 7, 0), (16, 0, 8, 0),
    (14, 0, 7, 0), (15, 0, 7, 0), (17, 0, 7, 0),
    (13, 2, 10, 100), (13, 0, 7, 100),
]


# channel and transform stand-in

def raised_cosine(frequencies, rolloff):
    edge = 0.25
    low, high = edge * (1 - rolloff), edge * (1 + rolloff)
    magnitude = np.abs(frequencies)
    response = np.where(magnitude <= low, 1.0, 0.0)
    ramp = (magnitude > low) & (magnitude < high)
    response[ramp] = 0.5 * (1 + np.cos(np.pi * (magnitude[ramp] - low) / (high - low)))
    return response


def channel(settings, generator, blocks):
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
    return symbols * LEVEL, received * LEVEL


def quantize(values):
    parts = np.clip(np.rint(np.stack([values.real, values.imag], axis=-1)), -32768, 32767)
    return parts.astype(int).tolist()


def control_write(cycle, value):
    word = fm.OP_WRITE << 60 | fm.REG_CONTROL << 48 | value
    parts = [fm.to_signed(word >> (16 * position), 16) for position in range(4)]
    return Bin(cycle, 1, 0, (parts[0], parts[1]), (parts[2], parts[3]))


def simulate(settings, blocks, seed, mu, kp, ki, hold=0, error_slot=8):
    generator = np.random.default_rng(seed)
    sent, received = channel(settings, generator, blocks)
    model = fm.Fde()
    model.registers[fm.REG_CONTROL] = mu << 8
    model.registers[fm.REG_CR_GAIN] = ki << 8 | kp

    # the host freezes adaptation in block 0 and resumes it in block hold, through
    # command words in a slot outside the occupied band
    commands = {}
    if hold:
        commands = {(0, COMMAND_SLOT): mu << 8 | 1, (hold, COMMAND_SLOT): mu << 8}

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
            if (block, slot) in commands:
                item = control_write(cycle, commands[block, slot])
            else:
                item = Bin(cycle, 0, int(slot == SLOTS - 1), tuple(bins[0][slot]), tuple(bins[1][slot]))
            model.step(item, pending_samples.pop(cycle, None), pending_errors.pop(cycle, None))

        words = [((0, 0), (0, 0)) if word.cfg else (word.x, word.y) for word in model.eq[eq_count:]]
        equalized[block] = np.array(words).transpose(1, 0, 2)
        eq_count = len(model.eq)
        new_errors = model.err[err_count:]
        err_count = len(model.err)
        if new_errors:
            errors[block - 1] = np.array([[word.x, word.y] for word in new_errors]).transpose(1, 0, 2)
            records.append(measure(block - 1, model.sym[-SYMBOLS:], sent, model))
    return records, model


def measure(block, sym, sent, model):
    first = SYMBOLS * block + WINDOW.start // 2
    reference = sent[:, first:first + SYMBOLS]
    z = np.array([[complex(*word.x), complex(*word.y)] for word in sym]).T
    decisions = np.array([[word.dec_x, word.dec_y] for word in sym]).T
    index_i = ((decisions & 31) ^ 16) - 16
    index_q = (((decisions >> 5) & 31) ^ 16) - 16
    decided = LEVEL * ((2 * index_i + 1) + 1j * (2 * index_q + 1))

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

def figures(records, settings, measured, model, hold=0):
    blocks = np.array([record["block"] for record in records])
    errors = np.array([record["errors"] for record in records])
    mse = np.array([record["mse"] for record in records])
    power = np.array([record["power"] for record in records])
    quadrant = np.array([record["quadrant"] for record in records])
    freq = np.array([record["freq"] for record in records])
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
    # blocks dropped during a hold and until the history is valid again are not counted
    released = (hold + 3) * SLOTS if hold else 0
    dropped = sum(1 for cycle, kind, _ in model.events if kind == "drop" and cycle >= released)
    return dict(converged=converged, ser=ser, evm=evm, slips=slips, initial_mer=initial,
                freq=freq[tail].mean(axis=0), freq_rms=freq[tail].std(axis=0),
                expected=expected, dropped=dropped,
                not_reached=model.register_values()[fm.REG_NOT_REACHED],
                updates=sum(1 for _, kind, _ in model.events if kind == "end"))


def evaluate(job):
    name, blocks, measured, seed, mu, kp, ki, hold = job
    records, model = simulate(CHANNELS[name], blocks, seed, mu, kp, ki, hold)
    return figures(records, CHANNELS[name], measured, model, hold)


def describe(result):
    converged = "none" if result["converged"] is None else str(result["converged"])
    ser = " / ".join(f"{value:.1e}" for value in result["ser"])
    evm = " / ".join(f"{100 * value:.2f}" for value in result["evm"])
    freq = " / ".join(str(value) for value in np.rint(result["freq"]).astype(int))
    rms = " / ".join(str(value) for value in np.rint(result["freq_rms"]).astype(int))
    expected = " / ".join(str(value) for value in np.rint(result["expected"]).astype(int))
    return (f"converged {converged}, SER {ser}, EVM {evm} %, freq {freq} rms {rms} "
            f"(offset {expected}), "
            f"slips {result['slips'][0]} / {result['slips'][1]}, "
            f"initial MER {result['initial_mer']:.1f} dB, updates {result['updates']}, "
            f"dropped {result['dropped']}, not reached {result['not_reached']}")


def summary(label, results):
    locked = [result for result in results if result["converged"] is not None]
    dropped = sum(result["dropped"] for result in results)
    lost = sum(result["not_reached"] for result in results)
    tail = f"dropped {dropped}, not reached {lost}"
    if not locked:
        ser = np.mean([result["ser"] for result in results])
        slips = sum(int(result["slips"].sum()) for result in results)
        return f"{label} locked 0/{len(results)}, SER {ser:.1e}, {slips} slips, {tail}"
    median = int(np.median([result["converged"] for result in locked]))
    ser = np.mean([result["ser"] for result in locked])
    evm = np.mean([result["evm"] for result in locked])
    freq = np.rint(np.mean([result["freq"] for result in locked], axis=0)).astype(int)
    rms = np.rint(np.mean([result["freq_rms"] for result in locked], axis=0)).astype(int)
    expected = np.rint(locked[0]["expected"]).astype(int)
    return (f"{label} locked {len(locked)}/{len(results)}, converged {median}, "
            f"SER {ser:.1e}, EVM {100 * evm:.2f} %, freq {freq[0]} / {freq[1]} "
            f"rms {rms[0]} / {rms[1]} against {expected[0]} / {expected[1]}, {tail}")


def study(blocks, measured, seeds, jobs, settings):
    rows = [(name,) + setting for name in CHANNELS for setting in settings]
    work = [(name, blocks, measured, seed, mu, kp, ki, hold)
            for name, mu, kp, ki, hold in rows for seed in seeds]
    with Pool(jobs) as pool:
        results = pool.map(evaluate, work, chunksize=1)
    print(f"{blocks} blocks, figures over the last {measured}, seeds {', '.join(map(str, seeds))}")
    for number, (name, mu, kp, ki, hold) in enumerate(rows):
        chunk = results[number * len(seeds):(number + 1) * len(seeds)]
        label = f"{name:8s} mu {mu:2d} kp {kp} ki {ki:2d} hold {hold:3d}:"
        print(summary(label, chunk))


def setting(text):
    values = tuple(int(part) for part in text.split(","))
    if len(values) == 3:
        values += (0,)
    if len(values) != 4:
        raise argparse.ArgumentTypeError("expected MU,KP,KI or MU,KP,KI,HOLD")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--study", action="store_true", help="run the table of settings")
    parser.add_argument("--settings", type=setting, nargs="+", default=SETTINGS,
                        metavar="MU,KP,KI[,HOLD]", help="rows of the study")
    parser.add_argument("--scenario", choices=CHANNELS, default="steady")
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--measure", type=int, default=300)
    parser.add_argument("--mu", type=int, default=FORMER_RESET_SETTING[0])
    parser.add_argument("--kp", type=int, default=FORMER_RESET_SETTING[1])
    parser.add_argument("--ki", type=int, default=FORMER_RESET_SETTING[2])
    parser.add_argument("--hold", type=int, default=0, help="blocks frozen after reset")
    parser.add_argument("--seed", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    begin = time.time()
    if args.study:
        study(args.blocks, args.measure, args.seed, args.jobs, args.settings)
    else:
        work = [(args.scenario, args.blocks, args.measure, seed, args.mu, args.kp, args.ki,
                 args.hold) for seed in args.seed]
        with Pool(args.jobs) as pool:
            results = pool.map(evaluate, work, chunksize=1)
        for seed, result in zip(args.seed, results):
            print(f"seed {seed}: {describe(result)}")
    print(f"{time.time() - begin:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
