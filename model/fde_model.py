#!/usr/bin/env python3
"""Bit-exact reference model of the Jiangsu-FDE equalizer."""

from collections import namedtuple

from gen_tables import cos_t, sin_t

SLOTS = 128
TAGS = 16
HISTORY_BLOCKS = 4
LAG_LIMIT = 115
START_LIMIT = 115
HOLD_CYCLES = 4
DRAIN_CYCLES = 16
RESTART_GAP = 8
VISIBLE_CYCLES = 12
LOOP_DELAY = 8
UNITY = 16384
PHASE_MASK = (1 << 24) - 1
COUNTER_MAX = 0xFFFF

CONTROL_RESET = 0x1000
CR_GAIN_RESET = 0x0700

OP_NOP, OP_WRITE, OP_READ, OP_TAP_WRITE, OP_TAP_READ = range(5)
DONE, REFUSED_BUSY, REFUSED_UNKNOWN = range(3)

REG_CONTROL = 0x00
REG_CR_GAIN = 0x01
REG_TAP_STAGE = 0x02
REG_STATUS = 0x03
REG_DROPPED = 0x04
REG_NOT_REACHED = 0x05
REG_FRAMING = 0x06
REG_REFUSED = 0x07
REG_PHASE_X = 0x08
REG_PHASE_Y = 0x09
REG_FREQ_X = 0x0A
REG_FREQ_Y = 0x0B
REGISTER_COUNT = 12

Bin = namedtuple("Bin", "cycle cfg last x y")
Sample = namedtuple("Sample", "cycle x y")
ErrorWord = namedtuple("ErrorWord", "cycle last block x y")
EqWord = namedtuple("EqWord", "cycle block cfg last x y")
Symbol = namedtuple("Symbol", "cycle x y dec_x dec_y")
Error = namedtuple("Error", "cycle x y")


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def sat24(value):
    low, high = -(1 << 23), (1 << 23) - 1
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def table(phase):
    address = (phase & PHASE_MASK) >> 14
    return cos_t(address), sin_t(address)


def rot(u, c, s):
    return (sat(rnd(u[0] * c - u[1] * s, 14)),
            sat(rnd(u[0] * s + u[1] * c, 14)))


# taps, packed as in the tap memories

def pack_tap(tap):
    word = 0
    for position, part in enumerate(tap):
        word |= (part & 0xFFFF) << (16 * position)
    return word


def unpack_tap(word):
    return [to_signed(word >> (16 * position), 16) for position in range(4)]


IDENTITY_TAP = (UNITY, 0, 0, 0)


# filter and update lanes

def filter_lane(own, other, rotation, tap, conjugate):
    c, s = rotation
    w = rot(other, c, -s if conjugate else s)
    d_i, d_q, x_i, x_q = tap
    out_i = d_i * own[0] - d_q * own[1] + x_i * w[0] - x_q * w[1]
    out_q = d_i * own[1] + d_q * own[0] + x_i * w[1] + x_q * w[0]
    return sat(rnd(out_i, 14)), sat(rnd(out_q, 14))


def update_lane(error, own, other, rotation, mu, tap, conjugate):
    c, s = rotation
    w = rot(other, c, -s if conjugate else s)
    e_i, e_q = error
    result = []
    for operand, (old_i, old_q) in ((own, tap[0:2]), (w, tap[2:4])):
        product_i = e_i * operand[0] + e_q * operand[1]
        product_q = e_q * operand[0] - e_i * operand[1]
        result += [sat(old_i + rnd(product_i, mu)), sat(old_q + rnd(product_q, mu))]
    return tuple(result)


# carrier recovery and error formation

def decide(z):
    return tuple(max(-16, min(15, part >> 10)) for part in z)


def phase_detector(z, k):
    return z[1] * (2 * k[0] + 1) - z[0] * (2 * k[1] + 1)


def form_error(y, k, c, s):
    level_i, level_q = 2 * k[0] + 1, 2 * k[1] + 1
    return (sat(rnd(level_i * c - level_q * s, 5) - y[0]),
            sat(rnd(level_i * s + level_q * c, 5) - y[1]))


def decision_bits(k):
    return ((k[1] & 31) << 5) | (k[0] & 31)


class CarrierLoop:
    def __init__(self):
        self.theta = 0
        self.freq = 0
        self.previous_theta = 0
        self.accepted = False
        self.accepted_before = False
        self.terms = {}

    def sample(self, cycle, y, kp, ki):
        c, s = table(self.previous_theta)
        z = rot(y, c, -s)
        k = decide(z)
        detector = phase_detector(z, k)
        self.terms[cycle + LOOP_DELAY] = (rnd(detector, kp), rnd(detector, ki))
        self.accepted = True
        return z, k, form_error(y, k, c, s)

    def advance(self, cycle):
        theta = self.theta
        if self.accepted_before:
            theta += self.freq
        terms = self.terms.pop(cycle, None)
        if terms is not None:
            theta += terms[0]
            self.freq = sat24(self.freq + terms[1])
        self.previous_theta = self.theta
        self.theta = theta & PHASE_MASK
        self.accepted_before = self.accepted
        self.accepted = False


def phase_rotation(theta_x, theta_y):
    return table((theta_x - theta_y) & PHASE_MASK)


# the block

class Update:
    def __init__(self, error_block, tag, history_block, first_block, rotation, mu):
        self.error_block = error_block
        self.tag = tag
        self.history_block = history_block
        self.first_block = first_block
        self.rotation = rotation
        self.mu = mu
        self.next_bin = 0
        self.odd_word = None


class ErrorBlock:
    def __init__(self, serial, tag, history_block, admitted):
        self.serial = serial
        self.tag = tag
        self.history_block = history_block
        self.admitted = admitted
        self.odd_cycles = [None] * (SLOTS // 2)
        self.even_word = None

    def held(self, index, cycle):
        accepted = self.odd_cycles[index >> 1]
        return accepted is not None and accepted <= cycle - HOLD_CYCLES


class Fde:
    def __init__(self):
        self.cycle = 0
        self.eq = []
        self.err = []
        self.sym = []
        self.events = []

        self.registers = {REG_CONTROL: CONTROL_RESET, REG_CR_GAIN: CR_GAIN_RESET,
                          REG_TAP_STAGE: 0}
        self.counters = {REG_DROPPED: 0, REG_NOT_REACHED: 0,
                         REG_FRAMING: 0, REG_REFUSED: 0}
        self.framing = False
        self.pending_writes = []

        self.taps_update = [[list(IDENTITY_TAP) for _ in range(SLOTS)] for _ in range(2)]
        self.taps_filter = [[list(IDENTITY_TAP) for _ in range(SLOTS)] for _ in range(2)]
        self.filter_queue = []

        self.block_count = 0
        self.slot = 0
        self.rotations = {}
        self.rotation = (UNITY, 0)

        self.history = [[None] * SLOTS for _ in range(HISTORY_BLOCKS)]
        self.history_owner = [[None] * SLOTS for _ in range(HISTORY_BLOCKS)]
        self.history_valid = [False] * HISTORY_BLOCKS
        self.history_on = True
        self.history_restart = False

        self.loops = (CarrierLoop(), CarrierLoop())

        self.error_word = 0
        self.error_serial = -1
        self.error_block = None
        self.error_buffer = [None] * (SLOTS // 2)
        self.running = None
        self.waiting = None
        self.last_step = None
        self.stopped_early = False

    # state helpers

    @property
    def frozen(self):
        return bool(self.registers[REG_CONTROL] & 1)

    @property
    def mu(self):
        return (self.registers[REG_CONTROL] >> 8) & 31

    def busy(self, cycle):
        if self.running is not None:
            return True
        return self.last_step is not None and cycle < self.last_step + DRAIN_CYCLES

    def log(self, cycle, kind, **details):
        self.events.append((cycle, kind, details))

    def count(self, register, amount=1):
        self.counters[register] = min(COUNTER_MAX, self.counters[register] + amount)

    def drop(self, cycle, block, reason, **details):
        block.admitted = False
        self.count(REG_DROPPED)
        self.log(cycle, "drop", tag=block.tag, serial=block.serial, reason=reason, **details)

    def stop(self, cycle, reason):
        update = self.running
        lost = SLOTS - update.next_bin
        self.count(REG_NOT_REACHED, lost)
        self.log(cycle, "stop", tag=update.tag, serial=update.error_block.serial,
                 reason=reason, next_bin=update.next_bin, lost=lost)
        self.running = None
        self.stopped_early = True

    def status(self):
        value = int(self.frozen) | int(self.busy(self.cycle)) << 1 | int(self.framing) << 2
        for index, valid in enumerate(self.history_valid):
            value |= int(valid) << (4 + index)
        return value

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        if address == REG_STATUS:
            return self.status()
        if address in (REG_PHASE_X, REG_PHASE_Y):
            return self.loops[address - REG_PHASE_X].theta
        if address in (REG_FREQ_X, REG_FREQ_Y):
            return self.loops[address - REG_FREQ_X].freq & 0xFFFFFFFF
        return None

    def register_values(self):
        return [self.read_register(address) for address in range(REGISTER_COUNT)]

    def tap_word(self, lane, index):
        return pack_tap(self.taps_filter[lane][index])

    # one cycle

    def step(self, bin_in=None, sample=None, error_word=None):
        cycle = self.cycle
        for item in (bin_in, sample, error_word):
            assert item is None or item.cycle == cycle, (item, cycle)
        self.release_filter_writes(cycle)

        response = None
        if bin_in is not None and bin_in.cfg:
            response = self.command(cycle, bin_in)

        if error_word is not None:
            self.accept_error_word(cycle, error_word)

        if bin_in is not None:
            self.accept_slot(cycle, bin_in, response)

        if sample is not None:
            self.accept_sample(cycle, sample)

        for loop in self.loops:
            loop.advance(cycle)
        self.apply_register_writes(cycle)
        self.cycle += 1

    def release_filter_writes(self, cycle):
        while self.filter_queue and self.filter_queue[0][0] <= cycle:
            _, lane, index, tap = self.filter_queue.pop(0)
            self.taps_filter[lane][index] = list(tap)

    # commands

    def command(self, cycle, bin_in):
        word = ((bin_in.y[1] & 0xFFFF) << 48 | (bin_in.y[0] & 0xFFFF) << 32
                | (bin_in.x[1] & 0xFFFF) << 16 | (bin_in.x[0] & 0xFFFF))
        opcode = word >> 60
        address = (word >> 48) & 0xFF
        index = (word >> 48) & 0x7F
        lane = (word >> 56) & 1
        half = (word >> 57) & 1
        data = word & 0xFFFFFFFF
        status = DONE
        result = data

        if opcode == OP_NOP:
            pass
        elif opcode == OP_WRITE:
            if address in (REG_CONTROL, REG_CR_GAIN, REG_TAP_STAGE):
                self.pending_writes.append((address, data))
                if address == REG_CONTROL and data & 1 and not self.frozen:
                    self.freeze(cycle)
            elif address in self.counters:
                self.pending_writes.append((address, 0))
            else:
                status = REFUSED_UNKNOWN
        elif opcode == OP_READ:
            value = self.read_register(address)
            if value is None:
                status = REFUSED_UNKNOWN
            else:
                result = value
        elif opcode == OP_TAP_WRITE:
            if not self.frozen or self.busy(cycle):
                status = REFUSED_BUSY
            else:
                tap = unpack_tap(self.registers[REG_TAP_STAGE] << 32 | data)
                self.taps_update[lane][index] = list(tap)
                self.taps_filter[lane][index] = list(tap)
                self.log(cycle, "tap_write", lane=lane, bin=index, word=pack_tap(tap))
        elif opcode == OP_TAP_READ:
            result = (self.tap_word(lane, index) >> (32 * half)) & 0xFFFFFFFF
        else:
            status = REFUSED_UNKNOWN

        if status != DONE:
            self.count(REG_REFUSED)
            self.log(cycle, "refused", opcode=opcode, status=status)
        return opcode << 60 | status << 56 | (word & 0x00FFFFFF00000000) | result

    def freeze(self, cycle):
        self.registers[REG_CONTROL] |= 1
        self.log(cycle, "freeze")
        if self.running is not None:
            self.stop(cycle, "freeze")
        if self.waiting is not None:
            self.drop(cycle, self.waiting, "freeze")
            self.waiting = None
        self.history_valid = [False] * HISTORY_BLOCKS
        self.history_on = False
        self.history_restart = False

    def apply_register_writes(self, cycle):
        for address, data in self.pending_writes:
            if address == REG_CONTROL:
                was_frozen = self.frozen
                self.registers[address] = data & 0x1F01
                if was_frozen and not self.frozen:
                    self.history_restart = True
                    self.log(cycle, "resume")
            elif address == REG_CR_GAIN:
                self.registers[address] = data & 0x1F1F
            elif address == REG_TAP_STAGE:
                self.registers[address] = data
            else:
                self.counters[address] = 0
        self.pending_writes = []

    # error bins

    def accept_error_word(self, cycle, word):
        index = self.error_word
        if bool(word.last) != (index == SLOTS - 1):
            self.count(REG_FRAMING)
            self.framing = True
            self.log(cycle, "framing", stream="ebin", word=index)
        self.error_word = (index + 1) % SLOTS

        if index == 0:
            self.admit(cycle, word.block & (TAGS - 1))
        block = self.error_block
        if not block.admitted:
            return

        # the even word waits for its odd partner and both are written as one pair
        if not index & 1:
            block.even_word = (word.x, word.y)
            return
        self.error_buffer[index >> 1] = (block.serial, block.even_word, (word.x, word.y))
        block.odd_cycles[index >> 1] = cycle
        update = self.running
        if (update is not None and update.error_block is not block
                and update.next_bin <= index - 1):
            self.stop(cycle, "overtaken")

    def admit(self, cycle, tag):
        self.error_serial += 1
        age = (self.block_count - tag) % TAGS
        history_block = self.block_count - age
        valid = self.history_valid[tag % HISTORY_BLOCKS]
        admitted = 1 <= age <= 3 and valid and not self.frozen
        block = ErrorBlock(self.error_serial, tag, history_block, admitted)
        self.error_block = block
        if not admitted:
            reason = "frozen" if self.frozen else "age" if not 1 <= age <= 3 else "history"
            self.drop(cycle, block, reason, age=age)
            return
        self.log(cycle, "admit", tag=tag, serial=block.serial, age=age)
        if self.waiting is not None:
            self.drop(cycle, self.waiting, "replaced")
        self.waiting = block

    # bins

    def accept_slot(self, cycle, bin_in, response):
        slot = self.slot
        block = self.block_count
        tag = block % TAGS
        if bool(bin_in.last) != (slot == SLOTS - 1):
            self.count(REG_FRAMING)
            self.framing = True
            self.log(cycle, "framing", stream="bin", slot=slot)

        x = (0, 0) if bin_in.cfg else tuple(bin_in.x)
        y = (0, 0) if bin_in.cfg else tuple(bin_in.y)

        if slot == 0:
            self.rotation = phase_rotation(self.loops[0].theta, self.loops[1].theta)
            self.rotations[block] = self.rotation
            if self.history_restart:
                self.history_on = True
                self.history_restart = False
        self.write_history(block, slot, x, y)

        self.advance_update(cycle, block, slot)

        if response is None:
            out_x = filter_lane(x, y, self.rotation, self.taps_filter[0][slot], False)
            out_y = filter_lane(y, x, self.rotation, self.taps_filter[1][slot], True)
            self.eq.append(EqWord(cycle, tag, 0, int(slot == SLOTS - 1), out_x, out_y))
        else:
            halves = [to_signed(response >> (16 * position), 16) for position in range(4)]
            self.eq.append(EqWord(cycle, tag, 1, int(slot == SLOTS - 1),
                                  (halves[0], halves[1]), (halves[2], halves[3])))

        self.slot = (slot + 1) % SLOTS
        if self.slot == 0:
            self.block_count += 1

    def write_history(self, block, slot, x, y):
        if not self.history_on:
            return
        storage = block % HISTORY_BLOCKS
        if slot == 0:
            self.history_valid[storage] = False
        self.history[storage][slot] = (x, y)
        self.history_owner[storage][slot] = block
        if slot == SLOTS - 1:
            self.history_valid[storage] = True

    # update sequencer

    def may_start(self, cycle):
        if self.running is not None:
            return False
        if self.last_step is None:
            return True
        if self.stopped_early:
            return cycle >= self.last_step + RESTART_GAP
        return cycle > self.last_step

    def advance_update(self, cycle, block, slot):
        # a waiting block ages from its admission, whether or not its word 0 is held
        waiting = self.waiting
        if waiting is not None and block - waiting.history_block >= 4:
            self.drop(cycle, waiting, "stale", age=block - waiting.history_block)
            self.waiting = waiting = None
        if waiting is not None and self.may_start(cycle):
            if waiting.held(0, cycle):
                if slot <= START_LIMIT:
                    storage = waiting.tag % HISTORY_BLOCKS
                    rotation = self.rotations[waiting.history_block]
                    self.running = Update(waiting, waiting.tag, waiting.history_block,
                                          block, rotation, self.mu)
                    self.waiting = None
                    self.log(cycle, "start", tag=waiting.tag, serial=waiting.serial,
                             slot=slot, mu=self.mu, rotation=rotation,
                             storage=storage)

        update = self.running
        if update is None:
            return
        index = update.next_bin
        lag = SLOTS * (block - update.first_block) + slot - index
        if lag > LAG_LIMIT:
            self.stop(cycle, "lag")
            return
        if not update.error_block.held(index, cycle):
            return
        self.issue_step(cycle, update, index, lag)

    def issue_step(self, cycle, update, index, lag):
        if index & 1:
            assert update.odd_word is not None
            error_x, error_y = update.odd_word
            update.odd_word = None
        else:
            serial, even, odd = self.error_buffer[index >> 1]
            assert serial == update.error_block.serial, "error pair overwritten before its step"
            (error_x, error_y), update.odd_word = even, odd
        storage = update.history_block % HISTORY_BLOCKS
        assert self.history_owner[storage][index] == update.history_block, \
            "history overwritten before its step"
        x, y = self.history[storage][index]
        for lane, error, own, other in ((0, error_x, x, y), (1, error_y, y, x)):
            old = self.taps_update[lane][index]
            new = update_lane(error, own, other, update.rotation, update.mu, old, lane == 1)
            self.taps_update[lane][index] = list(new)
            self.filter_queue.append((cycle + VISIBLE_CYCLES, lane, index, new))
        self.log(cycle, "step", tag=update.tag, bin=index, lag=lag)
        self.last_step = cycle
        update.next_bin += 1
        if update.next_bin == SLOTS:
            self.log(cycle, "end", tag=update.tag, serial=update.error_block.serial)
            self.running = None
            self.stopped_early = False

    # samples

    def accept_sample(self, cycle, sample):
        gain = self.registers[REG_CR_GAIN]
        kp, ki = gain & 31, (gain >> 8) & 31
        results = [loop.sample(cycle, y, kp, ki)
                   for loop, y in zip(self.loops, (sample.x, sample.y))]
        (z_x, k_x, e_x), (z_y, k_y, e_y) = results
        self.sym.append(Symbol(cycle, z_x, z_y, decision_bits(k_x), decision_bits(k_y)))
        self.err.append(Error(cycle, e_x, e_y))


def run(bins, samples, error_words, cycles=None, model=None):
    """Run the model over transfers given with their acceptance cycles."""
    model = model or Fde()
    streams = [sorted(stream, key=lambda item: item.cycle)
               for stream in (bins, samples, error_words)]
    last = max([stream[-1].cycle for stream in streams if stream] + [-1])
    end = last + 1 if cycles is None else cycles
    positions = [0, 0, 0]
    previous_sample = None
    while model.cycle < end:
        cycle = model.cycle
        current = []
        for number, stream in enumerate(streams):
            item = None
            if positions[number] < len(stream) and stream[positions[number]].cycle == cycle:
                item = stream[positions[number]]
                positions[number] += 1
                following = positions[number]
                assert following == len(stream) or stream[following].cycle > cycle, \
                    f"two transfers on one stream in cycle {cycle}"
            current.append(item)
        if current[1] is not None:
            assert previous_sample is None or cycle - previous_sample >= 3, "samples too close"
            previous_sample = cycle
        model.step(*current)
    return model
