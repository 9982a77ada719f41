# =============================================================================
#  test_model.py         Tests of the reference model
# =============================================================================

import filecmp
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod_model as model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Error bounds, in output LSBs after scaling by 2^exponent
FFT_MAX_ERROR    = 40
FFT_RMS_ERROR    = 8
PHASOR_MAX_ERROR = 5

# -----------------------------------------------------------------------------
#  FFT against a floating-point DFT
# -----------------------------------------------------------------------------


def fft_inputs():
    rng = random.Random(7)
    full = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(1024)]
    small = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(1024)]
    noise = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(1024)]
    tone = [model.rotation((123 * 64 * n + 999) & 0xFFFF) for n in range(1024)]
    dc = [(-32768, -32768)] * 1024
    return {"full": full, "small": small, "noise": noise, "tone": tone, "dc": dc}


@pytest.mark.parametrize("name", sorted(fft_inputs()))
def test_fft_matches_dft(name):
    numpy = pytest.importorskip("numpy", reason="numpy provides the floating-point reference DFT")
    samples = fft_inputs()[name]
    memory, exponent, shifts = model.fft(model.capture_memory(samples))
    assert exponent == sum(shifts)

    reference = numpy.fft.fft(numpy.array([complex(i, q) for i, q in samples]))
    result = numpy.array([complex(i, q) for i, q in memory]) * 2.0 ** exponent
    error = numpy.abs(result - reference) / 2.0 ** exponent
    assert error.max() <= FFT_MAX_ERROR
    assert math.sqrt(numpy.mean(error ** 2)) <= FFT_RMS_ERROR


def test_fft_exponent_of_full_scale_dc():
    memory, exponent, shifts = model.fft(model.capture_memory([(-32768, -32768)] * 1024))
    assert shifts == [3, 2, 2, 2, 2]
    assert exponent == 11
    assert memory[0] == (-16384, -16384)
    assert all(value == (0, 0) for value in memory[1:])


def test_fft_three_multipliers_same_result():
    samples = fft_inputs()["noise"]
    assert model.fft(model.capture_memory(samples), 3) == model.fft(model.capture_memory(samples), 4)


# -----------------------------------------------------------------------------
#  Twiddle table and phasor
# -----------------------------------------------------------------------------


def test_twiddle_fold_matches_direct():
    for exponent in range(1024):
        angle = 2 * math.pi * exponent / 1024
        direct = (round(32767 * math.cos(angle)), -round(32767 * math.sin(angle)))
        assert model.twiddle(exponent) == direct, exponent


def test_rotation_within_bound():
    worst = 0.0
    for word in range(65536):
        c, s = model.rotation(word)
        angle = 2 * math.pi * word / 65536
        worst = max(worst, abs(c - 32767 * math.cos(angle)), abs(s - 32767 * math.sin(angle)))
    assert worst <= PHASOR_MAX_ERROR


def test_correction_phasor_is_negative_rotation():
    rng = random.Random(11)
    for _ in range(2000):
        slope = rng.randint(-32768, 32767)
        bin_index = rng.randrange(1024)
        cos_part, sin_part = model.unpack_iq(model.correction_phasor(slope, bin_index))
        phi = 2 * math.pi * ((slope * model.subcarrier(bin_index)) % 65536) / 65536
        expected = 32767 * complex(math.cos(-phi), math.sin(-phi))
        assert abs(cos_part - expected.real) <= PHASOR_MAX_ERROR
        assert abs(sin_part - expected.imag) <= PHASOR_MAX_ERROR


def test_subcarrier_index_is_signed():
    assert [model.subcarrier(b) for b in (0, 1, 511, 512, 1023)] == [0, 1, 511, -512, -1]


# -----------------------------------------------------------------------------
#  Addressing
# -----------------------------------------------------------------------------


def test_digit_reverse():
    assert model.digit_reverse(1) == 256
    assert model.digit_reverse(4) == 64
    assert model.digit_reverse(6) == 576
    assert model.digit_reverse(1023) == 1023
    assert sorted(model.digit_reverse(u) for u in range(1024)) == list(range(1024))
    assert all(model.digit_reverse(model.digit_reverse(u)) == u for u in range(1024))


# -----------------------------------------------------------------------------
#  Saturation and rounding corners
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (-32768, -32768), (-32769, -32768), (0, 0), (1 << 40, 32767),
])
def test_sat16(value, expected):
    assert model.sat16(value) == expected


@pytest.mark.parametrize("x, w, expected", [
    ((-32768, -32768), (-32768, -32768), (0, 32767)),
    ((-32768, 0), (-32768, 0), (32767, 0)),
    ((-16384, -16384), (-32768, -32768), (0, 32767)),
    ((32767, 32767), (32767, 32767), (0, 32767)),
    ((1, 0), (16384, 0), (1, 0)),
    ((-1, 0), (16384, 0), (0, 0)),
    ((-1, 0), (16385, 0), (-1, 0)),
])
def test_round_mul_corners(x, w, expected):
    assert model.round_mul(x, w, 4) == expected
    assert model.round_mul(x, w, 3) == expected


def test_atom_saturates():
    inputs = [(32767, -32768)] * 4
    assert model.radix4_atom(inputs)[0] == (32767, -32768)
    assert model.radix4_atom(inputs)[2] == (0, 0)


def test_gather_shift_fifteen():
    memory = [(-3000, 2999)] * 1024
    word = model.gather(memory, 0, 15, 5, model.pack_iq(32767, 0))
    assert model.unpack_iq(word) == (-1, 0)
    word = model.gather(memory, 4, 2, 5, model.pack_iq(32767, 0))
    assert model.unpack_iq(word) == (-3000, 2999)


def test_pilot_sums_saturate():
    user = model.User(0, (1 << 23) - 10, -(1 << 23) + 10)
    user.accumulate((100, -100))
    assert (user.sum_i, user.sum_q) == ((1 << 23) - 1, -(1 << 23))


# -----------------------------------------------------------------------------
#  Complex multiplier forms
# -----------------------------------------------------------------------------


def test_three_and_four_multipliers_equal():
    rng = random.Random(3)
    corners = (-32768, -32767, -1, 0, 1, 32766, 32767)
    pairs = [((a, b), (c, d)) for a in corners for b in corners for c in corners for d in corners]
    for _ in range(20000):
        pairs.append(tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)))
    for x, w in pairs:
        assert model.cmul3(x, w) == model.cmul4(x, w), (x, w)


# -----------------------------------------------------------------------------
#  Pilots, slopes and tags
# -----------------------------------------------------------------------------


def test_pilot_correlation_rounding():
    bins = [[(0, 0)] * 12 for _ in range(4)]
    bins[0][0] = (256, 0)
    bins[0][3] = (128, 128)
    bins[3][8] = (-1, 0)
    bins[3][11] = (32768 // 2, -32768 // 2)
    assert model.pilot_correlation(bins) == (1, 1)
    bins[1][0] = (300, 300)
    bins[1][3] = (300, -300)
    assert model.pilot_correlation(bins) == (1, -2)


@pytest.mark.parametrize("user, gain, expected", [
    ((100, 0, 0), 0xFFFF, (100, 0, 0)),
    ((100, 12345, 0), 0xFFFF, (100, 0, 0)),
    ((100, 0, -3), 0xA000, (98, 0, 0)),
    ((0, 1 << 20, 1 << 19), 0x8000, (4096, 0, 0)),
    ((32000, 5, (1 << 23) - 1), 0xFFFF, (32767, 0, 0)),
    ((-32000, 5, -(1 << 23)), 0xFFFF, (-32768, 0, 0)),
])
def test_slope_step(user, gain, expected):
    entry = model.User(*user)
    model.slope_step(entry, gain)
    assert (entry.slope, entry.sum_i, entry.sum_q) == expected


def test_user_entry_layout():
    user = model.User(-2, -1, 5)
    assert user.pack() == 0xFFFE_FFFFFF_000005
    assert model.User.unpack(user.pack()).pack() == user.pack()


def test_tile_tag():
    assert model.tile_tag(0xA5, 0, 9, 3, 7) == 0xA509
    assert model.tile_tag(0xA5, 1, 9, 19, 7) == 0xA513
    assert model.tile_tag(0xA5, 2, 9, 3, 17) == 0xA521
    assert model.tile_tag(0xA5, 11, 9, 3, 7) == 0xA5B0


# -----------------------------------------------------------------------------
#  Capture rules and event outcomes
# -----------------------------------------------------------------------------


def buffer_states(event):
    strobes, samples = model.stimulus(6, event)
    numbers, missing = model.count_symbols(strobes, 6)
    states = {}
    for antenna in range(4):
        captures = model.capture_antenna(strobes, numbers, samples[antenna], lambda symbol, index: (0, 0))
        for symbol in range(6):
            capture = captures.get(symbol)
            states[(antenna, symbol)] = "missing" if capture is None else capture.status
    return states


@pytest.mark.parametrize("event, not_good", [
    ((model.EVENT_NONE, 0, 0, 0), set()),
    ((model.EVENT_LOST_SAMPLE, 2, 4, 700), {(2, 4)}),
    ((model.EVENT_EXTRA_SAMPLE, 1, 1, 300), {(1, 1)}),
    ((model.EVENT_EXTRA_SAMPLE, 3, 5, 1151), {(3, 5)}),
    ((model.EVENT_MISSING_STROBE, 0, 2, 0), {(a, 2) for a in range(4)}),
    ((model.EVENT_LATE_STROBE, 0, 1, 5), {(a, 1) for a in range(4)}),
    ((model.EVENT_EARLY_STROBE, 0, 4, 3), set()),
    ((model.EVENT_EARLY_STROBE, 0, 4, 8), {(a, 4) for a in range(4)}),
])
def test_event_outcomes(event, not_good):
    states = buffer_states(model.Event(*event))
    assert {key for key, state in states.items() if state != model.GOOD} == not_good


def test_missing_strobe_counted():
    strobes, _ = model.stimulus(6, model.Event(model.EVENT_MISSING_STROBE, 0, 2, 0))
    assert model.count_symbols(strobes, 6) == ([0, 1, 3, 4, 5], [2])


def test_trailing_partial_slot_not_gathered():
    zone = model.Zone(1, 4, 0, [0x0402] * 256)
    samples = [[[0] * model.SYMBOL_SAMPLES for _ in range(4)] for _ in range(4)]
    result = model.run_zone(zone, samples, [model.User() for _ in range(64)])
    assert result.slots == [True]
    assert [tag for tag, _ in result.tiles] == [position << 4 for position in range(12)]


# -----------------------------------------------------------------------------
#  Committed vectors
# -----------------------------------------------------------------------------


def test_vectors_are_reproducible(tmp_path):
    gen_cases.generate(str(tmp_path))
    expected = sorted(os.listdir(CASES))
    produced = sorted(os.listdir(tmp_path)) + ["README.rst"]
    assert sorted(produced) == expected
    for case in os.listdir(tmp_path):
        names = sorted(os.listdir(tmp_path / case))
        assert names == sorted(os.listdir(os.path.join(CASES, case))), case
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, os.path.join(CASES, case), names, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)


def read_case(case, name):
    with open(os.path.join(CASES, case, name)) as stream:
        return [int(line, 16) for line in stream if not line.startswith("//")]


def test_tiles_do_not_depend_on_nt_without_gain():
    """take_release runs strobe_burst with NT 24 against the first 24 tiles of each slot."""
    tiles, symbols, gain, _, kind, antenna, symbol, value = read_case("strobe_burst", "params.hex")[:8]
    assert gain == 0
    words = read_case("strobe_burst", "samples.hex")
    samples = [[words[(4 * k + a) * model.SYMBOL_SAMPLES:(4 * k + a + 1) * model.SYMBOL_SAMPLES]
                for a in range(model.ANTENNAS)] for k in range(symbols)]
    users = [model.User.unpack(word) for word in read_case("strobe_burst", "users_in.hex")]
    zone = model.Zone(24, symbols, gain, read_case("strobe_burst", "tilemap.hex"))
    result = model.run_zone(zone, samples, users, model.Event(kind, antenna, symbol, value))
    expected = read_case("strobe_burst", "expect_tiles.hex")
    slot_words = tiles * model.TILE_POSITIONS
    kept = [word for slot in range(len(expected) // slot_words)
            for word in expected[slot * slot_words:slot * slot_words + 24 * model.TILE_POSITIONS]]
    assert [(tag << 128) | data for tag, data in result.tiles] == kept
