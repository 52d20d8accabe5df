#!/usr/bin/env python3
import math
import sys

import fde_model as fm
from fde_model import Bin, ErrorWord, Sample


def test_rnd_ties():
    assert fm.rnd(7, 0) == 7
    assert fm.rnd(1, 1) == 0
    assert fm.rnd(3, 1) == 2
    assert fm.rnd(-1, 1) == 0
    assert fm.rnd(-3, 1) == -2
    assert fm.rnd(5, 2) == 1
    assert fm.rnd(6, 2) == 2
    assert fm.rnd(7, 2) == 2
    assert fm.rnd(10, 2) == 2
    assert fm.rnd(-6, 2) == -2
    assert fm.rnd(-10, 2) == -2
    assert fm.rnd(-11, 2) == -3
    assert fm.rnd(8192, 14) == 0
    assert fm.rnd(24576, 14) == 2
    assert fm.rnd(-(1 << 32), 31) == -2
    assert fm.rnd(3 << 30, 31) == 2


def test_sat():
    assert fm.sat(32767) == 32767
    assert fm.sat(32768) == 32767
    assert fm.sat(-32768) == -32768
    assert fm.sat(-32769) == -32768
    assert fm.sat(-5) == -5
    assert fm.sat24(1 << 23) == (1 << 23) - 1
    assert fm.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert fm.to_signed(0xFFFF, 16) == -1
    assert fm.to_signed(0x8000, 16) == -32768


def test_table():
    for address in range(1024):
        c, s = fm.table(address << 14)
        assert c == round(16384 * math.cos(2 * math.pi * address / 1024))
        assert s == round(16384 * math.sin(2 * math.pi * address / 1024))
        mirror = fm.table(((1024 - address) % 1024) << 14)
        assert mirror == (c, -s)
        quarter = fm.table(((address + 256) % 1024) << 14)
        assert quarter == (-s, c)
        half = fm.table(((address + 512) % 1024) << 14)
        assert half == (-c, -s)
        assert abs(c) <= 16384 and abs(s) <= 16384
    assert fm.table(0) == (16384, 0)
    assert fm.table(0x400000) == (0, 16384)
    assert fm.table(0x800000) == (-16384, 0)
    assert fm.table(0xC00000) == (0, -16384)
    assert fm.table(128 << 14) == (11585, 11585)
    assert fm.table((0x400000 + 0x3FFF) | (1 << 24)) == (0, 16384)


def test_rot():
    assert fm.rot((16384, 0), 0, 16384) == (0, 16384)
    assert fm.rot((100, -7), 16384, 0) == (100, -7)
    assert fm.rot((100, -7), 0, -16384) == (-7, -100)
    assert fm.rot((1, 1), 11585, 11585) == (0, 1)
    assert fm.rot((1, 0), 8192, 0) == (0, 0)
    assert fm.rot((3, 0), 8192, 0) == (2, 0)
    assert fm.rot((-32768, -32768), 11585, 11585) == (0, -32768)
    assert fm.rot((32767, -32768), 11585, -11585) == (-1, -32768)


def test_filter_lane():
    identity = fm.IDENTITY_TAP
    assert fm.filter_lane((123, -456), (7, 8), (16384, 0), identity, False) == (123, -456)
    assert fm.filter_lane((3, -3), (0, 0), (16384, 0), (8192, 0, 0, 0), False) == (2, -2)
    cross = (0, 0, 16384, 0)
    assert fm.filter_lane((0, 0), (100, 0), (0, 16384), cross, False) == (0, 100)
    assert fm.filter_lane((0, 0), (100, 0), (0, 16384), cross, True) == (0, -100)
    assert fm.filter_lane((1, 0), (1, 0), (16384, 0), (8192, 0, 8192, 0), False) == (1, 0)
    assert fm.filter_lane((1, 0), (1, 0), (16384, 0), (0, 8192, 0, 8192), False) == (0, 1)
    full = (32767, 0, 32767, 0)
    assert fm.filter_lane((32767, 0), (32767, 0), (16384, 0), full, False) == (32767, 0)
    assert fm.filter_lane((-32768, 0), (-32768, 0), (16384, 0), full, False) == (-32768, 0)


def test_update_lane():
    identity = fm.IDENTITY_TAP
    assert fm.update_lane((1, 2), (3, 4), (5, 6), (16384, 0), 0, identity, False) == \
        (16395, 2, 17, 4)
    assert fm.update_lane((1, 2), (3, 4), (5, 6), (16384, 0), 2, identity, False) == \
        (16387, 0, 4, 1)
    assert fm.update_lane((1, 0), (0, 0), (1, 0), (0, 16384), 0, (0, 0, 0, 0), False) == \
        (0, 0, 0, -1)
    assert fm.update_lane((1, 0), (0, 0), (1, 0), (0, 16384), 0, (0, 0, 0, 0), True) == \
        (0, 0, 0, 1)
    full = (32767, -32768, 32767, -32768)
    big = (32767, 32767)
    assert fm.update_lane(big, big, big, (16384, 0), 0, full, False) == \
        (32767, -32768, 32767, -32768)
    assert fm.update_lane(big, big, big, (16384, 0), 31, full, False) == full


def test_carrier_units():
    z = (1500, 550)
    k = fm.decide(z)
    assert k == (1, 0)
    assert fm.phase_detector(z, k) == 150
    assert fm.form_error((1500, 550), k, 16384, 0) == (36, -38)
    assert fm.decide((-1, 0)) == (-1, 0)
    assert fm.decide((1023, 1024)) == (0, 1)
    assert fm.decide((-1024, -1025)) == (-1, -2)
    assert fm.decision_bits((-1, 0)) == 31
    assert fm.decision_bits((15, -16)) == (16 << 5) | 15
    assert fm.form_error((-32768, 32767), (15, -16), 16384, 0) == (32767, -32768)
    assert fm.form_error((-15872, 15872), (-16, 15), 16384, 0) == (0, 0)
    assert fm.phase_rotation(0x400000, 0) == (0, 16384)
    assert fm.phase_rotation(0, 0x400000) == (0, -16384)


def test_decision_clamp():
    assert fm.decide((15 * 1024 + 1023, -16 * 1024)) == (15, -16)
    assert fm.decide((16 * 1024, -16 * 1024 - 1)) == (15, -16)
    assert fm.decide((32767, -32768)) == (15, -16)
    assert fm.decide((-32768, 32767)) == (-16, 15)
    assert fm.decide((20000, 0)) == (15, 0)
    assert fm.decision_bits(fm.decide((32767, -32768))) == (16 << 5) | 15

    # far outside the grid the detector keeps the corner level
    assert fm.phase_detector((32767, 1000), fm.decide((32767, 1000))) == 1000 * 31 - 32767
    assert fm.form_error((32767, -32768), (15, -16), 16384, 0) == (15872 - 32767, -15872 + 32768)


def test_corners_fit():
    corners = [(i, q) for i in (-16, 15) for q in (-16, 15)]
    for address in range(1024):
        c, s = fm.table(address << 14)
        for k in corners:
            level = ((2 * k[0] + 1) * 512, (2 * k[1] + 1) * 512)
            y = fm.rot(level, c, s)
            assert max(abs(part) for part in y) < 32767, (address, k, y)
            assert fm.decide(fm.rot(y, c, -s)) == k, (address, k)
            error = fm.form_error(y, k, c, s)
            assert max(abs(part) for part in error) <= 2, (address, k, error)


def test_error_rounding():
    assert fm.form_error((0, 0), (0, 0), 16384, 0) == (512, 512)
    assert fm.form_error((0, 0), (0, 0), 16, 0) == (0, 0)
    assert fm.form_error((0, 0), (0, 0), 48, 0) == (2, 2)
    assert fm.form_error((0, 0), (0, 0), -16, 0) == (0, 0)
    assert fm.form_error((0, 0), (0, 0), -48, 0) == (-2, -2)
    assert fm.form_error((0, 0), (1, 0), 16, 0) == (2, 0)
    assert fm.form_error((0, 0), (0, 0), 0, 17) == (-1, 1)
    assert fm.form_error((0, 0), (0, 0), 0, 15) == (0, 0)
    assert fm.form_error((0, 0), (1, 1), 80, 0) == (8, 8)


def test_carrier_loop():
    loop = fm.CarrierLoop()
    thetas, freqs = [], []
    for cycle in range(14):
        if cycle in (0, 10):
            z, k, e = loop.sample(cycle, (1500, 550), 0, 2)
            assert z == (1500, 550) and e == (36, -38)
        thetas.append(loop.theta)
        freqs.append(loop.freq)
        loop.advance(cycle)
    assert thetas == [0] * 9 + [150, 150, 150, 188, 188]
    assert freqs == [0] * 9 + [38] * 5

    loop = fm.CarrierLoop()
    loop.freq = 1000
    thetas = []
    for cycle in range(6):
        if cycle == 1:
            loop.sample(cycle, (1536, 512), 2, 10)
        thetas.append(loop.theta)
        loop.advance(cycle)
    assert thetas == [0, 0, 0, 1000, 1000, 1000]

    loop = fm.CarrierLoop()
    loop.freq = (1 << 23) - 10
    loop.terms[0] = (0, 100)
    loop.advance(0)
    assert loop.freq == (1 << 23) - 1


def blocks(count, value=(1000, -500)):
    return [Bin(cycle, 0, int(cycle % 128 == 127), value, value) for cycle in range(128 * count)]


def error_block(tag, first_cycle, words=range(128), value=(64, 0)):
    return [ErrorWord(first_cycle + offset, int(word == 127), tag, value, value)
            for offset, word in enumerate(words)]


def kinds(model, kind):
    return [(cycle, details) for cycle, name, details in model.events if name == kind]


def command(cycle, word, last=0):
    parts = [fm.to_signed(word >> (16 * position), 16) for position in range(4)]
    return Bin(cycle, 1, last, (parts[0], parts[1]), (parts[2], parts[3]))


def replace(bins, extra):
    table = {item.cycle: item for item in bins}
    for item in extra:
        table[item.cycle] = item._replace(last=int(item.cycle % 128 == 127))
    return [table[cycle] for cycle in sorted(table)]


def response(model, cycle):
    word = [item for item in model.eq if item.cycle == cycle][0]
    assert word.cfg == 1
    return (word.x[0] & 0xFFFF | (word.x[1] & 0xFFFF) << 16
            | (word.y[0] & 0xFFFF) << 32 | (word.y[1] & 0xFFFF) << 48)


def test_update_timing():
    model = fm.run(blocks(5), [], error_block(0, 256 + 10))
    starts = kinds(model, "start")
    assert [cycle for cycle, _ in starts] == [271]
    assert starts[0][1]["slot"] == 15
    steps = kinds(model, "step")
    assert [cycle for cycle, _ in steps] == list(range(271, 271 + 128))
    assert all(details["lag"] == 15 for _, details in steps)
    assert kinds(model, "end")[0][0] == 398
    assert model.counters[fm.REG_DROPPED] == 0
    assert model.counters[fm.REG_NOT_REACHED] == 0
    expected = fm.update_lane((64, 0), (1000, -500), (1000, -500), (16384, 0), 16,
                              fm.IDENTITY_TAP, False)
    assert model.taps_update[0][5] == list(expected)
    assert model.read_register(fm.REG_CONTROL) == 0x1000


def test_admission_ages():
    error_words = error_block(0, 128 + 5) + error_block(0, 512 + 20) + \
        error_block(3, 768 + 2) + error_block(2, 1024 + 130 + 3)
    model = fm.run(blocks(10), [], error_words)
    drops = [details["reason"] for _, details in kinds(model, "drop")]
    admits = [details["age"] for _, details in kinds(model, "admit")]
    assert drops == ["age", "age"]
    assert admits == [1, 3]
    assert model.counters[fm.REG_DROPPED] == 2


def test_start_after_slot_115():
    model = fm.run(blocks(5), [], error_block(0, 256 + 112))
    starts = kinds(model, "start")
    assert [cycle for cycle, _ in starts] == [384]
    assert starts[0][1]["slot"] == 0

    model = fm.run(blocks(5), [], error_block(0, 384 + 112))
    assert [details["reason"] for _, details in kinds(model, "drop")] == ["stale"]
    assert kinds(model, "start") == []


def test_lag_limit():
    model = fm.run(blocks(5), [], error_block(0, 256 + 10, words=range(10)))
    stops = kinds(model, "stop")
    assert stops == [(382, {"tag": 0, "serial": 0, "reason": "lag",
                            "next_bin": 10, "lost": 118})]
    assert model.counters[fm.REG_NOT_REACHED] == 118


def test_back_to_back():
    error_words = error_block(0, 256 + 60) + error_block(1, 384 + 60)
    model = fm.run(blocks(6), [], error_words)
    assert [cycle for cycle, _ in kinds(model, "start")] == [321, 449]
    assert kinds(model, "end")[0][0] == 448
    steps = [cycle for cycle, _ in kinds(model, "step")]
    assert steps == list(range(321, 321 + 256))
    assert kinds(model, "start")[1][1]["slot"] == 65
    assert model.counters[fm.REG_DROPPED] == 0

    # a bin pause holds the first update back, so the second starts on its end
    bins = [item._replace(cycle=item.cycle + (10 if item.cycle >= 300 else 0))
            for item in blocks(6)]
    error_words = error_block(0, 256 + 10) + error_block(1, 384 + 10)
    model = fm.run(bins, [], error_words)
    assert kinds(model, "end")[0][0] == 408
    starts = kinds(model, "start")
    assert [cycle for cycle, _ in starts] == [271, 409]
    assert starts[1][1]["slot"] == 15
    assert model.counters[fm.REG_DROPPED] == 0
    assert model.counters[fm.REG_NOT_REACHED] == 0


def test_gap_after_early_stop():
    # bins every other cycle from 192 to 444 let the second block overtake the first
    cycles = list(range(192)) + list(range(192, 446, 2)) + list(range(446, 700))
    bins = [Bin(cycle, 0, int(number % 128 == 127), (1000, -500), (1000, -500))
            for number, cycle in enumerate(cycles[:640])]
    error_words = error_block(0, 192) + error_block(1, 320, value=(-640, 0))
    model = fm.run(bins, [], error_words)
    steps = kinds(model, "step")
    assert [details["bin"] for cycle, details in steps if cycle in (442, 444)] == [122, 123]
    assert kinds(model, "stop") == [(445, {"tag": 0, "serial": 0, "reason": "overtaken",
                                           "next_bin": 124, "lost": 4})]
    starts = kinds(model, "start")
    assert [cycle for cycle, _ in starts] == [198, 452]
    assert starts[1][1]["slot"] == 69
    assert kinds(model, "end")[0][0] == 579

    # word 123 of the second block lands between steps 122 and 123 of the first,
    # which still uses its own odd word
    first = fm.update_lane((64, 0), (1000, -500), (1000, -500), (16384, 0), 16,
                           fm.IDENTITY_TAP, False)
    both = fm.update_lane((-640, 0), (1000, -500), (1000, -500), (16384, 0), 16, first, False)
    assert model.taps_update[0][122] == model.taps_update[0][123] == list(both)
    assert model.taps_update[0][124] == list(fm.update_lane(
        (-640, 0), (1000, -500), (1000, -500), (16384, 0), 16, fm.IDENTITY_TAP, False))


def test_overtaking_and_replacement():
    bins = blocks(3) + [item._replace(cycle=item.cycle + 316) for item in blocks(6)[384:]]
    error_words = error_block(1, 300) + error_block(2, 428) + error_block(2, 556)
    model = fm.run(bins, [], error_words)
    assert kinds(model, "stop") == [(509, {"tag": 1, "serial": 0, "reason": "overtaken",
                                           "next_bin": 79, "lost": 49})]
    assert [details["reason"] for _, details in kinds(model, "drop")] == ["replaced"]
    assert [cycle for cycle, _ in kinds(model, "start")] == [305, 700]
    assert model.counters[fm.REG_NOT_REACHED] == 49
    assert model.counters[fm.REG_DROPPED] == 1


def test_visibility():
    bins = blocks(5)
    model = fm.run(bins, [], error_block(0, 256 + 10))
    step_cycle = [cycle for cycle, details in kinds(model, "step") if details["bin"] == 40][0]
    read = (fm.OP_TAP_READ << 60) | (40 << 48)
    extra = [command(step_cycle + 11, read), command(step_cycle + 12, read)]
    model = fm.run(replace(bins, extra), [], error_block(0, 256 + 10))
    old = response(model, step_cycle + 11) & 0xFFFFFFFF
    new = response(model, step_cycle + 12) & 0xFFFFFFFF
    assert old == fm.pack_tap(fm.IDENTITY_TAP) & 0xFFFFFFFF
    assert new == fm.pack_tap(model.taps_update[0][40]) & 0xFFFFFFFF
    assert new != old


def test_commands():
    write_control = (fm.OP_WRITE << 60) | (fm.REG_CONTROL << 48)
    tap_write = (fm.OP_TAP_WRITE << 60) | (1 << 56) | (7 << 48) | 0x00020001
    extra = [
        command(10, (fm.OP_READ << 60) | (fm.REG_CR_GAIN << 48)),
        command(11, (fm.OP_READ << 60) | (0x0C << 48)),
        command(12, (fm.OP_WRITE << 60) | (fm.REG_STATUS << 48) | 5),
        command(13, (9 << 60) | 1),
        command(14, tap_write),
        command(20, write_control | 0x0801),
        command(21, (fm.OP_WRITE << 60) | (fm.REG_TAP_STAGE << 48) | 0x00040003),
        command(22, tap_write),
        command(23, (fm.OP_TAP_READ << 60) | (3 << 56) | (7 << 48)),
        command(24, (fm.OP_READ << 60) | (fm.REG_STATUS << 48)),
        command(25, (fm.OP_READ << 60) | (fm.REG_REFUSED << 48)),
        command(26, (fm.OP_WRITE << 60) | (fm.REG_REFUSED << 48) | 0x55),
        command(27, (fm.OP_READ << 60) | (fm.REG_REFUSED << 48)),
        command(28, write_control | 0x0800),
        command(29, (fm.OP_READ << 60) | (fm.REG_CONTROL << 48)),
    ]
    model = fm.run(replace(blocks(1), extra), [], [])
    assert response(model, 10) == (fm.OP_READ << 60) | (1 << 48) | 0x0700
    assert response(model, 11) == (fm.OP_READ << 60) | (2 << 56) | (0x0C << 48)
    assert response(model, 12) == (fm.OP_WRITE << 60) | (2 << 56) | (3 << 48) | 5
    assert response(model, 13) == (9 << 60) | (2 << 56) | 1
    assert response(model, 14) == tap_write | (1 << 56)
    assert response(model, 22) == (fm.OP_TAP_WRITE << 60) | (7 << 48) | 0x00020001
    assert response(model, 23) == (fm.OP_TAP_READ << 60) | (7 << 48) | 0x00040003
    assert response(model, 24) == (fm.OP_READ << 60) | (3 << 48) | 0x1
    assert response(model, 25) & 0xFFFFFFFF == 4
    assert response(model, 27) & 0xFFFFFFFF == 0
    assert response(model, 29) & 0xFFFFFFFF == 0x0800
    assert model.taps_filter[1][7] == [1, 2, 3, 4]
    assert model.eq[30].x == (1000, -500)
    assert model.history_on is False


def test_freeze_and_resume():
    write_control = (fm.OP_WRITE << 60) | (fm.REG_CONTROL << 48)
    extra = [command(256 + 60, write_control | 0x0C01), command(384 + 3, write_control | 0x0C00)]
    error_words = error_block(0, 256 + 10) + error_block(2, 512 + 1) + error_block(4, 768 + 1)
    model = fm.run(replace(blocks(7), extra), [], error_words)
    stops = kinds(model, "stop")
    assert stops[0][0] == 256 + 60 and stops[0][1]["reason"] == "freeze"
    assert stops[0][1]["next_bin"] == 45
    assert model.counters[fm.REG_NOT_REACHED] == 128 - 45
    reasons = [details["reason"] for _, details in kinds(model, "drop")]
    assert reasons == ["history"]
    assert [details["tag"] for _, details in kinds(model, "start")] == [0, 4]


def test_framing():
    bins = blocks(2)
    bins[5] = bins[5]._replace(last=1)
    bins[127] = bins[127]._replace(last=0)
    model = fm.run(bins, [], [])
    assert model.counters[fm.REG_FRAMING] == 2
    assert model.status() & 4
    assert model.eq[127].last == 1 and model.eq[5].last == 0


def test_samples():
    samples = [Sample(3 * index, (1500, 550), (-1500, -550)) for index in range(6)]
    model = fm.run([], samples, [], cycles=40)
    assert model.sym[0].x == (1500, 550) and model.sym[0].y == (-1500, -550)
    assert model.err[0].x == (36, -38) and model.err[0].y == (-36, 38)
    assert model.sym[0].dec_x == 1 and model.sym[0].dec_y == (31 << 5) | 30
    # pterm 150 at kp 0, and iterm 1 at ki 7 raises f by one after each sample
    assert model.loops[0].theta == model.loops[1].theta == 6 * 150 + (1 + 2 + 3)
    assert model.read_register(fm.REG_PHASE_X) == model.loops[0].theta


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_")]
    failed = 0
    for name, item in tests:
        try:
            item()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
