import os

import pytest

import generate
from ikaite_eq_model import (
    OP_PLAN_WRITE, OP_REG_READ, OP_REG_WRITE, REG_INIT_POWER, REG_PACKETS_DROPPED, REG_PAIR_DROPS,
    REG_PILOT_LENGTH, REG_PILOT_PERIOD, REG_PILOT_START, REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, REG_STATUS,
    REG_STROBES_REPLACED, REG_SWITCHES, RESET_EQ, RESET_FE, STROBE_REPLACED, IkaiteEq, PlanEntry, Reference, Symbol,
    Update, filter_output, pack_power_word, pack_tap_word, round_sample, scrambler_sequence, unpack_context,
    update_shift)


def standard_scrambler(length):
    # DVB-S2 physical-layer scrambling code 0, from the sequence definitions x(i+18) and y(i+18)
    period = (1 << 18) - 1
    x = [1] + [0] * 17
    y = [1] * 18
    for i in range(period + length - 18):
        x.append(x[i + 7] ^ x[i])
        y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])

    def z(i):
        return x[i % period] ^ y[i % period]

    return [2 * z(i + 131072) + z(i) for i in range(length)]


def words(*values, last=True):
    return [value & 0xFF for value in values[:-1]] + [(values[-1] & 0xFF) | (0x100 if last else 0)]


def sample(i, q, tuser):
    return tuser << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)


def symbol_samples(count, marker_at=None, level=16000):
    samples = []
    for index in range(count):
        value = level if index % 3 else -level
        samples.append(sample(value, -value, 1 | (index == marker_at) << 1))
        samples.append(sample(value // 2, value // 3, 0))
    return samples


def trained_model(entry_word):
    model = IkaiteEq()
    model.configure(words(OP_PLAN_WRITE, 5, *entry_word.to_bytes(4, "big")))
    return model


# ROUNDING AND WORDS
def test_sample_rounding():
    assert [round_sample(value) for value in (7, 8, -8, -9, 0x7FFF, 0x8000, 0x7FF7)] == [0, 1, 0, -1, 2047, -2048,
                                                                                          2047]


def test_bank_words_round_trip():
    taps = [(0x7FFFFF, -0x800000), (0x123456, -0x654321), (0, -1), (255, -256), (0x400000, 0), (1, 2), (3, 4),
            (-5, 6)]
    powers = [0, 0xFFFF, 0x800, 1, 2, 3, 4, 5]
    tap_words = [pack_tap_word(taps, bank) for bank in range(4)]
    power_words = [pack_power_word(taps, powers, bank) for bank in range(4)]
    assert unpack_context(tap_words, power_words) == (taps, powers)
    assert tap_words[0] & 0xFFFF == 0x7FFF and power_words[0] >> 32 & 0xFF == 0xFF


# REFERENCE
def test_scrambler_matches_standard_sequence():
    expected = standard_scrambler(300)
    assert scrambler_sequence(1, 300) == expected
    assert expected[:12] == [0, 1, 1, 1, 1, 3, 1, 3, 1, 3, 1, 3]


def test_sosf_sequence_start():
    registers = {REG_REF_AMP: 100, REG_SOSF_SEED: 0x4A3B, REG_SCRAMBLER_INIT: 1, REG_PILOT_START: 1530,
                 REG_PILOT_PERIOD: 1476, REG_PILOT_LENGTH: 36}
    reference = Reference(registers)
    values = [reference.next_symbol(index == 0) for index in range(4)]
    # bits 1, 0, 1, 1 from the seed, and odd symbols turned by 90 degrees
    assert values == [(True, True, (-100, -100)), (True, False, (-100, 100)), (True, False, (-100, -100)),
                      (True, False, (100, -100))]


def test_pilot_registers_take_effect_at_the_next_field_start():
    registers = {REG_REF_AMP: 100, REG_SOSF_SEED: 0x4A3B, REG_SCRAMBLER_INIT: 1, REG_PILOT_START: 10,
                 REG_PILOT_PERIOD: 20, REG_PILOT_LENGTH: 4}
    reference = Reference(registers)
    pilots = []
    for count in range(80):
        if count == 25:
            registers[REG_PILOT_PERIOD] = 30
            registers[REG_PILOT_LENGTH] = 2
        reference.next_symbol(count == 0)
        if reference.pilot:
            pilots.append(count)
    assert pilots == [10, 11, 12, 13, 30, 31, 60, 61]


# UPDATE
def test_low_power_takes_the_floor():
    window = [(2047, -2048)] * 8
    results = []
    for power in (0, 1, 0x3FF, 0x400):
        model = IkaiteEq()                       # floor of the leading one at its reset value, 10
        model.taps = [(1000, -1000)] * 8
        model.powers = [power] * 8
        model._commit(Update(Symbol(0, 0, 1, (0, 0), True), (300, -200), window, [32768] * 8, 12, 0))
        results.append(model.taps)
    assert results[0] == results[1] == results[2] == results[3]
    assert results[0] != [(1000, -1000)] * 8
    assert update_shift(0, 12, 10) == update_shift(1, 12, 10) == 14
    assert update_shift(0x8000, 12, 10) == 19
    assert update_shift(0, 3, 0) == 0


def test_floor_keeps_low_power_restore_converging():
    results = {}
    for floor in (10, 0):
        run = generate.Run("floor", 7)
        segment = run.begin(setup=generate.low_power_setup(floor))
        segment.dwell(1, run.channel(3), 800, marker_at=4)
        dwell = run.end(segment)
        sosf = generate.dwell_field(dwell, 0, 16)
        peak = max(max(abs(e_i), abs(e_q)) for e_i, e_q in (symbol.error for symbol in sosf))
        results[floor] = (generate.mse_db(sosf), generate.mse_db(generate.last_pilot_field(dwell)), peak)

    # With F = 0 a restored estimate of 0 gives no shift at all, so the first errors saturate.
    assert results[10][0] < -5 and results[0][0] > results[10][0] + 10
    assert results[0][2] == 32768 and results[10][2] < 16384
    assert results[0][1] > results[10][1] + 4


def test_update_shift_and_rounding():
    model = IkaiteEq()
    model.taps = [(0, 0)] * 8
    model.powers = [0x1000] * 8                  # log2 = 12, step 3: shift 7
    window = [(100, -3)] + [(0, 0)] * 7
    model._commit(Update(Symbol(0, 0, 1, (0, 0), True), (65, 0), window, [0] * 8, 3, 2))
    assert model.taps[0] == (51, 2)             # 6500 and 195, rounded after a shift of 7
    assert model.powers[0] == 0x1000 - (0x1000 >> 2)


def test_update_delay_is_four_symbols():
    entry = PlanEntry(1, 2, 4, True, True).encode()
    model = trained_model(entry)
    strobe = 5 << 20
    reference = IkaiteEq()
    reference.configure(words(OP_PLAN_WRITE, 5, *PlanEntry(1, 2, 4, False, True).encode().to_bytes(4, "big")))
    samples = symbol_samples(20, marker_at=0)
    trained = model.run(samples, [strobe])
    frozen = reference.run(samples, [strobe])
    first_update = next(symbol.number for symbol in trained if symbol.updates)
    assert first_update == 3
    assert [a.output for a in trained[:first_update + 4]] == [b.output for b in frozen[:first_update + 4]]
    assert trained[first_update + 4].output != frozen[first_update + 4].output


# FLUSH AND SWITCH
def test_flushed_update_is_dropped():
    entry = PlanEntry(1, 2, 4, True, True).encode()
    samples = symbol_samples(14, marker_at=0)
    flushed = trained_model(entry)
    flushed.run(samples[:20], [5 << 20])
    flushed.reset(RESET_FE)

    # symbol 10 of a longer run is filtered with the updates of symbols 3 to 6 only
    longer = trained_model(entry)
    outputs = longer.run(samples, [5 << 20])
    window = [(round_sample(word), round_sample(word >> 16)) for word in samples[21:13:-1]]
    assert filter_output(flushed.taps, window) == outputs[10].output
    assert outputs[9].updates and not outputs[9].dropped


def test_switch_to_live_context_keeps_taps():
    model = trained_model(PlanEntry(1, 2, 4, True, True).encode())
    model.configure(words(OP_PLAN_WRITE, 6, *PlanEntry(1, 2, 4, False, False).encode().to_bytes(4, "big")))
    symbols = model.run(symbol_samples(40, marker_at=0), [5 << 20, 6 << 20 | 40])
    assert symbols[20].tuser & 4 and model.live_context == 1
    saved = unpack_context([model.banks[bank][2] for bank in range(4)], [model.banks[bank][3] for bank in range(4)])
    assert (model.taps, model.powers) == saved


def test_no_save_while_valid_clear():
    model = trained_model(PlanEntry(1, 2, 4, True, True).encode())
    model.run(symbol_samples(40, marker_at=0), [5 << 20])
    model.reset(RESET_EQ)
    assert not model.live_valid
    model.run(symbol_samples(10), [5 << 20])
    assert all(model.banks[bank][0] is None for bank in range(4))


def test_cut_state_keeps_updates_up_to_fourth_last():
    entry = PlanEntry(1, 2, 4, True, True).encode()
    samples = symbol_samples(30, marker_at=0)
    whole = trained_model(entry)
    whole.run(samples, [5 << 20])
    for count in (4, 9, 17, 30):
        shorter = trained_model(entry)
        shorter.run(samples[:2 * count], [5 << 20])
        assert whole.cut_states[count][:2] == (tuple(shorter.taps), tuple(shorter.powers))
    assert whole.cut_states[17] != whole.cut_states[18]


# SWITCH READ-BACK
def switching_model():
    model = IkaiteEq()
    for entry, context, fresh in ((5, 1, True), (6, 1, False), (7, 2, False), (9, 3, True)):
        model.configure(words(OP_PLAN_WRITE, entry, *PlanEntry(context, 2, 4, False, fresh).encode().to_bytes(4, "big")))
    model.configure(generate.context_write(2, [(0x400000, 0)] * 8, [0x800] * 8))
    return model


def test_every_load_rule_counts():
    model = switching_model()
    model.run(symbol_samples(30, marker_at=0), [5 << 20, 6 << 20 | 20, 7 << 20 | 40])
    assert [switch.rule for switch in model.strobe_switches] == ["fresh", "kept", "restored"]
    assert model.read_register(REG_SWITCHES) == 3
    assert model.read_register(REG_STATUS) == 7 << 10 | 1 << 8 | 1 << 7 | 2


def test_replaced_strobe_loads_and_counts_nothing():
    model = switching_model()
    strobes = [5 << 20, STROBE_REPLACED << 28 | 9 << 20 | 20, 7 << 20 | 20]
    model.run(symbol_samples(30, marker_at=0), strobes)
    assert model.read_register(REG_SWITCHES) == 2 and model.read_register(REG_STROBES_REPLACED) == 1
    assert model.read_register(REG_STATUS) >> 10 == 7

    # the state around each load: nothing moves at the replaced strobe
    first, replaced, second = model.strobe_states()
    assert first == (0, 1 << 18 | 5 << 10 | 1 << 7 | 1)
    assert replaced == (second[0], second[0]) == (first[1] | 1 << 8, first[1] | 1 << 8)
    assert second[1] == 2 << 18 | 7 << 10 | 1 << 8 | 1 << 7 | 2


def test_switch_read_back_across_resets():
    model = switching_model()
    model.run(symbol_samples(30, marker_at=0), [5 << 20, 7 << 20 | 20])
    model.reset(RESET_FE)
    assert model.read_register(REG_SWITCHES) == 2 and model.read_register(REG_STATUS) >> 10 == 7
    model.reset(RESET_EQ)
    assert model.read_register(REG_SWITCHES) == 0 and model.read_register(REG_STATUS) == 0


def test_switch_pending_across_flush_loads_at_first_new_symbol():
    model = switching_model()
    samples = symbol_samples(30, marker_at=0)
    with pytest.raises(AssertionError):
        switching_model().run(samples, [5 << 20, 7 << 20 | 60])
    old = model.run(samples, [5 << 20, 7 << 20 | 60], cut_pending=True)
    assert [symbol.tuser >> 2 for symbol in old].count(1) == 1
    assert model.read_register(REG_STATUS) == 1 << 9 | 5 << 10 | 1 << 8 | 1 << 7 | 1
    model.reset(RESET_FE)
    flushed = (list(model.taps), list(model.powers))
    new = model.run(symbol_samples(10), [])
    assert new[0].tuser & 4 and not any(symbol.tuser & 4 for symbol in new[1:])
    assert model.read_register(REG_STATUS) == 7 << 10 | 1 << 7 | 2 and model.read_register(REG_SWITCHES) == 2
    assert model.carried_load == (1 << 18 | 5 << 10 | 1 << 7 | 1, 2 << 18 | 7 << 10 | 1 << 7 | 2)
    saved = unpack_context([model.banks[bank][2] for bank in range(4)], [model.banks[bank][3] for bank in range(4)])
    assert saved == flushed


def test_switch_pending_across_eq_reset_is_dropped():
    model = switching_model()
    model.run(symbol_samples(30, marker_at=0), [5 << 20, 7 << 20 | 60], cut_pending=True)
    model.reset(RESET_EQ)
    new = model.run(symbol_samples(10), [])
    assert not any(symbol.tuser & 4 for symbol in new)
    assert model.read_register(REG_STATUS) == 0 and model.read_register(REG_SWITCHES) == 0


def test_switches_saturate():
    model = switching_model()
    model.switches = 0xFFFD
    model.run(symbol_samples(40, marker_at=0), [5 << 20, 6 << 20 | 20, 9 << 20 | 40, 7 << 20 | 60])
    assert [state[1] >> 18 for state in model.strobe_states()] == [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF]
    assert model.read_register(REG_SWITCHES) == 0xFFFF


# PACKETS AND PAIRING
def test_malformed_packet_is_counted_and_ignored():
    model = IkaiteEq()
    model.configure(words(OP_REG_WRITE, REG_REF_AMP, 0, 0, 0x12))
    model.configure(words(0x09, 1))
    answer = model.configure(words(OP_REG_READ, REG_REF_AMP) + words(OP_REG_READ, REG_PACKETS_DROPPED))
    assert [byte for _, byte in answer] == [2, REG_REF_AMP, 0, 0, 0x2D, 0x41, 2, REG_PACKETS_DROPPED, 0, 0, 0, 2]
    assert answer[5][0] and answer[11][0] and not answer[4][0]


def test_truncated_packet_aborted_by_eq_reset():
    model = IkaiteEq()
    model.configure(words(OP_REG_WRITE, REG_INIT_POWER, 0, 0, 0x12, 0x34, last=False))
    model.reset(RESET_EQ)
    model.configure(words(OP_REG_WRITE, REG_INIT_POWER, 0, 0, 0x00, 0x07))
    assert model.registers[REG_INIT_POWER] == 7
    assert model.packets_dropped == 0


def test_pair_drops():
    model = IkaiteEq()
    samples = [sample(1, 1, 0), sample(1, 1, 1), sample(1, 1, 1), sample(1, 1, 0), sample(1, 1, 2)]
    symbols = model.run(samples, [])
    assert len(symbols) == 1 and symbols[0].first_sample == 2
    answer = model.configure(words(OP_REG_READ, REG_PAIR_DROPS))
    assert answer[-1] == (True, 3)


def test_register_fields_masked():
    model = IkaiteEq()
    model.configure(words(OP_REG_WRITE, REG_REF_AMP, 0xFF, 0xFF, 0xFF, 0xFF))
    assert model.read_register(REG_REF_AMP) == 0x7FFF


# CASES
@pytest.mark.parametrize("build", generate.RUNS, ids=lambda build: build.__name__[4:])
def test_cases_match_generator(build):
    files = build().files()
    run = os.path.dirname(os.path.dirname(next(iter(files))))
    committed = {os.path.relpath(os.path.join(folder, name), generate.CASES)
                 for folder, _, names in os.walk(os.path.join(generate.CASES, run)) for name in names}
    assert committed == set(files)
    for path, text in files.items():
        with open(os.path.join(generate.CASES, path)) as handle:
            assert handle.read() == text, path


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__]))
