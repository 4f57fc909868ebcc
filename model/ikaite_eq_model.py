from dataclasses import dataclass

# CONSTANTS
TAPS = 8
PLAN_ENTRIES = 256
BANKS = 4
BANK_WORDS = 256
SOSF_LENGTH = 270
COUNT_MAX = (1 << 20) - 1
COUNTER_MAX = 0xFFFF

RESET_INITIAL = 0
RESET_FE = 1
RESET_EQ = 2
RESET_BOTH = 3

REG_ID = 0x00
REG_STATUS = 0x01
REG_REF_AMP = 0x02
REG_SOSF_SEED = 0x03
REG_SCRAMBLER_INIT = 0x04
REG_PILOT_START = 0x05
REG_PILOT_PERIOD = 0x06
REG_PILOT_LENGTH = 0x07
REG_INIT_TAP = 0x08
REG_INIT_POWER = 0x09
REG_STROBES_REPLACED = 0x0A
REG_PACKETS_DROPPED = 0x0B
REG_PAIR_DROPS = 0x0C
REG_SWITCHES = 0x0D

# reset value and writable bits of every read-write register
WRITABLE = {
    REG_REF_AMP: (0x00002D41, 0x7FFF),
    REG_SOSF_SEED: (0x00004A3B, 0x7FFF),
    REG_SCRAMBLER_INIT: (0x00000001, 0x3FFFF),
    REG_PILOT_START: (0x000005FA, 0xFFFFF),
    REG_PILOT_PERIOD: (0x000005C4, 0xFFFF),
    REG_PILOT_LENGTH: (0x00000024, 0xFF),
    REG_INIT_TAP: (0x00034000, 0x7FFFF),
    REG_INIT_POWER: (0x000A0800, 0xFFFFF),
}
ID_VALUE = 0x1CA17E01

OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_PLAN_WRITE = 0x03
OP_PLAN_READ = 0x04
OP_BANK_WRITE = 0x05
OP_BANK_READ = 0x06
PACKET_LENGTH = {
    OP_REG_WRITE: 6,
    OP_REG_READ: 2,
    OP_PLAN_WRITE: 6,
    OP_PLAN_READ: 2,
    OP_BANK_WRITE: 11,
    OP_BANK_READ: 3,
}

STROBE_REPLACED = 0x1
STROBE_AFTER_KNOWN = 0x2
STROBE_IDLE_MEASURE = 0x4

# Outputs that may be lost when the next reset cuts a segment. The reset never comes before the last switch of
# the segment has been taken.
PREFIX_TAIL_SYMBOLS = 200


class Undetermined(Exception):
    pass


# ARITHMETIC
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_sample(raw):
    return saturate((signed(raw, 16) + 8) >> 4, 12)


def sample_power(sample):
    i, q = sample
    return min(0xFFFF, (i * i + q * q) >> 8)


def update_shift(power, step, floor):
    leading = max(floor, power.bit_length() - 1)
    return max(0, leading + step - 8)


def rounded_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def filter_output(taps, window):
    acc_i = 0
    acc_q = 0
    for (w_i, w_q), (x_i, x_q) in zip(taps, window):
        h_i = w_i >> 8
        h_q = w_q >> 8
        acc_i += h_i * x_i - h_q * x_q
        acc_q += h_i * x_q + h_q * x_i
    return saturate((acc_i + 512) >> 10, 16), saturate((acc_q + 512) >> 10, 16)


def pack_symbol(tuser, y):
    return (tuser << 32) | ((y[1] & 0xFFFF) << 16) | (y[0] & 0xFFFF)


# BANK WORDS
def pack_tap_word(taps, bank):
    word = 0
    for half in range(2):
        w_i, w_q = taps[2 * bank + half]
        word |= ((w_i >> 8) & 0xFFFF) << (32 * half)
        word |= ((w_q >> 8) & 0xFFFF) << (32 * half + 16)
    return word


def pack_power_word(taps, powers, bank):
    word = powers[2 * bank] | (powers[2 * bank + 1] << 16)
    for half in range(2):
        w_i, w_q = taps[2 * bank + half]
        word |= (w_i & 0xFF) << (32 + 16 * half)
        word |= (w_q & 0xFF) << (40 + 16 * half)
    return word


def unpack_context(tap_words, power_words):
    taps = []
    powers = []
    for bank in range(BANKS):
        tap_word = tap_words[bank]
        power_word = power_words[bank]
        for half in range(2):
            high_i = (tap_word >> (32 * half)) & 0xFFFF
            high_q = (tap_word >> (32 * half + 16)) & 0xFFFF
            low_i = (power_word >> (32 + 16 * half)) & 0xFF
            low_q = (power_word >> (40 + 16 * half)) & 0xFF
            taps.append((signed(high_i << 8 | low_i, 24), signed(high_q << 8 | low_q, 24)))
            powers.append((power_word >> (16 * half)) & 0xFFFF)
    return taps, powers


# PLAN ENTRY
@dataclass
class PlanEntry:
    context: int
    step: int
    avg: int
    train: bool
    fresh: bool

    @classmethod
    def decode(cls, word):
        return cls(word & 0x7F, (word >> 8) & 0xF, (word >> 12) & 0xF, bool(word >> 16 & 1), bool(word >> 17 & 1))

    def encode(self, spare=0):
        fields = self.context | self.step << 8 | self.avg << 12 | self.train << 16 | self.fresh << 17
        return (spare & 0xFFFC0080) | fields


# REFERENCE GENERATOR
class Reference:
    def __init__(self, registers):
        self.registers = registers
        self.aligned = False
        self.count = 0
        self.sosf = 0
        self.scrambler_x = 0
        self.scrambler_y = 0
        self.armed = False
        self.period_left = 0
        self.length_left = 0
        self.pilot = False

    def flush(self):
        self.aligned = False

    # The schedule runs on two counters loaded at each field start, so a register written during traffic takes
    # effect at the next field start. With constant registers it gives the same fields as is_pilot.
    def _schedule(self, marker):
        start = self.registers[REG_PILOT_START]
        period = self.registers[REG_PILOT_PERIOD]
        length = self.registers[REG_PILOT_LENGTH]
        armed = self.armed and not marker
        field_start = self.count == start or (armed and self.period_left == 0)
        if period == 0:
            self.pilot = False
        elif field_start:
            self.pilot = length != 0
        else:
            self.pilot = armed and self.length_left != 0
        self.armed = armed or field_start
        if field_start:
            self.period_left = (period - 1) & 0xFFFF
            self.length_left = max(0, length - 1)
        else:
            self.period_left = (self.period_left - 1) & 0xFFFF
            self.length_left = max(0, self.length_left - 1)

    def is_pilot(self, count):
        start = self.registers[REG_PILOT_START]
        period = self.registers[REG_PILOT_PERIOD]
        length = self.registers[REG_PILOT_LENGTH]
        return count >= start and period != 0 and (count - start) % period < length

    def next_symbol(self, marker):
        """Returns (known, first SOSF symbol, reference) for the next symbol."""
        saturated = self.aligned and not marker and self.count == COUNT_MAX
        if marker:
            self.aligned = True
            self.count = 0
            self.sosf = self.registers[REG_SOSF_SEED]
        elif self.aligned:
            self.count = min(COUNT_MAX, self.count + 1)
        if not self.aligned:
            return False, False, None
        if not saturated:
            self._schedule(marker)

        amplitude = self.registers[REG_REF_AMP]
        count = self.count
        if count < SOSF_LENGTH:
            bit = (self.sosf >> 14 ^ self.sosf >> 13) & 1
            self.sosf = ((self.sosf << 1) | bit) & 0x7FFF
            sign = -1 if bit else 1
            if count % 2 == 0:
                reference = (sign * amplitude, sign * amplitude)
            else:
                reference = (-sign * amplitude, sign * amplitude)
            return True, count == 0, reference

        if count == SOSF_LENGTH:
            self.scrambler_x = self.registers[REG_SCRAMBLER_INIT]
            self.scrambler_y = 0x3FFFF
        x = self.scrambler_x
        y = self.scrambler_y
        zb = (x ^ y) & 1
        za = (x >> 4 ^ x >> 6 ^ x >> 15) & 1
        for bit in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15):
            za ^= y >> bit & 1
        rotation = 2 * za + zb
        self.scrambler_x = (x >> 1) | (((x ^ x >> 7) & 1) << 17)
        self.scrambler_y = (y >> 1) | (((y ^ y >> 5 ^ y >> 7 ^ y >> 10) & 1) << 17)
        if not self.pilot:
            return False, False, None
        pilot = [(1, 1), (-1, 1), (-1, -1), (1, -1)][rotation]
        return True, False, (pilot[0] * amplitude, pilot[1] * amplitude)


def scrambler_sequence(init, length):
    """R values of the pilot scrambler from symbol 270 on, known or not."""
    registers = {REG_PILOT_START: 0, REG_PILOT_PERIOD: 1, REG_PILOT_LENGTH: 1,
                 REG_REF_AMP: 1, REG_SOSF_SEED: 0, REG_SCRAMBLER_INIT: init}
    reference = Reference(registers)
    reference.next_symbol(True)
    for _ in range(SOSF_LENGTH - 1):
        reference.next_symbol(False)
    rotations = {(1, 1): 0, (-1, 1): 1, (-1, -1): 2, (1, -1): 3}
    return [rotations[reference.next_symbol(False)[2]] for _ in range(length)]


# SYMBOL RECORD
@dataclass
class Symbol:
    number: int
    first_sample: int
    tuser: int
    output: tuple
    known: bool
    reference: tuple = None
    error: tuple = None
    updates: bool = False
    dropped: bool = False
    determined: bool = True

    @property
    def word(self):
        return pack_symbol(self.tuser, self.output)


@dataclass
class Update:
    symbol: Symbol
    error: tuple
    window: list
    powers: list
    step: int
    avg: int
    floors: tuple = None                  # values of F that the update may take, when F changed while it was pending


@dataclass
class Switch:
    position: int
    slot: int
    entry: PlanEntry = None
    first_symbol: int = None
    replaced: int = 0                     # earlier strobes that this one replaced
    rule: str = None                      # load rule: fresh, kept or restored
    before: int = None                    # {SWITCHES, STATUS} just before and just after the load
    after: int = None


# MODEL
class IkaiteEq:
    def __init__(self):
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.plan = [None] * PLAN_ENTRIES
        self.undetermined_words = set()
        self.reset(RESET_INITIAL)

    # RESETS
    def reset(self, kind):
        if kind in (RESET_INITIAL, RESET_EQ, RESET_BOTH):
            self.registers = {address: value for address, (value, _) in WRITABLE.items()}
            self.strobes_replaced = 0
            self.packets_dropped = 0
            self.pair_drops = 0
            self.pair_drops_determined = True
            self.switches = 0
            self.packet = []
            self.taps = [(0, 0)] * TAPS
            self.powers = [0] * TAPS
            self.taps_determined = True
            self.live_context = 0
            self.live_valid = False
            self.live_slot = None
            self.dwell_entry = PlanEntry(0, 0, 0, False, False)
            self.dwell_symbols = 0
            self.reference = Reference(self.registers)
            self.carried = None
        elif self.carried is not None:
            # A switch still pending when the flush reaches the engine loads at the first symbol of the new stream.
            self.carried.position = 0
        self._flush()

    def _flush(self):
        self.sample_count = 0
        self.open_pair = None
        self.regressor = [(0, 0)] * TAPS
        self.pending = []
        self.reference.flush()
        self.symbol_count = 0

    def cut(self, symbols):
        """Marks what a reset that cuts the last outputs of the segment leaves undetermined."""
        tail = max(0, len(symbols) - PREFIX_TAIL_SYMBOLS)
        switches = [symbol.number for symbol in symbols if symbol.tuser & 4]
        if switches and len(symbols) - switches[-1] < 16:
            raise AssertionError("last switch too close to the end of a cut segment")

        # An update commits a few cycles after the output of its symbol's third successor, so a margin of
        # four more symbols is kept.
        for symbol in symbols[max(0, tail - 8):len(symbols) - 3]:
            if symbol.updates and not symbol.dropped:
                self.taps_determined = False

        first_cut_sample = symbols[tail - 2].first_sample if tail >= 2 else 0
        if any(index >= first_cut_sample for index in self.drop_indices):
            self.pair_drops_determined = False

    # CUT BY fe_rst_n ALONE
    # Entry k of cut_states is what the live taps hold when the flush comes after k symbols of the segment were
    # delivered: the updates of symbols up to k - 4, and no later one.
    def _cut_state(self):
        return tuple(self.taps), tuple(self.powers), min(self.dwell_symbols, 3), self.taps_determined

    def resume(self, state):
        taps, powers, dwell_symbols, determined = state
        self.taps = list(taps)
        self.powers = list(powers)
        self.dwell_symbols = dwell_symbols
        self.taps_determined = determined

    # CONFIGURATION
    def configure(self, words):
        answers = []
        for word in words:
            self.packet.append(word & 0xFF)
            if word >> 8 & 1:
                answers += self._packet(self.packet)
                self.packet = []
        return answers

    def _packet(self, packet):
        opcode = packet[0]
        if PACKET_LENGTH.get(opcode) != len(packet):
            self.packets_dropped = min(COUNTER_MAX, self.packets_dropped + 1)
            return []
        if opcode == OP_REG_WRITE:
            self.write_register(packet[1], int.from_bytes(bytes(packet[2:6]), "big"))
            return []
        if opcode == OP_REG_READ:
            data = self.read_register(packet[1])
            return self._answer(packet[:2], data, 4)
        if opcode == OP_PLAN_WRITE:
            self.plan[packet[1]] = int.from_bytes(bytes(packet[2:6]), "big")
            return []
        if opcode == OP_PLAN_READ:
            data = self.plan[packet[1]]
            if data is None:
                raise Undetermined(f"plan entry {packet[1]} never written")
            return self._answer(packet[:2], data, 4)
        bank = packet[1] & 3
        word = packet[2]
        if opcode == OP_BANK_WRITE:
            self.banks[bank][word] = int.from_bytes(bytes(packet[3:11]), "big")
            self.undetermined_words.discard((bank, word))
            return []
        data = self.banks[bank][word]
        if data is None or (bank, word) in self.undetermined_words:
            raise Undetermined(f"bank {bank} word {word} not determined")
        return self._answer(packet[:3], data, 8)

    @staticmethod
    def _answer(head, data, size):
        payload = list(head) + list(data.to_bytes(size, "big"))
        return [(index == len(payload) - 1, byte) for index, byte in enumerate(payload)]

    def write_register(self, address, data):
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address][1]

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            # Packets are only handled between segments, where only a switch cut by fe_rst_n can be pending.
            slot = self.live_slot or 0
            pending = self.carried is not None
            return self.live_context | self.live_valid << 7 | self.reference.aligned << 8 | pending << 9 | slot << 10
        if address in WRITABLE:
            return self.registers[address]
        if address == REG_STROBES_REPLACED:
            return self.strobes_replaced
        if address == REG_PACKETS_DROPPED:
            return self.packets_dropped
        if address == REG_PAIR_DROPS:
            if not self.pair_drops_determined:
                raise Undetermined("PAIR_DROPS depends on where the segment was cut")
            return self.pair_drops
        if address == REG_SWITCHES:
            return self.switches
        return 0

    def switch_state(self):
        return self.switches << 18 | self.read_register(REG_STATUS)

    # INITIAL VALUES
    def initial_context(self):
        init_tap = self.registers[REG_INIT_TAP]
        taps = [(0, 0)] * TAPS
        taps[init_tap >> 16 & 7] = (signed(init_tap & 0xFFFF, 16) << 8, 0)
        return taps, [self.registers[REG_INIT_POWER] & 0xFFFF] * TAPS

    # DWELL SWITCH
    def _switch(self, switch):
        entry = switch.entry
        context = entry.context

        # The new context is read at the strobe, before the old one is saved.
        words = [(bank, 2 * context + half) for bank in range(BANKS) for half in range(2)]
        values = [self.banks[bank][word] for bank, word in words]
        stored_determined = not any(word in self.undetermined_words for word in words)

        # save
        if self.live_valid:
            for bank in range(BANKS):
                for word, value in ((2 * self.live_context, pack_tap_word(self.taps, bank)),
                                    (2 * self.live_context + 1, pack_power_word(self.taps, self.powers, bank))):
                    self.banks[bank][word] = value
                    if self.taps_determined:
                        self.undetermined_words.discard((bank, word))
                    else:
                        self.undetermined_words.add((bank, word))

        # restore
        if entry.fresh:
            switch.rule = "fresh"
            self.taps, self.powers = self.initial_context()
            self.taps_determined = True
        elif self.live_valid and context == self.live_context:
            switch.rule = "kept"
        else:
            switch.rule = "restored"
            if None in values:
                raise Undetermined(f"context {context} restored from never-written bank words")
            self.taps_determined = stored_determined
            self.taps, self.powers = unpack_context(values[0::2], values[1::2])

        self.live_context = context
        self.live_valid = True
        self.live_slot = switch.slot
        self.switches = min(COUNTER_MAX, self.switches + 1)
        self.dwell_entry = entry
        self.dwell_symbols = 0

    # UPDATE
    def _commit(self, update):
        error_i, error_q = update.error
        floor = self.registers[REG_INIT_POWER] >> 16 & 0xF
        taps = []
        powers = []
        for (w_i, w_q), (x_i, x_q), power, sample_power_value in zip(self.taps, update.window, self.powers,
                                                                      update.powers):
            g_i = error_i * x_i + error_q * x_q
            g_q = error_q * x_i - error_i * x_q
            shift = update_shift(power, update.step, floor)
            if update.floors and len({update_shift(power, update.step, value) for value in update.floors}) > 1:
                raise Undetermined(f"update of symbol {update.symbol.number} depends on when F was written")
            if update.floors:
                shift = update_shift(power, update.step, update.floors[0])
            taps.append((saturate(w_i + rounded_shift(g_i, shift), 24),
                         saturate(w_q + rounded_shift(g_q, shift), 24)))
            powers.append(power + ((sample_power_value - power) >> update.avg))
        self.taps = taps
        self.powers = powers

    def _commit_through(self, last):
        while self.pending and self.pending[0].symbol.number <= last:
            self._commit(self.pending.pop(0))

    # SAMPLES AND SYMBOLS
    # PACKETS DURING TRAFFIC
    def _traffic(self, words):
        """Applies packets between two symbols, with the symbols before them all filtered."""
        floor = self.registers[REG_INIT_POWER] >> 16 & 0xF
        self.traffic_answers += self.configure(words)
        new_floor = self.registers[REG_INIT_POWER] >> 16 & 0xF
        if new_floor == floor:
            return

        # An update takes F while its products are formed, in the slots of its symbol's second and third
        # successors. The one whose products straddle the write may take either value, tap by tap.
        for update in self.pending:
            age = self.symbol_count - update.symbol.number
            if update.floors is None and age >= 4:
                update.floors = (floor,)
            elif update.floors is None and age == 3:
                update.floors = (floor, new_floor)

    def run(self, samples, strobes, packets=(), cut_pending=False):
        """Feeds one segment's samples and strobes; returns the output symbols. With cut_pending the last strobe's
        switch may still be pending at the end, for a reset to cut."""
        self.traffic_answers = []
        packets = list(packets)
        switches = []
        self.strobe_switches = []
        replaced = 0
        for word in strobes:
            flags = word >> 28 & 0xF
            if flags & STROBE_REPLACED:
                replaced += 1
                self.strobe_switches.append(None)
                continue
            switches.append(Switch(word & 0xFFFFF, word >> 20 & 0xFF, replaced=replaced))
            self.strobe_switches.append(switches[-1])
            replaced = 0
        positions = [switch.position for switch in switches]
        if positions != sorted(positions):
            raise AssertionError("strobe positions out of order")

        self.drop_indices = []
        self.cut_states = []
        symbols = []
        waiting = list(switches)
        self.carried_load = None
        carried = self.carried
        if carried is not None:
            waiting.insert(0, carried)
            self.carried = None
        for word in samples:
            while packets and packets[0][0] == self.sample_count:
                self._traffic(packets.pop(0)[1])
            index = self.sample_count
            self.sample_count += 1
            tuser = word >> 32 & 3
            sample = (round_sample(word), round_sample(word >> 16))
            if tuser & 1:
                if self.open_pair is not None:
                    self._drop(self.open_pair[0])
                self.open_pair = (index, sample, bool(tuser & 2))
                continue
            if self.open_pair is None:
                self._drop(index)
                continue
            first_index, first_sample, marker = self.open_pair
            self.open_pair = None
            self.regressor = [sample, first_sample] + self.regressor[:TAPS - 2]
            switch = None
            if waiting and waiting[0].position <= first_index:
                switch = waiting.pop(0)
                if waiting and waiting[0].position <= first_index + 1:
                    raise AssertionError("strobe issued before the previous switch's first pair was written")
            symbols.append(self._symbol(first_index, marker, switch))
            if switch is not None and switch is carried:
                self.carried_load = (switch.before, switch.after)

        if cut_pending and len(waiting) == 1 and switches and waiting[0] is switches[-1]:
            self.carried = waiting.pop()
        if waiting:
            raise AssertionError(f"switch at position {waiting[0].position} not reached in the segment")
        if packets:
            raise AssertionError(f"packets at position {packets[0][0]} not reached in the segment")
        self._commit_through(self.symbol_count - 4)
        self.cut_states.append(self._cut_state())
        for update in self.pending:
            update.symbol.dropped = True
        self.pending = []
        return symbols

    def strobe_states(self):
        """{SWITCHES, STATUS} before and after the load of each strobe of the last segment. A replaced strobe
        loads nothing, so the state before the switch that replaces it, the next strobe, holds throughout."""
        states = []
        for index, switch in enumerate(self.strobe_switches):
            if switch is None:
                before = self.strobe_switches[index + 1].before
                states.append((before, before))
            else:
                states.append((switch.before, switch.after))
        return states

    def _drop(self, index):
        self.pair_drops = min(COUNTER_MAX, self.pair_drops + 1)
        self.drop_indices.append(index)

    def _symbol(self, first_sample, marker, switch):
        number = self.symbol_count
        self.symbol_count += 1
        self._commit_through(number - 4)
        self.cut_states.append(self._cut_state())

        tuser = 0
        if switch is not None:
            # Strobes that this one replaced are counted by now, which is all that a read during traffic can tell.
            self.strobes_replaced = min(COUNTER_MAX, self.strobes_replaced + switch.replaced)
            for update in self.pending:
                update.symbol.dropped = True
            self.pending = []
            word = self.plan[switch.slot]
            if word is None:
                raise Undetermined(f"strobe to plan entry {switch.slot}, never written")
            switch.entry = PlanEntry.decode(word)
            switch.first_symbol = number
            switch.before = self.switch_state()
            self._switch(switch)
            switch.after = self.switch_state()
            tuser |= 4

        known, first, reference = self.reference.next_symbol(marker)
        tuser |= known | first << 1
        window = list(self.regressor)
        output = filter_output(self.taps, window)
        symbol = Symbol(number, first_sample, tuser, output, known, reference, determined=self.taps_determined)

        if known:
            symbol.error = (saturate(reference[0] - output[0], 16), saturate(reference[1] - output[1], 16))
            if self.live_valid and self.dwell_entry.train and self.dwell_symbols >= 3:
                symbol.updates = True
                self.pending.append(Update(symbol, symbol.error, window, [sample_power(x) for x in window],
                                           self.dwell_entry.step, self.dwell_entry.avg))
        self.dwell_symbols += 1
        return symbol
