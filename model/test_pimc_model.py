# Reference model tests

import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pimc_model as pm

ALL_VALID = (1, 1, 1, 1)
ZERO_TX = ((0, 0),) * 4
NO_COEFS = [(0, 0)] * pm.TAPS
SPREAD_LAGS = (0, 3, 6, 9, 12, 15, 17, 14)


def window_power(samples, window):
    segment = samples[pm.WINDOW * window:pm.WINDOW * (window + 1)]
    return sum(i * i + q * q for i, q in segment) / len(segment)


def term_profile(channel, term):
    return [i * i + q * q for i, q in
            (channel.read_word(term * channel.lags + j) for j in range(channel.lags))]


def assert_peak_at(profile, lag_index):
    """Fail unless lag_index holds the largest sum, 6 dB above every other lag."""
    peak = max(range(len(profile)), key=profile.__getitem__)
    assert peak == lag_index, f"peak at lag index {peak}, expected {lag_index}"
    others = [power for j, power in enumerate(profile) if j != lag_index]
    assert profile[lag_index] > 4 * max(others), "peak less than 6 dB above the next lag"


def run_single_lag(base, tap, lanes=pm.DEFAULT_LANES, windows=8):
    true_coefs = list(NO_COEFS)
    true_coefs[tap] = (1 << 20, -(1 << 19))
    tx = pm.random_tx(windows * pm.WINDOW, seed=41, rms=12000.0)
    rx = pm.pim_channel_rx(true_coefs, tx, base, noise_seed=42, lanes=lanes)
    channel = pm.ChannelModel(lanes)
    channel.set_base_lags(base)
    channel.corr_en = True
    for n in range(len(tx)):
        channel.step(tx[n], ALL_VALID, rx[n], 1)
    return channel


def refinement_case(tx, seed, noise_rms=8.0, magnitude=1 << 16):
    true_coefs = [pm.random_coefs(seed + c, magnitude) for c in range(4)]
    streams = [pm.pim_channel_rx(true_coefs[c], tx, SPREAD_LAGS, noise_seed=seed + 10 + c,
                                 noise_rms=noise_rms) for c in range(4)]
    rx = [tuple(streams[c][m] for c in range(4)) for m in range(len(tx))]
    return true_coefs, rx


# Rounding and saturation

def test_rnd_rounds_half_up():
    assert pm.rnd_int(5, 1) == 3
    assert pm.rnd_int(-5, 1) == -2
    assert pm.rnd_int(3, 2) == 1
    assert pm.rnd_int(-6, 2) == -1
    assert pm.rnd_int(-2, 2) == 0
    assert pm.rnd_int(-3, 2) == -1
    assert pm.rnd_int(-7, 0) == -7
    assert pm.rnd((6, -6), 2) == (2, -1)


def test_sat_limits_each_part():
    assert pm.sat((40000, -40000), 16) == (32767, -32768)
    assert pm.sat((32767, -32768), 16) == (32767, -32768)
    assert pm.sat((2048, -2049), 12) == (2047, -2048)
    assert pm.sat((1 << 23, -(1 << 23) - 1), 24) == ((1 << 23) - 1, -(1 << 23))


def test_trunc_div_rounds_toward_zero():
    assert pm.trunc_div(7, 2) == 3
    assert pm.trunc_div(-7, 2) == -3
    assert pm.trunc_div(7, -2) == -3
    assert pm.trunc_div(-8, 2) == -4


# Basis terms

def test_basis_term_hand_checked():
    # Check rounding of both products
    assert pm.basis_term((1000, -2000), (1000, -2000), (1000, -2000)) == (0, -1)

    # Check scale and rotation
    assert pm.basis_term((16384, 0), (16384, 0), (16384, 0)) == (256, 0)
    assert pm.basis_term((0, 16384), (0, 16384), (0, 16384)) == (0, 256)

    # Check saturation at full scale
    assert pm.basis_term((32767, 32767), (32767, 32767), (32767, 32767)) == (2047, 2047)


def test_term_table_and_missing_paths():
    tx = ((16384, 0), (0, 16384), (-16384, 0), (0, -16384))
    terms = pm.basis_terms(tx)
    assert terms[:4] == ((256, 0), (0, 256), (-256, 0), (0, -256))
    assert terms[4] == pm.basis_term(tx[0], tx[0], tx[1])
    assert terms[4] == (0, -256)
    assert terms[7] == pm.basis_term(tx[3], tx[3], tx[0])
    assert terms[7] == (-256, 0)

    # Zero every term that uses a missing path
    muted = pm.basis_terms(tx, (1, 0, 1, 1))
    assert muted[1] == (0, 0) and muted[4] == (0, 0) and muted[5] == (0, 0)
    assert muted[0] == (256, 0) and muted[6] == terms[6]


def test_broadcast_packing():
    terms = ((-1, 2), (0, 0), (2047, -2048), (0, 0), (0, 0), (0, 0), (0, 0), (-5, -6))
    data, sign_a, sign_b = pm.broadcast_fields(terms)
    assert data & 0xFFFFFF == 0x002FFF
    assert (data >> 48) & 0xFFFFFF == 0x8007FF
    assert (data >> 168) & 0xFFFFFF == 0xFFAFFB
    assert sign_a == sign_b == 0b1100000000100001
    word = pm.broadcast_word(terms)
    assert word & ((1 << 192) - 1) == data
    assert (word >> 192) & 0xFFFF == sign_a
    assert word >> 208 == sign_b
    assert pm.csgn((0, -1)) == (1, -1)


# Canceller and stream

def test_estimate_lag_and_scale():
    history = [pm.ZERO_TERMS] * 23
    history[3] = ((256, 0),) * 8
    coefs = list(NO_COEFS)
    coefs[0] = (1 << 22, 0)
    assert pm.estimate(coefs, history, (0,) * 8) == (4096, 0)

    # Use only the upper 16 bits of each part
    coefs[0] = ((1 << 22) + 255, -(1 << 22) - 1)
    assert pm.estimate(coefs, history, (0,) * 8) == (4096, -4096)

    # Move the tap with the base lag
    assert pm.estimate(coefs, history, (1,) * 8) == (0, 0)
    history[4] = ((256, 0),) * 8
    assert pm.estimate(coefs, history, (1,) * 8) == (4096, -4096)


def test_base_lag_change_reaches_tap_k_k_samples_late():
    history = [pm.ZERO_TERMS] * 23
    history[4] = ((256, 0),) * 8
    coefs = list(NO_COEFS)
    coefs[1] = (1 << 22, 0)

    # Tap 1 of term 0 reads lag 4 at base 0, and lag 14 at base 10
    old, new = (0,) * 8, (10,) + (0,) * 7
    assert pm.estimate(coefs, history, old, [old, old, old]) == (4096, 0)
    assert pm.estimate(coefs, history, new, [new, old, old]) == (4096, 0)
    assert pm.estimate(coefs, history, new, [new, new, old]) == (0, 0)
    history[14] = ((256, 0),) * 8
    assert pm.estimate(coefs, history, new, [new, new, old]) == (4096, 0)


def test_rx_latency_is_six_slots():
    channel = pm.ChannelModel()
    rx = [(100 + n, -n) for n in range(20)]
    valid = [0 if n == 9 else 1 for n in range(20)]
    outputs = [channel.step(ZERO_TX, ALL_VALID, rx[n], valid[n]) for n in range(20)]
    assert all(not out.valid and out.data == (0, 0) for out in outputs[:6])
    for n in range(14):
        expected_valid = bool(valid[n])
        assert outputs[n + 6].valid == expected_valid
        assert outputs[n + 6].data == (rx[n] if expected_valid else (0, 0))


def test_invalid_rx_counts_as_zero_residual():
    channel = pm.ChannelModel(16)
    channel.corr_en = True
    channel.load([(1 << 22, 1 << 21)] * pm.TAPS)
    tx = ((16384, 0),) * 4
    outputs = [channel.step(tx, ALL_VALID, (500, 500), 0) for _ in range(2 * pm.WINDOW)]
    assert all(out == ((0, 0), False) for out in outputs)
    assert channel.status() >> 3 == 2
    assert all(channel.read_word(v) == (0, 0) for v in range(8 * channel.lags))


def test_missing_tx_sample_keeps_alignment():
    tx = [((16384, 0),) * 4 for _ in range(10)]
    tx_valid = [ALL_VALID] * 10
    tx_valid[2] = (1, 1, 0, 1)
    coefs = list(NO_COEFS)
    coefs[6] = (1 << 22, 0)
    rx = pm.pim_channel_rx(coefs, tx, (0,) * 8, noise_seed=1, noise_rms=0.0, tx_valid=tx_valid)
    assert [r[0] for r in rx] == [0, 0, 0, 4096, 4096, 0, 4096, 4096, 4096, 4096]


# Correlation windows

def test_single_lag_peaks_at_first_lag():
    channel = run_single_lag((0,) * 8, tap=3 * 2)
    assert_peak_at(term_profile(channel, 2), 0)


def test_single_lag_peaks_at_last_lag():
    lags = pm.lags_for(pm.DEFAULT_LANES)
    channel = run_single_lag((lags - 3,) * 8, tap=3 * 5 + 2)
    assert_peak_at(term_profile(channel, 5), lags - 1)


def test_wrong_lag_does_not_peak():
    channel = run_single_lag((4,) * 8, tap=3 * 1 + 1)
    profile = term_profile(channel, 1)
    assert_peak_at(profile, 5)
    for wrong in (4, 6, 0):
        with pytest.raises(AssertionError):
            assert_peak_at(profile, wrong)


def test_window_counting_follows_corr_en():
    channel = pm.ChannelModel(16)
    for n in range(6 * pm.WINDOW):
        window, offset = divmod(n, pm.WINDOW)
        if (window, offset) == (1, 10):
            channel.corr_en = True
        if (window, offset) == (3, 30):
            channel.corr_en = False
        if (window, offset) == (4, 0):
            channel.corr_en = True
        channel.step(ZERO_TX, ALL_VALID, (1, 0), 1)
    assert channel.status() >> 3 == 3
    assert channel.read_word(0) == (3 * pm.WINDOW, -3 * pm.WINDOW)


def test_read_back_map():
    channel = pm.ChannelModel()
    channel.sums = [(v, -v) for v in range(8 * channel.lags)]
    channel.coefs = [(i + 1, -(i + 1)) for i in range(pm.TAPS)]
    last = 8 * channel.lags - 1
    assert channel.read_word(2 * channel.lags + 7) == (2 * channel.lags + 7, -(2 * channel.lags + 7))
    assert channel.read_word(last) == (last, -last)
    assert channel.read_word(8 * channel.lags) == (0, 0)
    assert channel.read_word(191) == (0, 0)
    assert channel.read_word(192) == (1, -1)
    assert channel.read_word(215) == (24, -24)
    assert channel.read_word(216) == (0, 0)
    assert pm.acc_location(47) == (2, 15)
    assert pm.acc_location(159) == (0, 53)


def test_long_term_sums_saturate_after_512_full_scale_windows():
    # Drive every sign to -1-j and the residual to full scale
    tx = ((-16384, -16384),) * 4
    channel = pm.ChannelModel()
    full = 1 << 22
    slot = 0
    for window in range(514):
        for _ in range(pm.WINDOW):
            channel.corr_en = slot >= pm.WINDOW
            channel.step(tx, ALL_VALID, (-32768, -32768), 1)
            slot += 1
        if slot == pm.WINDOW:
            continue
        if window == 511:
            assert channel.read_word(0) == (511 * full, 0)
            assert not channel.overflow
    assert channel.status() & 1
    assert channel.status() >> 3 == 513
    assert all(channel.read_word(v) == ((1 << 31) - 1, 0) for v in range(8 * channel.lags))

    # Clear, then count one window again
    channel.clear()
    assert channel.status() & 1 == 0
    assert channel.read_word(5) == (0, 0)
    for _ in range(pm.WINDOW):
        channel.step(tx, ALL_VALID, (-32768, -32768), 1)
    assert channel.read_word(5) == (full, 0)


def test_long_term_sums_saturate_negative_at_16_lanes():
    channel = pm.ChannelModel(16)
    channel.corr_en = True
    per_window = -pm.WINDOW * 65535
    for window in range(513):
        for _ in range(pm.WINDOW):
            channel.step(ZERO_TX, ALL_VALID, (32767, -32768), 1)
        if window == 511:
            assert channel.read_word(63) == (-512 * pm.WINDOW, 512 * per_window)
            assert not channel.overflow
    assert channel.overflow
    assert channel.read_word(63) == (-513 * pm.WINDOW, -(1 << 31))


# Coefficient update and load

def test_update_in_force_from_sample_112():
    tx = ((-16384, -16384),) * 4
    channel = pm.ChannelModel()
    channel.track_en = True
    rx = (1000, 0)
    for _ in range(112):
        channel.step(tx, ALL_VALID, rx, 1)
    assert channel.read_word(192) == (0, 0)
    assert channel.residuals[-1] == rx

    # Check the first tap against the hand-worked sum (-58000, 58000) >> 4
    channel.step(tx, ALL_VALID, rx, 1)
    assert channel.read_word(192) == (-3625, 3625)
    assert channel.read_word(193) == pm.rnd((-56000, 56000), 4)
    assert channel.residuals[-1] != rx


def test_load_wins_over_update():
    tx = ((-16384, -16384),) * 4
    loaded = [(i << 8, -(i << 8)) for i in range(pm.TAPS)]
    channel = pm.ChannelModel()
    channel.track_en = True
    coefs_at = {}
    for n in range(260):
        if n == 100:
            channel.load(loaded)
        channel.step(tx, ALL_VALID, (1000, 0), 1)
        coefs_at[n] = list(channel.coefs)
    assert coefs_at[99] == NO_COEFS
    assert coefs_at[100] == loaded
    assert coefs_at[239] == loaded
    assert coefs_at[240] != loaded


def test_update_converges_on_known_channel():
    # Track a 24-tap channel from zero coefficients
    windows = 96
    base = (2, 5, 0, 9, 12, 17, 1, 6)
    true_coefs = pm.random_coefs(11, 1 << 18)
    tx = pm.random_tx(windows * pm.WINDOW, seed=5, rms=16000.0)
    rx = pm.pim_channel_rx(true_coefs, tx, base, noise_seed=7, noise_rms=8.0)
    channel = pm.ChannelModel()
    channel.set_base_lags(base)
    channel.track_en = True
    channel.mu = 1
    outputs = [channel.step(tx[n], ALL_VALID, rx[n], 1) for n in range(len(tx))]
    corrected = [out.data for out in outputs[6:]]

    # Compare with the first window, measured before any update
    start = window_power(corrected, 0)
    levels = [10 * math.log10(window_power(corrected, w) / start) for w in range(windows - 1)]
    assert all(level <= -20.0 for level in levels[windows // 2:])
    assert not channel.coef_saturated


def test_coefficient_saturation_is_sticky():
    channel = pm.ChannelModel()
    channel.coefs = [((1 << 23) - 10, 0)] * pm.TAPS
    channel.mu = 0
    steps = [(100, 0)] * pm.TAPS
    channel.apply_update(steps)
    assert channel.coefs[0] == ((1 << 23) - 1, 0)
    assert channel.status() & 2
    channel.clear()
    assert channel.status() & 2 == 0


# Capture and refinement

def test_capture_memory_layout():
    tx = [tuple((m, -p) for p in range(4)) for m in range(512)]
    rx = [tuple((-m, p) for p in range(4)) for m in range(512)]
    macros = pm.capture_memory(tx, rx)
    assert (macros[1][2] >> 64) & 0xFFFFFFFF == pm.pack_sample((5, -2))
    assert macros[2][3] & 0xFFFFFFFF == pm.pack_sample((-6, 0))
    assert macros[3][255] >> 96 == pm.pack_sample((-511, 3))
    assert pm.capture_address(3, 6) == 0x4000 + 4 * 30


def test_refinement_hand_checked():
    tx = [((16384, 0),) * 4] + [ZERO_TX] * 511
    rx = [ZERO_TX] * 512
    rx[3] = ((1000, -64), (0, 0), (0, 0), (0, 0))
    gram, xcorr, solutions, skip = pm.refine(tx, rx, SPREAD_LAGS, [NO_COEFS] * 4, sweeps=0)
    assert all(gram[i][i] == (16384, 0) for i in range(pm.TAPS))
    assert gram[0][1] == (0, 0)
    assert xcorr[0][0] == (4000, -256)
    assert solutions[0][0] == (1024000, -65536)
    assert all(c == (0, 0) for c in solutions[0][1:])
    assert not skip

    # Check the memory words
    words = pm.refine_words(gram, xcorr, solutions)
    macros = pm.refine_memory(gram, xcorr, solutions)
    assert words[25] == gram[1][1]
    assert words[576] == (4000, -256)
    assert words[672] == (1024000, -65536)
    assert macros[2][672 - 512] == pm.pack_sample((1024000, -65536), 32)


def test_diagonal_threshold_is_1024():
    rx = [ZERO_TX] * 512
    start = [[(1 << 20, -(1 << 20))] * pm.TAPS for _ in range(4)]

    # Sum four samples of term (32, 0) to a diagonal of exactly 1024
    tx = [((8192, 0),) * 4] * 4 + [ZERO_TX] * 508
    gram, xcorr, solutions, skip = pm.refine(tx, rx, SPREAD_LAGS, start, sweeps=0)
    assert gram[0][0] == (1024, 0)
    assert not skip

    # Skip every unknown with three samples
    tx = [((8192, 0),) * 4] * 3 + [ZERO_TX] * 509
    gram, xcorr, solutions, skip = pm.refine(tx, rx, SPREAD_LAGS, start, sweeps=0)
    assert gram[0][0] == (768, 0)
    assert skip
    assert all(c == (0, 0) for row in solutions for c in row)


def test_full_scale_refinement_reproduces_coefficients():
    tx = pm.corner_tx(pm.CAPTURE_SAMPLES, seed=3)
    true_coefs, rx = refinement_case(tx, seed=20)
    gram, xcorr, solutions, skip = pm.refine(tx, rx, SPREAD_LAGS, [NO_COEFS] * 4, sweeps=3)
    assert not skip

    # Check that the sums needed more than 32 bits before the shift
    assert min(gram[i][i][0] for i in range(pm.TAPS)) > 1 << 29
    words = pm.refine_words(gram, xcorr, solutions)
    assert all(-(1 << 31) <= part < (1 << 31) for word in words for part in word)

    # Compare every solution with the channel
    for c in range(4):
        for i in range(pm.TAPS):
            assert abs(solutions[c][i][0] - true_coefs[c][i][0]) <= 256
            assert abs(solutions[c][i][1] - true_coefs[c][i][1]) <= 256


def test_muted_tx_path_gives_zero_and_diag_skip():
    tx = [(s[0], s[1], s[2], (0, 0)) for s in pm.corner_tx(pm.CAPTURE_SAMPLES, seed=4)]
    true_coefs, rx = refinement_case(tx, seed=60)
    start = [[(1 << 20, 1 << 20)] * pm.TAPS for _ in range(4)]
    gram, xcorr, solutions, skip = pm.refine(tx, rx, SPREAD_LAGS, start, sweeps=7)
    assert skip
    muted_taps = [3 * t + k for t in (3, 6, 7) for k in range(3)]
    for c in range(4):
        for i in range(pm.TAPS):
            if i in muted_taps:
                assert gram[i][i] == (0, 0)
                assert solutions[c][i] == (0, 0)
            else:
                assert abs(solutions[c][i][0] - true_coefs[c][i][0]) <= 256


def test_top_refine_loads_every_channel():
    model = pm.PimcModel(16)
    model.configure(base_lags=(0, 1, 2, 3, 4, 5, 5, 31))
    assert model.channels[2].base_lags[7] == 5
    tx = pm.corner_tx(pm.CAPTURE_SAMPLES + 4, seed=8)
    model.step(tx[0], ALL_VALID, ZERO_TX, ALL_VALID)
    model.start_capture()
    for n in range(1, len(tx)):
        model.step(tx[n], ALL_VALID, ((n, 0),) * 4, ALL_VALID)
    assert len(model.captured_tx) == pm.CAPTURE_SAMPLES
    assert model.captured_tx[0] == tx[1]
    result = model.refine(sweeps=1)
    model.step(ZERO_TX, ALL_VALID, ZERO_TX, ALL_VALID)
    for c in range(4):
        assert model.channels[c].coefs == result[2][c]


def test_refine_read_refused_while_a_command_runs():
    words = [(w - 384, 1000 * w) for w in range(768)]
    assert pm.refine_read(words, 0x8000 + 8 * 5, 0x0) == (pm.OKAY, (5 - 384) & 0xFFFFFFFF)
    assert pm.refine_read(words, 0x8000 + 8 * 767 + 4, 0x0) == (pm.OKAY, 767000)
    for status in (0x1, 0x2, 0x4, 0x7, 0xFF0C):
        assert pm.refine_read(words, 0x8000 + 8 * 5, status) == (pm.SLVERR, 0)
    assert pm.refine_read(words, 0x8000, 0xFF08) == (pm.OKAY, (-384) & 0xFFFFFFFF)
    for address in (0x7FFC, 0x9800, 0x8002):
        with pytest.raises(ValueError):
            pm.refine_read(words, address, 0)


def test_lanes_range():
    assert pm.lags_for(16) == 8
    assert pm.lags_for(48) == 24
    for lanes in (14, 15, 50):
        with pytest.raises(ValueError):
            pm.lags_for(lanes)
