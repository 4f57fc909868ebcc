#!/usr/bin/env python3
import copy
import math
import os
import random
import shutil
import sys

from ikaite_eq_model import (
    BANKS, OP_BANK_READ, OP_BANK_WRITE, OP_PLAN_READ, OP_PLAN_WRITE, OP_REG_READ, OP_REG_WRITE, REG_ID, REG_INIT_POWER,
    REG_INIT_TAP, REG_PACKETS_DROPPED, REG_PAIR_DROPS, REG_PILOT_LENGTH, REG_PILOT_PERIOD, REG_PILOT_START,
    REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, REG_STATUS, REG_STROBES_REPLACED, REG_SWITCHES, RESET_BOTH,
    RESET_EQ, RESET_FE, RESET_INITIAL, STROBE_AFTER_KNOWN, STROBE_IDLE_MEASURE, STROBE_REPLACED, TAPS, WRITABLE,
    IkaiteEq, PlanEntry, Reference, Undetermined, pack_power_word, pack_tap_word, saturate)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

MODE_FLUSH_STROBE = {2: 0x04, 7: 0x08}       # the first strobe is sampled at this clk_eq edge after fe_rst_n falls
MODE_PREFIX = 0x20
MODE_COUNTED = 0x40                          # expect holds one continuation per count of delivered old symbols
MODE_PENDING = 0x80                          # the last strobe's switch is still pending at the cut
CUT_WINDOW = 72                              # old symbols at most undelivered when the testbench cuts
PENDING_WINDOW = 136                         # the same after a pending switch's backlog of 224 samples
STROBE_DRAINED = 0x8                         # placed once the FIFO and the engine are empty
FREE_CONTEXTS = range(0x60, 0x80)            # left to the testbench in run config
FREE_ENTRIES = range(0xC0, 0x100)


# RANDOM NUMBERS
class Source:
    """Draws only through Random.random(), whose sequence Python keeps stable across versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def chance(self, probability):
        return self.generator.random() < probability

    def pick(self, values):
        values = list(values)
        return values[self.integer(0, len(values) - 1)]

    def shuffled(self, values):
        values = list(values)
        for index in range(len(values) - 1, 0, -1):
            other = self.integer(0, index)
            values[index], values[other] = values[other], values[index]
        return values

    def gaussian(self, sigma):
        # Irwin-Hall sum of twelve uniform draws, scaled in integers
        total = sum(self.integer(0, 4095) for _ in range(12)) - 12 * 2048
        return (total * sigma) >> 12


# PACKETS
def packet(*values, last=True):
    return [value & 0xFF for value in values[:-1]] + [(values[-1] & 0xFF) | (0x100 if last else 0)]


def reg_write(address, value):
    return packet(OP_REG_WRITE, address, *value.to_bytes(4, "big"))


def reg_read(address):
    return packet(OP_REG_READ, address)


def plan_write(entry, value):
    return packet(OP_PLAN_WRITE, entry, *value.to_bytes(4, "big"))


def plan_read(entry):
    return packet(OP_PLAN_READ, entry)


def bank_write(bank, word, value):
    return packet(OP_BANK_WRITE, bank, word, *value.to_bytes(8, "big"))


def bank_read(bank, word):
    return packet(OP_BANK_READ, bank, word)


def context_write(context, taps, powers):
    words = []
    for bank in range(BANKS):
        words += bank_write(bank, 2 * context, pack_tap_word(taps, bank))
        words += bank_write(bank, 2 * context + 1, pack_power_word(taps, powers, bank))
    return words


def context_read(context, bank_byte=0):
    words = []
    for bank in range(BANKS):
        words += bank_read(bank | bank_byte, 2 * context) + bank_read(bank | bank_byte, 2 * context + 1)
    return words


def entry_word(context, step=3, avg=4, train=True, fresh=False, spare=0):
    return PlanEntry(context, step, avg, train, fresh).encode(spare)


def random_context(source):
    taps = [(source.integer(-0x20000, 0x20000), source.integer(-0x20000, 0x20000)) for _ in range(TAPS)]
    main = source.integer(2, 4)
    taps[main] = (source.integer(0x300000, 0x480000), source.integer(-0x100000, 0x100000))
    return taps, [source.integer(0x200, 0x1800) for _ in range(TAPS)]


# SIGNAL
class Channel:
    """Half-symbol-spaced multipath channel after a triangular pulse, in Q24."""

    def __init__(self, source, echoes=3, echo_level=1000, noise=250):
        main_q = source.pick([-1, 1]) * source.integer(1400, 2900)
        self.paths = {0: (math.isqrt(4096 * 4096 - main_q * main_q), main_q)}
        for delay in source.shuffled([-1, 1, 2, 3])[:echoes]:
            level = echo_level if delay > 0 else echo_level // 2
            self.paths[delay] = (source.integer(-level, level), source.integer(-level, level))
        self.noise = noise
        self.response = {}
        for delay, (re, im) in self.paths.items():
            for offset, weight in ((-1, 2048), (0, 4096), (1, 2048)):
                old = self.response.get(delay + offset, (0, 0))
                self.response[delay + offset] = (old[0] + re * weight, old[1] + im * weight)

    def receive(self, source, symbols):
        """Samples of the symbols, with symbol m centred on sample 2m - 2 so that tap 3 sees it."""
        samples = []
        for label in range(2 * len(symbols)):
            acc_i = 0
            acc_q = 0
            for offset, (c_i, c_q) in self.response.items():
                position = label + 2 - offset
                if position % 2:
                    continue
                a_i, a_q = symbols[position // 2] if 0 <= position // 2 < len(symbols) else (0, 0)
                acc_i += a_i * c_i - a_q * c_q
                acc_q += a_i * c_q + a_q * c_i
            sample_i = saturate(((acc_i + (1 << 23)) >> 24) + source.gaussian(self.noise), 16)
            sample_q = saturate(((acc_q + (1 << 23)) >> 24) + source.gaussian(self.noise), 16)
            samples.append(((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF))
        return samples


def data_symbol(source, amplitude, modulation):
    if modulation == "8psk":
        radius = (amplitude * 46341 + 16384) >> 15
        return source.pick([(radius, 0), (amplitude, amplitude), (0, radius), (-amplitude, amplitude),
                            (-radius, 0), (-amplitude, -amplitude), (0, -radius), (amplitude, -amplitude)])
    return (source.pick([amplitude, -amplitude]), source.pick([amplitude, -amplitude]))


# SEGMENTS
class Segment:
    def __init__(self, run, reset, setup, answers):
        self.run = run
        self.reset = reset
        self.setup = setup
        self.answers = answers
        self.samples = []
        self.strobes = []
        self.reference = Reference(dict(run.model.registers))
        self.last_known = False
        self.packets = []
        self.flush_strobe = None

    def configure(self, words, quiet, at=None):
        """Packets sent once the samples so far, or those before sample at, are accepted. For quiet ones the
        testbench first stops the stream and waits until the engine is empty, and resumes once they are done."""
        position = len(self.samples) if at is None else at
        assert not self.packets or self.packets[-1][0] <= position, "packet groups out of order"
        self.packets.append((position, quiet, list(words)))
        self.reference.registers.update(register_values(words))

    def strobe(self, slot, flags=0, replaced_slot=None):
        position = len(self.samples)
        if replaced_slot is not None:
            self.strobes.append(STROBE_REPLACED << 28 | replaced_slot << 20 | position)
        self.strobes.append(flags << 28 | slot << 20 | position)

    def symbols(self, channel, count, markers=(), modulation="qpsk", junk=0.0, stray_marker=0.0):
        """Appends count symbols sent through the channel, with an SOSF marker on each symbol in markers."""
        source = self.run.source
        amplitude = self.run.model.registers[REG_REF_AMP]
        transmitted = [data_symbol(source, amplitude, modulation) for _ in range(2)]
        flags = []
        for index in range(count):
            known, _, reference = self.reference.next_symbol(index in markers)
            transmitted.append(reference if known else data_symbol(source, amplitude, modulation))
            flags.append(index in markers)
            self.last_known = known
        transmitted += [data_symbol(source, amplitude, modulation) for _ in range(3)]
        waveform = channel.receive(source, transmitted)[4:4 + 2 * count]

        # A discarded sample never enters the regressor, so junk between pairs leaves the symbols intact.
        for index in range(count):
            if junk and source.chance(junk):
                self.samples.append(source.pick([0, 1, 2]) << 32 | source.integer(0, 0xFFFFFFFF))
            self.samples.append((1 | flags[index] << 1) << 32 | waveform[2 * index])
            second_user = 2 if stray_marker and source.chance(stray_marker) else 0
            self.samples.append(second_user << 32 | waveform[2 * index + 1])

    # The strobe comes while fe_rst_n flushes the engine, before the new stream's first sample.
    def strobe_in_flush(self, slot, edge):
        assert self.reset == RESET_FE and not self.samples and edge in MODE_FLUSH_STROBE
        self.flush_strobe = edge
        self.strobe(slot)

    def dwell(self, slot, channel, count, marker_at=None, flags=0, replaced_slot=None, **options):
        self.strobe(slot, flags, replaced_slot)
        markers = () if marker_at is None else (marker_at,)
        self.symbols(channel, count, markers, **options)


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.source = Source(seed)
        self.model = IkaiteEq()
        self.segments = []
        self.previous = None
        self.channels = {}
        self.notes = []

    def channel(self, context, **options):
        if context not in self.channels:
            self.channels[context] = Channel(self.source, **options)
        return self.channels[context]

    def begin(self, reset=RESET_INITIAL, setup=()):
        if self.segments:
            assert reset != RESET_INITIAL
            assert reset == RESET_FE or not self.previous["pending"], "pending switch dropped by eq_rst_n"
            if self.previous["prefix"]:
                self.model.cut(self.previous["symbols"])
                if reset == RESET_FE:
                    assert not written_registers(setup), "register written while cut symbols may be in flight"
            self.model.reset(reset)
        else:
            assert reset == RESET_INITIAL
        setup = list(setup)
        answers = self.model.configure(setup)
        segment = Segment(self, reset, setup, answers)
        segment.after_switch = bool(self.segments) and self.previous["prefix"] and reset == RESET_FE
        segment.branches = self.branches(reset, setup) if segment.after_switch else None
        return segment

    # After fe_rst_n alone the live taps depend on how many symbols of the cut segment were delivered, so the
    # segment is modelled once for every distinct state that a count in the window leaves.
    def branches(self, reset, setup):
        states = self.previous["states"]
        branches = {}
        for count in self.previous["window"]:
            state = states[count]
            if state not in branches:
                model = copy.deepcopy(self.model)
                model.resume(state)
                branches[state] = (model, [])
            branches[state][1].append(count)
        return list(branches.values())

    # A strobe after the last sample of a cut segment is still pending when fe_rst_n falls.
    def end(self, segment, prefix=False):
        pending = prefix and bool(segment.strobes) and segment.strobes[-1] & 0xFFFFF == len(segment.samples)
        mode = segment.reset | (MODE_PREFIX if prefix else 0) | (MODE_PENDING if pending else 0)
        mode |= MODE_FLUSH_STROBE.get(segment.flush_strobe, 0)
        counts = []
        if segment.branches:
            assert not segment.packets, "traffic packets in a segment after fe_rst_n alone"
            assert not pending, "pending switch cut in a segment after fe_rst_n alone"
            symbols, written = self.end_branches(segment, counts)
            mode |= MODE_COUNTED
        else:
            symbols = self.model.run(segment.samples, segment.strobes,
                                     [(position, words) for position, _, words in segment.packets], pending)
            segment.answers = segment.answers + self.model.traffic_answers
            written = None
        assert self.model.carried is not None or not pending, "pending switch reached before the cut"
        assert all(symbol.determined for symbol in symbols), "output depends on undetermined taps"
        if prefix:
            copy.deepcopy(self.model).cut(symbols)
        self.segments.append({"mode": mode, "setup": segment.setup, "answers": segment.answers,
                              "samples": segment.samples, "strobes": segment.strobes, "symbols": symbols,
                              "counts": counts, "variants": written, "traffic": traffic_words(segment.packets),
                              "states": self.model.strobe_states()})

        # The read-back state of a switch cut while pending is known once it has loaded.
        if self.previous and self.previous["pending"]:
            self.segments[-2]["states"][-1] = self.model.carried_load
        self.previous = {"prefix": prefix, "pending": pending, "symbols": symbols, "states": self.model.cut_states,
                         "window": cut_window(symbols, segment.strobes[-1] if pending else None)}
        return symbols

    def end_branches(self, segment, counts):
        variants = []
        outcomes = []
        for model, branch_counts in segment.branches:
            symbols = model.run(list(segment.samples), list(segment.strobes))
            model.last_symbols = symbols
            assert all(symbol.determined for symbol in symbols), "output depends on undetermined taps"
            words = [symbol.word for symbol in symbols]
            if words not in [variant[0] for variant in variants]:
                variants.append((words, symbols))
            index = [variant[0] for variant in variants].index(words)
            counts += [(count, index) for count in branch_counts]
            outcomes.append(model)
        counts.sort()

        # The state left behind may not depend on the count, except in bank words, which are marked.
        kept = max(segment.branches, key=lambda branch: max(branch[1]))[0]
        for model in outcomes:
            assert live_state(model) == live_state(kept), "live taps depend on the count of delivered symbols"
            for bank in range(BANKS):
                for word in range(len(kept.banks[bank])):
                    if model.banks[bank][word] != kept.banks[bank][word] or (bank, word) in model.undetermined_words:
                        kept.undetermined_words.add((bank, word))
        self.model = kept
        kept_words = [symbol.word for symbol in kept.last_symbols]
        symbols = next(variant[1] for variant in variants if variant[0] == kept_words)
        return symbols, [variant[1] for variant in variants]

    def attempt(self, build, tries=50):
        """Builds a random segment again until the model can tell every compared output and answer."""
        for _ in range(tries):
            saved = (copy.deepcopy(self.model), list(self.segments), self.previous)
            try:
                return build()
            except Exception as error:
                if not isinstance(error, (AssertionError, Undetermined)):
                    raise
                self.model, self.segments, self.previous = saved
        raise AssertionError(f"{self.name}: no valid segment in {tries} tries")

    def files(self):
        """Text of every case file of the run, by path under tests/cases."""
        files = {}
        for number, segment in enumerate(self.segments):
            folder = os.path.join(self.name, f"seg{number}")
            files[os.path.join(folder, "mode.hex")] = hex_text([segment["mode"]], 8)
            files[os.path.join(folder, "setup.hex")] = hex_text(segment["setup"], 9)
            files[os.path.join(folder, "answers.hex")] = hex_text(
                [last << 8 | byte for last, byte in segment["answers"]], 9)
            files[os.path.join(folder, "samples.hex")] = hex_text(segment["samples"], 34)
            files[os.path.join(folder, "strobes.hex")] = hex_text(segment["strobes"], 32)
            if segment["strobes"]:
                assert all(None not in pair for pair in segment["states"]), "pending switch never loaded"
                files[os.path.join(folder, "states.hex")] = hex_text(
                    [state for pair in segment["states"] for state in pair], 34)
            if segment["counts"]:
                expect, head = continuations(segment["variants"])
                files[os.path.join(folder, "counts.hex")] = hex_text(
                    [len(segment["symbols"]) << 16 | head] + [count << 16 | variant
                                                                 for count, variant in segment["counts"]], 36)
                files[os.path.join(folder, "expect.hex")] = hex_text(expect, 35)
                continue
            files[os.path.join(folder, "expect.hex")] = hex_text([symbol.word for symbol in segment["symbols"]], 35)
            if segment["traffic"]:
                files[os.path.join(folder, "traffic.hex")] = hex_text(segment["traffic"], 30)
        return files

    def write(self):
        shutil.rmtree(os.path.join(CASES, self.name), ignore_errors=True)
        for path, text in self.files().items():
            os.makedirs(os.path.dirname(os.path.join(CASES, path)), exist_ok=True)
            with open(os.path.join(CASES, path), "w") as handle:
                handle.write(text)


def cut_window(symbols, pending=None):
    """Counts of delivered symbols that a later cut can leave: the last switch has been delivered. Before a
    pending switch's drained strobe, every symbol has been delivered."""
    switches = [symbol.number for symbol in symbols if symbol.tuser & 4]
    low = max(len(symbols) - CUT_WINDOW, switches[-1] + 1 if switches else 0)
    if pending is not None and pending >> 28 & STROBE_DRAINED:
        low = len(symbols)
    elif pending is not None:
        low = max(len(symbols) - PENDING_WINDOW, switches[-1] + 1 if switches else 0)
    return range(low, len(symbols) + 1)


def continuations(variants):
    """Variant 0 whole, then the head of every other variant up to the last symbol where any differs."""
    words = [[symbol.word for symbol in variant] for variant in variants]
    length = len(words[0])
    assert all(len(variant) == length for variant in words)
    head = max([index + 1 for variant in words[1:] for index in range(length) if variant[index] != words[0][index]],
               default=0)
    assert head < 1 << 16 and length < 1 << 20
    return words[0] + [word for variant in words[1:] for word in variant[:head]], head


def live_state(model):
    return (model.taps, model.powers, min(model.dwell_symbols, 3), model.live_context, model.live_valid,
            model.dwell_entry, model.taps_determined)


def written_registers(setup):
    packets = []
    current = []
    for word in setup:
        current.append(word & 0xFF)
        if word >> 8:
            packets.append(current)
            current = []
    return [packet[1] for packet in packets if packet[0] == OP_REG_WRITE and len(packet) == 6]


def traffic_words(packets):
    return [quiet << 29 | position << 9 | word for position, quiet, words in packets for word in words]


def register_values(words):
    values = {}
    current = []
    for word in words:
        current.append(word & 0xFF)
        if word >> 8:
            if current[0] == OP_REG_WRITE and len(current) == 6 and current[1] in WRITABLE:
                values[current[1]] = int.from_bytes(bytes(current[2:]), "big") & WRITABLE[current[1]][1]
            current = []
    return values


def hex_text(words, bits):
    digits = (bits + 3) // 4
    assert all(0 <= word < 1 << bits for word in words) and len(words) < 1 << 20
    lines = [f"{len(words):0{max(digits, 5)}x}"] + [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


# MEASUREMENTS
def mse_db(symbols):
    """Error power of the known symbols against the reference power."""
    known = [symbol for symbol in symbols if symbol.error is not None]
    error = sum(e_i * e_i + e_q * e_q for e_i, e_q in (symbol.error for symbol in known))
    reference = sum(d_i * d_i + d_q * d_q for d_i, d_q in (symbol.reference for symbol in known))
    return 10 * math.log10(max(error, 1) / reference)


def field_symbols(symbols, first, last):
    """Symbols with SOSF counts first to last, counted from the first symbol that carries sym_tuser[1]."""
    start = next(symbol.number for symbol in symbols if symbol.tuser & 2)
    return symbols[start + first:start + last + 1]


def check(condition, message):
    if not condition:
        raise SystemExit(f"generate.py: {message}")


def switch_symbols(symbols):
    return [symbol.number for symbol in symbols if symbol.tuser & 4]


def dwell_slices(symbols):
    starts = switch_symbols(symbols) + [len(symbols)]
    return [symbols[start:end] for start, end in zip(starts, starts[1:])]


def check_after_known(segment, symbols):
    for word in segment.strobes:
        if word >> 28 & STROBE_AFTER_KNOWN:
            position = word & 0xFFFFF
            last_old = [symbol for symbol in symbols if symbol.first_sample < position][-1]
            check(last_old.known, f"strobe at {position} does not follow a known symbol")


# RUNS
def run_training():
    run = Run("training", 101)
    segment = run.begin(setup=plan_write(0, entry_word(3, fresh=True)))
    segment.dwell(0, run.channel(3), 3048, marker_at=6)
    symbols = run.end(segment)

    first = mse_db(field_symbols(symbols, 0, 15))
    last = mse_db(field_symbols(symbols, 3006, 3041))
    run.notes.append(f"MSE first 16 SOSF symbols {first:.1f} dB, last pilot field {last:.1f} dB, "
                     f"gain {first - last:.1f} dB")
    check(first - last >= 10, "training does not converge by 10 dB")
    restore_low_power(run)
    switch_after_first_update(run)
    return run


# A trained dwell restored from the banks makes one update, at its fourth symbol, and its next three updates are
# dropped by a switch to an entry with training off. Both contexts are read back after each of them is saved.
def switch_after_first_update(run):
    setup = plan_write(4, entry_word(24)) + plan_write(5, entry_word(25, train=False))
    for context in (24, 25):
        setup += context_write(context, *random_context(run.source))
    segment = run.begin(RESET_FE, setup)
    segment.dwell(4, run.channel(24), 7, marker_at=0)
    segment.dwell(5, run.channel(25), 24)
    dwells = dwell_slices(run.end(segment))
    kept = [symbol.number for symbol in dwells[0] if symbol.updates and not symbol.dropped]
    check(kept == [3] and all(symbol.dropped for symbol in dwells[0][4:]), "updates before the untrained entry")

    segment = run.begin(RESET_FE, context_read(24) + context_read(25))
    segment.dwell(4, run.channel(24), 40, marker_at=0)
    segment.dwell(5, run.channel(25), 24)
    run.end(segment)

    # The stream starts during these reads, so its marker comes late enough for STATUS to show it unaligned.
    segment = run.begin(RESET_FE, reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(24) + context_read(25))
    segment.symbols(run.channel(25), 60, markers=(40,))
    run.end(segment)


# Bank words written with power estimates of 0 and 1 are restored with training on. The floor F keeps the first
# updates bounded, so both dwells must converge.
LOW_POWER_PILOTS = (300, 150, 36)
LOW_POWER_BOUND_DB = -24.0


def low_power_setup(floor):
    start, period, length = LOW_POWER_PILOTS
    taps = [(0, 0)] * TAPS
    taps[3] = (0x400000, 0)
    setup = (reg_write(REG_PILOT_START, start) + reg_write(REG_PILOT_PERIOD, period)
             + reg_write(REG_PILOT_LENGTH, length) + reg_write(REG_INIT_POWER, floor << 16 | 0x0800))
    for entry, context, power in ((1, 20, 0), (2, 21, 1)):
        setup += plan_write(entry, entry_word(context)) + context_write(context, taps, [power] * TAPS)
    return setup


def dwell_field(dwell, first, length):
    """Symbols of a dwell with SOSF counts first to first + length - 1."""
    start = next(index for index, symbol in enumerate(dwell) if symbol.tuser & 2)
    return dwell[start + first:start + first + length]


def last_pilot_field(dwell):
    start, period, length = LOW_POWER_PILOTS
    count = len(dwell) - next(index for index, symbol in enumerate(dwell) if symbol.tuser & 2) - length
    return dwell_field(dwell, start + (count - start) // period * period, length)


def restore_low_power(run):
    segment = run.begin(RESET_FE, low_power_setup(10))
    for entry in (1, 2):
        segment.dwell(entry, run.channel(3), 800, marker_at=4)
    dwells = dwell_slices(run.end(segment))
    for dwell, power in zip(dwells, (0, 1)):
        field = last_pilot_field(dwell)
        check(len(field) == LOW_POWER_PILOTS[2] and all(symbol.known for symbol in field), "last pilot field")
        level = mse_db(field)
        run.notes.append(f"restore with power estimates of {power}: MSE first 16 SOSF symbols "
                         f"{mse_db(dwell_field(dwell, 0, 16)):.1f} dB, last pilot field {level:.1f} dB")
        check(level <= LOW_POWER_BOUND_DB, f"restore with power estimates of {power} does not converge")


def run_workload():
    run = Run("workload", 102)
    taps, powers = [(0, 0)] * TAPS, [0x1000] * TAPS
    taps[3] = (0x400000, 0)
    setup = (reg_write(REG_PILOT_START, 540) + reg_write(REG_PILOT_PERIOD, 540)
             + plan_write(7, entry_word(2)) + context_write(2, taps, powers))
    segment = run.begin(setup=setup)
    segment.symbols(run.channel(2), 24)
    segment.dwell(7, run.channel(2), 1736, marker_at=8, modulation="8psk")
    symbols = run.end(segment)

    switch = switch_symbols(symbols)
    pilots = {symbol.number for symbol in symbols if symbol.known and not 0 <= symbol.number - 32 < 270}
    run.notes.append(f"{len(symbols)} symbols, switch at symbol {switch[0]}, {len(symbols) - switch[0]} after it, "
                     f"{len(pilots) // 36} pilot fields, MSE last pilot field "
                     f"{mse_db(field_symbols(symbols, 1620, 1655)):.1f} dB")
    check(len(symbols) >= 1500 and len(switch) == 1 and switch[0] < 200, "workload shape")
    check(len(symbols) - switch[0] >= 1400 and len(pilots) >= 72, "workload training span")
    return run


def run_switch_idle():
    run = Run("switch_idle", 103)
    setup = []
    for entry, context, fresh, train in ((10, 5, True, True), (11, 5, False, True), (12, 6, True, True),
                                         (13, 7, True, False), (14, 6, False, True), (15, 8, False, True)):
        setup += plan_write(entry, entry_word(context, fresh=fresh, train=train))
    taps, powers = random_context(run.source)
    setup += context_write(8, taps, powers)
    segment = run.begin(setup=setup)

    # Entry 12 after entry 14 names the live context with the fresh flag, which loads the initial values.
    order = [10, 11, 12, 11, 13, 14, 11, 11, 15, 14, 12, 15, 11, 13, 12, 14, 10, 11, 14, 12]
    contexts = {10: 5, 11: 5, 12: 6, 13: 7, 14: 6, 15: 8}
    for index, entry in enumerate(order):
        flags = STROBE_IDLE_MEASURE if index else 0
        start = len(segment.samples)
        segment.dwell(entry, run.channel(contexts[entry]), 140, marker_at=4, flags=flags)
        segment.configure(reg_read(REG_STATUS) + reg_read(REG_SWITCHES), quiet=False, at=start + 140)
    symbols = run.end(segment)
    rules = [switch.rule for switch in run.model.strobe_switches]
    run.notes.append("load rules: " + " ".join(rule[0] for rule in rules))
    check(set(rules) == {"fresh", "kept", "restored"}, "read-back missing after a load rule")

    dwells = dwell_slices(symbols)
    figures = [f"{mse_db(dwell[7:40]):.0f}/{mse_db(dwell[100:140]):.0f}" for dwell in dwells]
    run.notes.append("MSE per dwell, start/end (dB): " + " ".join(figures))
    kept_start = mse_db(dwells[1][7:40])
    fresh_start = mse_db(dwells[0][7:40])
    run.notes.append(f"entry 11 after entry 10 starts {fresh_start - kept_start:.1f} dB below the fresh start")
    check(fresh_start - kept_start >= 6, "entry 11 does not continue from the trained taps")
    positions = [word & 0xFFFFF for word in segment.strobes if word >> 28 & STROBE_IDLE_MEASURE]
    check(len(positions) >= 18 and all(position >= 4 and position % 2 == 0 for position in positions),
          "idle-measure strobe positions")
    return run


def run_switch_backlog():
    run = Run("switch_backlog", 104)
    setup = []
    for entry, context, fresh in ((20, 12, True), (21, 13, True), (22, 12, False), (23, 13, False)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    segment = run.begin(setup=setup)
    segment.dwell(20, run.channel(12), 500, marker_at=4)
    segment.dwell(21, run.channel(13), 450, marker_at=4)
    segment.dwell(22, run.channel(12), 400, marker_at=4, modulation="8psk")
    segment.dwell(23, run.channel(13), 350, marker_at=4)
    symbols = run.end(segment)

    positions = [word & 0xFFFFF for word in segment.strobes]
    check(min(b - a for a, b in zip(positions, positions[1:])) >= 150, "backlog strobes too close")
    dwells = dwell_slices(symbols)
    run.notes.append("MSE at the start of each restored dwell (dB): "
                     + " ".join(f"{mse_db(dwell[7:40]):.0f}" for dwell in dwells))
    return run


def run_strobes():
    run = Run("strobes", 105)
    setup = (reg_write(REG_PILOT_START, 300) + reg_write(REG_PILOT_PERIOD, 120) + reg_write(REG_PILOT_LENGTH, 24))
    for entry, context, fresh in ((30, 9, True), (31, 10, True), (32, 11, False), (33, 9, False), (34, 10, False)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    setup += context_write(11, *random_context(run.source))
    segment = run.begin(setup=setup)
    check(all(run.model.banks[bank][20] is None for bank in range(BANKS)), "context 10 written before its fresh start")

    # dwells that end on a known symbol: the last pilot symbol of a field, or inside the SOSF field
    dwells = ((30, 448, 0, None), (31, 400, STROBE_AFTER_KNOWN, None), (33, 200, 0, 32),
              (32, 328, STROBE_AFTER_KNOWN, None), (34, 250, 0, 31), (33, 150, STROBE_AFTER_KNOWN, 30))
    for entry, count, flags, replaced in dwells:
        switch_read_back(segment, entry, count, flags, replaced)
    check_after_known(segment, run.end(segment))

    # INIT_POWER of 0 also sets the floor F to 0, so the fresh start's zero estimates give its first updates no shift.
    setup = (reg_read(REG_STROBES_REPLACED) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES)
             + reg_read(REG_PAIR_DROPS) + context_read(10) + context_read(9) + reg_write(REG_INIT_POWER, 0))
    segment = run.begin(RESET_FE, setup)
    segment.symbols(run.channel(9), 60)
    switch_read_back(segment, 31, 200, 0, 34)
    switch_read_back(segment, 34, 150, STROBE_AFTER_KNOWN, None)
    check_after_known(segment, run.end(segment))
    check(run.model.strobes_replaced == 4, "replaced strobes not counted")
    switch_while_stopped(run)
    return run


# Each dwell is read back half way, once its switch has shown at the output.
def switch_read_back(segment, entry, count, flags, replaced):
    contexts = {30: 9, 31: 10, 32: 11, 33: 9, 34: 10}
    start = len(segment.samples)
    segment.dwell(entry, segment.run.channel(contexts[entry]), count, marker_at=4, flags=flags,
                  replaced_slot=replaced)
    segment.configure(reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + reg_read(REG_STROBES_REPLACED), quiet=False,
                      at=start + count)


def switch_while_stopped(run):
    # Each dwell but the last ends on three trained known symbols whose updates are still pending when the stream
    # stops. The testbench lets the FIFO and the engine drain before the strobes.
    setup = reg_write(REG_INIT_POWER, 0xA0800) + reg_read(REG_STROBES_REPLACED) + reg_read(REG_SWITCHES)
    for entry, context, fresh in ((36, 13, True), (37, 14, False), (38, 15, False), (39, 14, False)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    for context in (14, 15):
        setup += context_write(context, *random_context(run.source))
    segment = run.begin(RESET_FE, setup)
    segment.dwell(36, run.channel(13), 315, marker_at=4)
    contexts = {36: 13, 37: 14, 38: 15, 39: 14}
    for replaced, entry in ((37, 38), (36, 39), (38, 36), (39, 38), (37, 37), (None, 39)):
        segment.dwell(entry, run.channel(contexts[entry]), 120, marker_at=4,
                      flags=STROBE_AFTER_KNOWN | STROBE_DRAINED, replaced_slot=replaced)
    symbols = run.end(segment)
    check_after_known(segment, symbols)
    for first in switch_symbols(symbols)[1:]:
        check(all(symbol.updates and symbol.dropped for symbol in symbols[first - 3:first]),
              "updates not pending at a stopped switch")
    check(run.model.strobes_replaced == 9, "strobe before the first new symbol not replaced")

    setup = (reg_read(REG_STROBES_REPLACED) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(13)
             + context_read(14) + context_read(15))
    segment = run.begin(RESET_FE, setup)
    segment.symbols(run.channel(14), 40)
    run.end(segment)


def run_config():
    run = Run("config", 106)
    source = run.source
    registers = list(range(0x0D)) + [0x0D, 0x40, 0xFF]
    setup = []
    for address in registers:
        setup += reg_read(address)

    # every register written with stray bits, then read back
    for address in list(WRITABLE) + [0x00, 0x01, 0x0A, 0x0B, 0x0C, 0x0D, 0x80]:
        setup += reg_write(address, source.integer(0, 0xFFFFFFFF))
    for address in registers:
        setup += reg_read(address)

    # malformed packets, each counted once
    malformed = [
        [0x00], [0x07, 0x01], [0xFF, 1, 2, 3, 4, 5], [0x81, 0x02],
        [OP_REG_WRITE, REG_REF_AMP, 0, 0, 0x11], [OP_REG_WRITE, REG_REF_AMP, 0, 0, 0x11, 0x22, 0x33],
        [OP_REG_READ], [OP_REG_READ, 0, 0], [OP_PLAN_WRITE, 40, 1, 2, 3], [OP_PLAN_READ, 40, 0],
        [OP_BANK_WRITE, 0, 80] + [0x55] * 7, [OP_BANK_WRITE, 0, 80] + [0x55] * 9,
        [OP_BANK_READ, 0], [OP_BANK_READ, 0, 80, 0],
    ]
    for values in malformed:
        setup += packet(*values)
    setup += reg_read(REG_PACKETS_DROPPED) + reg_read(REG_REF_AMP)

    # plan entries of the traffic, spare ones with every bit used, and the testbench's own
    entries = {}
    for entry in range(40, 58):
        context = 40 + (entry - 40) % 8
        fresh = entry in (42, 50, 55)
        train = entry % 3 != 0
        entries[entry] = entry_word(context, step=source.integer(2, 5), avg=source.integer(1, 6), train=train,
                                    fresh=fresh, spare=source.integer(0, 0xFFFFFFFF))
    for entry in list(range(100, 116)) + list(FREE_ENTRIES[:4]):
        entries[entry] = source.integer(0, 0xFFFFFFFF)
    for entry, word in entries.items():
        setup += plan_write(entry, word)
    for entry in entries:
        setup += plan_read(entry)

    for context in list(range(40, 48)) + list(FREE_CONTEXTS[:2]):
        setup += context_write(context, *random_context(source))
    setup += bank_write(2, 0x33, 0x0123456789ABCDEF) + bank_write(3, 0xFF, 0xFEDCBA9876543210)
    for bank_byte in (0x00, 0xFC, 0x84):
        setup += context_read(40, bank_byte)
    setup += bank_read(2, 0x33) + bank_read(0xFF, 0xFF)

    # registers for the traffic
    for address, value in ((REG_REF_AMP, 0x2D41), (REG_SOSF_SEED, source.integer(1, 0x7FFF)),
                           (REG_SCRAMBLER_INIT, source.integer(1, 0x3FFFF)), (REG_PILOT_START, 200),
                           (REG_PILOT_PERIOD, 100), (REG_PILOT_LENGTH, 16), (REG_INIT_TAP, 0x2C400),
                           (REG_INIT_POWER, 0xA0900)):
        setup += reg_write(address, value) + reg_read(address)
    setup += reg_read(REG_STATUS)
    segment = run.begin(setup=setup)

    order = [40, 41, 42, 43, 44, 44, 45, 46, 47, 48, 49, 50, 41, 52, 53, 54, 55, 56, 57, 42,
             43, 43, 45, 47, 49, 51, 53, 55, 57, 40, 42, 44, 46, 48, 50, 52]
    for index, entry in enumerate(order):
        context = PlanEntry.decode(entries[entry]).context
        marker = 4 if index % 3 == 0 else None
        segment.dwell(entry, run.channel(context), 64, marker_at=marker)
    symbols = run.end(segment)
    check(len(switch_symbols(symbols)) == len(order) >= 34, "config strobes")
    named = {PlanEntry.decode(entries[entry]).context for entry in order}
    check(not named & set(FREE_CONTEXTS) and not set(order) & set(FREE_ENTRIES), "config strobes reach the free area")

    # eq_rst_n keeps plan and banks: read them back, then leave a packet open
    setup = []
    for address in registers:
        setup += reg_read(address)
    for entry in range(40, 58):
        setup += plan_read(entry)
    for context in range(40, 48):
        setup += context_read(context)
    setup += packet(OP_PLAN_WRITE, 41, 0xDE, 0xAD, 0xBE, 0xEF, last=False)
    segment = run.begin(RESET_EQ, setup)
    segment.symbols(run.channel(40), 40)
    run.end(segment)

    setup = plan_read(41) + reg_read(REG_PACKETS_DROPPED) + reg_read(REG_STATUS) + packet(OP_PLAN_WRITE, 41, 0)
    segment = run.begin(RESET_EQ, setup)
    segment.dwell(44, run.channel(40), 100, marker_at=4)
    run.end(segment)

    # samples that pairing discards: a lone second sample, a marker without bit 0, and a lone first sample
    setup = reg_read(REG_PACKETS_DROPPED) + reg_read(REG_STATUS) + plan_read(41) + context_read(46)
    segment = run.begin(RESET_FE, setup)
    segment.dwell(47, run.channel(43), 40, marker_at=4)
    segment.samples += [0x0_1234_5678, 0x2_1234_5678, 0x1_1234_5678]
    segment.symbols(run.channel(43), 40)
    run.end(segment)

    segment = run.begin(RESET_FE, reg_read(REG_PAIR_DROPS) + reg_read(REG_PACKETS_DROPPED))
    segment.symbols(run.channel(43), 20)
    run.end(segment)
    check(run.model.packets_dropped == 1, "malformed packet after eq_rst_n not counted")
    check(segment.answers[5] == (True, 3), "pair drops not counted")
    writes_during_traffic(run)
    return run


def writes_during_traffic(run):
    source = run.source
    setup = (reg_write(REG_PILOT_START, 200) + reg_write(REG_PILOT_PERIOD, 100) + reg_write(REG_PILOT_LENGTH, 16)
             + reg_write(REG_INIT_POWER, 0xA0800))
    for entry, context, fresh in ((60, 50, False), (61, 51, False), (62, 52, False)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    for context in (50, 51, 52):
        setup += context_write(context, *random_context(source))
    segment = run.begin(RESET_FE, setup)

    # dwell on entry 60
    segment.strobe(60)
    segment.symbols(run.channel(50), 20, markers=(4,))
    ignored = []
    for address in (0x00, 0x01, 0x0A, 0x0B, 0x0C, 0x0D, 0x40, 0xFF):
        ignored += reg_write(address, source.integer(0, 0xFFFFFFFF))
    reads = reg_read(0x00) + reg_read(REG_REF_AMP) + reg_read(REG_PILOT_PERIOD) + plan_read(60) + context_read(50)
    segment.configure(ignored + reads, quiet=False)
    segment.symbols(run.channel(50), 30)

    # memories in use: the live context and entry, and those of later switches
    moved, moved_powers = random_context(source)
    words = (context_write(52, moved, moved_powers) + plan_write(62, entry_word(50, step=4, avg=3))
             + plan_write(60, entry_word(52, step=2, avg=5)) + bank_write(2, 100, source.integer(0, (1 << 64) - 1))
             + bank_write(1, 101, 0x5555AAAA00010002) + bank_read(2, 100) + bank_read(1, 101) + plan_read(60)
             + plan_read(62) + context_read(52) + reg_read(0x00))
    segment.configure(words, quiet=False)
    segment.symbols(run.channel(50), 70)

    # engine-read registers between symbols
    segment.configure(reg_write(REG_REF_AMP, 0x2600) + reg_read(REG_STATUS) + reg_read(REG_PAIR_DROPS), quiet=True)
    segment.symbols(run.channel(50), 80)
    segment.configure(reg_write(REG_PILOT_PERIOD, 70) + reg_write(REG_PILOT_LENGTH, 24)
                      + reg_write(REG_SOSF_SEED, 0x1357) + reg_write(REG_SCRAMBLER_INIT, 0x2A5A5), quiet=True)
    segment.symbols(run.channel(50), 100)
    segment.configure(reg_write(REG_PILOT_START, 360) + reg_read(REG_PILOT_START), quiet=True)
    segment.symbols(run.channel(50), 100)

    # entry 61: new SOSF seed and scrambler start, then fresh-start values and F during data symbols
    segment.strobe(61)
    segment.symbols(run.channel(51), 290, markers=(6,))
    segment.configure(reg_write(REG_INIT_TAP, 0x33800) + reg_write(REG_INIT_POWER, 0xD0C00)
                      + reg_write(REG_REF_AMP, 0x2D41) + reg_read(REG_STATUS), quiet=True)
    segment.symbols(run.channel(51), 60)
    segment.configure(plan_write(63, entry_word(53, fresh=True)), quiet=False)
    segment.symbols(run.channel(51), 20)

    # the fresh start, then the entries rewritten during traffic
    segment.dwell(63, run.channel(53), 200, marker_at=4)
    segment.dwell(60, run.channel(52), 150, marker_at=4)
    segment.dwell(62, run.channel(50), 150, marker_at=4)
    segment.configure(context_read(50) + context_read(52) + context_read(53) + plan_read(60) + plan_read(62)
                      + [word for address in range(0x0E) for word in reg_read(address)], quiet=True)
    segment.symbols(run.channel(50), 20)
    symbols = run.end(segment)

    dwells = dwell_slices(symbols)
    run.notes.append(f"{len(segment.packets)} packet groups during traffic, {len(segment.answers)} answer bytes, "
                     f"MSE per dwell, SOSF symbols 8 to 47 (dB): " + " ".join(f"{mse_db(dwell[12:52]):.0f}" for dwell in dwells))
    pilots = [index - 4 for index, symbol in enumerate(dwells[0]) if symbol.known and index >= 274]
    check(pilots == list(range(270, 294)) + list(range(340, 384)), "pilot registers written in traffic")


def run_backpressure():
    run = Run("backpressure", 107)
    setup = plan_write(0, entry_word(1, fresh=True)) + plan_write(1, entry_word(2, fresh=True))
    segment = run.begin(setup=setup)
    segment.dwell(0, run.channel(1), 900, marker_at=4)
    segment.dwell(1, run.channel(2), 700, marker_at=4, modulation="8psk")
    symbols = run.end(segment)
    check(len(segment.samples) > 4 * 256 and len(symbols) >= 1500, "backpressure traffic too short")
    return run


def run_reset_fe():
    run = Run("reset_fe", 108)
    setup = (reg_write(REG_PILOT_START, 300) + reg_write(REG_PILOT_PERIOD, 300)
             + plan_write(0, entry_word(1, fresh=True)) + plan_write(1, entry_word(1))
             + plan_write(2, entry_word(2, fresh=True)))
    segment = run.begin(setup=setup)
    segment.dwell(0, run.channel(1), 1100, marker_at=4)
    run.end(segment, prefix=True)

    # a flush between the two samples of a pair: the lone second sample is dropped
    segment = run.begin(RESET_FE)
    segment.samples.append(run.source.integer(0, 0xFFFFFFFF))
    segment.symbols(run.channel(1), 2)
    segment.dwell(2, run.channel(2), 600, marker_at=200)
    symbols = run.end(segment)
    check(not any(symbol.known for symbol in symbols[:202]), "known symbol before the SOSF after a flush")

    segment = run.begin(RESET_FE)
    segment.symbols(run.channel(2), 120, markers=(10,))
    run.end(segment, prefix=True)

    # fe_rst_n at its minimum length, cut segments back to back
    for index in range(4):
        segment = run.begin(RESET_FE)
        segment.symbols(run.channel(2 - index % 2), 2)
        segment.dwell(2 * (index % 2), run.channel(1 + index % 2), 100, marker_at=6)
        run.end(segment, prefix=True)

    segment = run.begin(RESET_FE)
    segment.symbols(run.channel(1), 2)
    segment.dwell(0, run.channel(1), 400, marker_at=8)
    run.end(segment)

    segment = run.begin(RESET_FE, reg_read(REG_STATUS) + reg_read(REG_PAIR_DROPS) + reg_read(REG_STROBES_REPLACED)
                        + reg_read(REG_SWITCHES))
    segment.symbols(run.channel(1), 150, markers=(20,))
    run.end(segment)
    check(run.model.pair_drops == 1, "pair drop count")
    switch_across_flush(run)
    return run


# A strobe after the last sample of a cut segment leaves its switch pending when fe_rst_n falls, and the switch
# loads at the first symbol of the new stream. The first cut comes with a backlog of trained context 4 behind the
# position, the second after a drained strobe at the end of a known field of context 6, with updates pending.
def switch_across_flush(run):
    setup = []
    for entry in range(4, 8):
        setup += plan_write(entry, entry_word(entry)) + context_write(entry, *random_context(run.source))
    segment = run.begin(RESET_FE, setup)
    segment.dwell(4, run.channel(4), 600, marker_at=4)
    segment.strobe(5)
    old = run.end(segment, prefix=True)
    check(not any(symbol.updates for symbol in old[-PENDING_WINDOW - 8:]), "update near a backlog cut")

    segment = run.begin(RESET_FE)
    segment.symbols(run.channel(5), 120, markers=(4,))
    new = run.end(segment)
    check(switch_symbols(new) == [0], "pending switch not loaded at the first new symbol")

    setup = reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(4) + context_read(5)
    segment = run.begin(RESET_FE, setup)
    segment.dwell(6, run.channel(6), 200, marker_at=4)
    segment.strobe(7, STROBE_DRAINED)
    old = run.end(segment, prefix=True)
    check(all(symbol.updates and symbol.dropped for symbol in old[-3:]), "updates not pending at a drained cut")

    segment = run.begin(RESET_FE)
    segment.symbols(run.channel(7), 100, markers=(0,))
    new = run.end(segment)
    check(new[0].tuser == 7, "first symbol of the new stream")

    setup = reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(5) + context_read(6)
    segment = run.begin(RESET_FE, setup)
    segment.symbols(run.channel(7), 60, markers=(40,))
    run.end(segment)

    # Strobes taken while the flush is under way: at edge 2 the old stream's position is recorded before the flush
    # reaches the sequencer, and at edge 7 the flush holds it at 0.
    for entry, context, edge in ((4, 4, 2), (6, 6, 7)):
        segment = run.begin(RESET_FE)
        segment.strobe_in_flush(entry, edge)
        segment.symbols(run.channel(context), 60, markers=(4,))
        check(switch_symbols(run.end(segment)) == [0], "strobe in a flush not loaded at the first new symbol")

    setup = reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(7) + context_read(4)
    segment = run.begin(RESET_FE, setup)
    segment.symbols(run.channel(6), 60, markers=(40,))
    run.end(segment)


def run_reset_eq():
    run = Run("reset_eq", 109)
    setup = []
    for entry, context, fresh in ((0, 30, True), (1, 31, True), (2, 32, False), (3, 31, False), (4, 30, False)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    setup += context_write(0, *random_context(run.source)) + context_write(32, *random_context(run.source))
    setup += reg_write(REG_PILOT_START, 400) + reg_write(REG_INIT_POWER, 0xA1000)
    segment = run.begin(setup=setup)
    segment.dwell(0, run.channel(30), 400, marker_at=4)
    segment.dwell(1, run.channel(31), 400, marker_at=4)
    segment.dwell(2, run.channel(32), 500, marker_at=4)
    run.end(segment, prefix=True)

    stored = []
    for context in (0, 30, 31, 32):
        stored += context_read(context)
    setup = [word for address in range(0x0E) for word in reg_read(address)] + stored
    segment = run.begin(RESET_EQ, setup)
    segment.symbols(run.channel(32), 50)
    segment.dwell(3, run.channel(31), 400, marker_at=4)
    run.end(segment, prefix=True)
    check(run.segments[-1]["answers"][:6] == [(False, 2), (False, 0), (False, 0x1C), (False, 0xA1),
                                               (False, 0x7E), (True, 0x01)], "ID read-back")

    segment = run.begin(RESET_EQ, stored + reg_read(REG_STATUS) + reg_read(REG_SWITCHES))
    register_answers = 14 * 6
    check(segment.answers[:-12] == run.segments[1]["answers"][register_answers:],
          "stored contexts changed across eq_rst_n")
    status, switches = (run.segments[1]["answers"][6 * address + 2:6 * address + 6]
                        for address in (REG_STATUS, REG_SWITCHES))
    check(status == switches == [(False, 0)] * 3 + [(True, 0)], "STATUS or SWITCHES not cleared by eq_rst_n")
    segment.dwell(4, run.channel(30), 300, marker_at=4)
    run.end(segment)

    segment = run.begin(RESET_EQ, reg_read(0x00) + context_read(31))
    segment.dwell(3, run.channel(31), 200, marker_at=4)
    run.end(segment, prefix=True)

    segment = run.begin(RESET_BOTH, context_read(31) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES))
    segment.dwell(1, run.channel(31), 150, marker_at=4)
    run.end(segment)
    return run


# RANDOM SEGMENTS
def random_setup(run, register_writes, malformed):
    source = run.source
    setup = []
    if register_writes and source.chance(0.6):
        choices = [
            (REG_PILOT_START, lambda: source.integer(200, 700)),
            (REG_PILOT_PERIOD, lambda: source.pick([0, source.integer(40, 400)])),
            (REG_PILOT_LENGTH, lambda: source.integer(1, 40)),
            (REG_SOSF_SEED, lambda: source.integer(0, 0x7FFF)),
            (REG_SCRAMBLER_INIT, lambda: source.integer(0, 0x3FFFF)),
            (REG_REF_AMP, lambda: source.integer(0x2000, 0x3000)),
            (REG_INIT_TAP, lambda: source.integer(2, 4) << 16 | source.integer(0x3000, 0x4800)),
            (REG_INIT_POWER, lambda: 0xA0000 | source.pick([0, source.integer(0x100, 0x2000)])),
        ]
        for _ in range(source.integer(1, 4)):
            address, value = source.pick(choices)
            setup += reg_write(address, value())
    # The live dwell keeps the settings read at its switch, so its entry is left alone while it goes on.
    for _ in range(source.integer(0, 3)):
        entry = source.integer(0, 31)
        if entry != run.model.live_slot:
            setup += plan_write(entry, random_entry(source))
    if source.chance(0.3):
        setup += context_write(source.integer(0, 15), *random_context(source))
    if malformed and source.chance(0.3):
        setup += packet(*[source.integer(0, 255) for _ in range(source.pick([1, 4, 7, 12]))])
    for _ in range(source.integer(0, 3)):
        kind = source.integer(0, 2)
        if kind == 0:
            setup += reg_read(source.pick(range(0x0E)))
        elif kind == 1:
            setup += plan_read(source.integer(0, 31))
        else:
            setup += bank_read(source.integer(0, 255), 2 * source.integer(0, 15) + source.integer(0, 1))
    return setup


def random_entry(source):
    return entry_word(source.integer(0, 15), step=source.integer(2, 5), avg=source.integer(0, 8),
                      train=source.chance(0.8), fresh=source.chance(0.3), spare=source.integer(0, 0xFFFFFFFF))


def random_segment(run, reset, prefix, scale, rich):
    source = run.source
    register_writes = not (run.previous["prefix"] and reset == RESET_FE)
    segment = run.begin(reset, random_setup(run, register_writes, malformed=rich))
    options = {"junk": 0.01 if rich else 0.0, "stray_marker": 0.01 if rich else 0.0}
    if segment.after_switch:
        segment.symbols(run.channel(source.integer(0, 15)), 2)
    else:
        lead = source.integer(0, 60)
        if lead:
            segment.symbols(run.channel(run.model.live_context), lead, markers=(source.integer(0, lead),), **options)
    for _ in range(source.integer(1, 3 if rich else 2)):
        entry = source.integer(0, 31)
        context = PlanEntry.decode(run.model.plan[entry]).context
        count = source.integer(60, 300) * scale // 4
        marker = source.integer(0, min(20, count - 1)) if source.chance(0.8) else None
        flags = STROBE_AFTER_KNOWN if segment.reference.aligned and segment.last_known else 0
        replaced = source.integer(0, 31) if source.chance(0.25) else None
        segment.dwell(entry, run.channel(context), count, marker_at=marker, flags=flags, replaced_slot=replaced,
                      modulation=source.pick(["qpsk", "8psk"]), **options)
    return run.end(segment, prefix=prefix)


def describe(run):
    strobes = [word for segment in run.segments for word in segment["strobes"]]
    replaced = sum(1 for word in strobes if word >> 28 & STROBE_REPLACED)
    after_known = sum(1 for word in strobes if word >> 28 & STROBE_AFTER_KNOWN)
    prefixes = sum(1 for segment in run.segments if segment["mode"] & MODE_PREFIX)
    answers = sum(len(segment["answers"]) for segment in run.segments)
    run.notes.append(f"{len(strobes)} strobes ({replaced} replaced, {after_known} after a known symbol), "
                     f"{prefixes} cut segments, PAIR_DROPS ending at {run.model.pair_drops}, "
                     f"{answers} answer bytes")


def random_run(name, seed, segments, scale, rich):
    run = Run(name, seed)
    source = run.source
    setup = []
    for entry in range(32):
        setup += plan_write(entry, random_entry(source))
    for context in range(16):
        setup += context_write(context, *random_context(source))
    segment = run.begin(setup=setup)
    segment.dwell(source.integer(0, 31), run.channel(0), 100 * scale // 4, marker_at=4)
    run.end(segment, prefix=True)

    resets = source.shuffled([RESET_FE, RESET_EQ, RESET_BOTH] * (segments // 3))
    resets += [source.pick([RESET_FE, RESET_EQ, RESET_BOTH]) for _ in range(segments - len(resets))]
    for index, reset in enumerate(resets):
        prefix = index < segments - 1 and source.chance(0.6)
        run.attempt(lambda: random_segment(run, reset, prefix, scale, rich))
    describe(run)
    return run


def run_reset_both():
    run = random_run("reset_both", 110, 12, 2, rich=False)
    kinds = [segment["mode"] & 3 for segment in run.segments]
    check(all(kinds.count(kind) >= 2 for kind in (RESET_FE, RESET_EQ, RESET_BOTH)), "reset kinds not all used")
    return run


def run_mixed():
    run = random_run("mixed", 111, 14, 4, rich=True)
    kinds = [segment["mode"] & 3 for segment in run.segments]
    check(all(kind in kinds for kind in (RESET_FE, RESET_EQ, RESET_BOTH)), "reset kinds not all used")
    return run


# Each reset falls in the sample stream and is exactly as long as its minimum. After eq_rst_n the first strobe is
# at position 0, so the testbench can place it at the first edge that honours it.
def run_reset_edges():
    run = Run("reset_edges", 112)
    setup = reg_write(REG_PILOT_START, 60) + reg_write(REG_PILOT_PERIOD, 40) + reg_write(REG_PILOT_LENGTH, 12)
    for entry, context, fresh in ((0, 20, True), (1, 21, True), (2, 22, True), (3, 23, False), (4, 24, True)):
        setup += plan_write(entry, entry_word(context, fresh=fresh))
    setup += context_write(23, *random_context(run.source))
    segment = run.begin(setup=setup)
    segment.dwell(0, run.channel(20), 120, marker_at=4)
    run.end(segment, prefix=True)

    # Contexts 20, 21, 22 and 24 only ever restart fresh, because a save after fe_rst_n alone holds taps that
    # depend on the cut. Context 23 is restored from its words and never saved.
    kinds = [RESET_FE, RESET_EQ, RESET_BOTH] * 8
    for index, kind in enumerate(kinds):
        last = index == len(kinds) - 1
        segment = run.begin(kind, reg_read(REG_ID) + reg_read(REG_REF_AMP))
        if kind == RESET_FE:
            segment.symbols(run.channel(run.model.live_context), 6, markers=(1,))
            segment.dwell(1 + index % 2, run.channel(21 + index % 2), 50, marker_at=2)
        elif kind == RESET_EQ:
            segment.dwell(3, run.channel(23), 50, marker_at=2)
        else:
            segment.dwell(4, run.channel(24), 50, marker_at=2)
        run.end(segment, prefix=not last)

    counted = [segment for segment in run.segments if segment["counts"]]
    check(len(counted) == 8 and all(len(segment["variants"]) > 1 for segment in counted),
          "fe_rst_n alone leaves no choice of continuations")
    run.notes.append("continuations after fe_rst_n alone: "
                     + " ".join(str(len(segment["variants"])) for segment in counted))
    return run


RUNS = [run_workload, run_training, run_switch_idle, run_switch_backlog, run_strobes, run_config,
        run_backpressure, run_reset_fe, run_reset_eq, run_reset_both, run_mixed, run_reset_edges]


def write_trace(run, folder):
    for number, segment in enumerate(run.segments):
        os.makedirs(os.path.join(folder, run.name), exist_ok=True)
        with open(os.path.join(folder, run.name, f"seg{number}.txt"), "w") as handle:
            handle.write("symbol first_sample tuser y_i y_q d_i d_q e_i e_q update\n")
            for symbol in segment["symbols"]:
                reference = symbol.reference or ("-", "-")
                error = symbol.error or ("-", "-")
                update = "dropped" if symbol.dropped else "yes" if symbol.updates else "no"
                handle.write(f"{symbol.number} {symbol.first_sample} {symbol.tuser} {symbol.output[0]} "
                             f"{symbol.output[1]} {reference[0]} {reference[1]} {error[0]} {error[1]} {update}\n")


def main():
    arguments = sys.argv[1:]
    trace = None
    if "--trace" in arguments:
        index = arguments.index("--trace")
        trace = arguments[index + 1]
        del arguments[index:index + 2]
    for build in RUNS:
        run = build()
        if arguments and run.name not in arguments:
            continue
        run.write()
        if trace:
            write_trace(run, trace)
        symbols = sum(len(segment["symbols"]) for segment in run.segments)
        modes = " ".join(f"{segment['mode']:02x}" for segment in run.segments)
        print(f"{run.name}: {len(run.segments)} segments (modes {modes}), {symbols} symbols")
        for note in run.notes:
            print(f"  {note}")


if __name__ == "__main__":
    main()
