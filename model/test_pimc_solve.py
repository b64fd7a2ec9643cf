# ============================================================
# test_pimc_solve.py  Tests of the solve model
# ============================================================
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pimc_solve as ps

# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------
REGRESSOR_SHIFT = [4, 4, 4, 0]
ELEMENT_SHIFT   = 8
TONES           = 156

# weights are compared against a floating-point solve of the same
# loaded Gram; the tolerance is four mantissa steps of the largest weight,
# with weights below 1/16 judged on the exponent-0 grid
TOLERANCE       = 2.0 ** -9
SMALL_WEIGHT    = 2.0 ** -4
GRID_STEP       = 2.0 ** -15


def rnd(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def conj_product(p, q):
    return (int(p.real) * int(q.real) + int(p.imag) * int(q.imag),
            int(p.real) * int(q.imag) - int(p.imag) * int(q.real))


def accumulate(x, y):
    """Gram items and cross-correlations with the per-type rounding."""
    gram = [0] * 16
    for j in range(4):
        gram[j] = sum(rnd(conj_product(v, v)[0], 2 * REGRESSOR_SHIFT[j])
                      for v in x[j])
    for (j, k), (item_re, item_im) in ps.OFFDIAG_ITEM.items():
        shift = REGRESSOR_SHIFT[j] + REGRESSOR_SHIFT[k]
        products = [conj_product(p, q) for p, q in zip(x[j], x[k])]
        gram[item_re] = sum(rnd(p[0], shift) for p in products)
        gram[item_im] = sum(rnd(p[1], shift) for p in products)
    gram = [ps.sat(v) for v in gram]
    xcorr = []
    for chain in range(y.shape[0]):
        row = []
        for j in range(4):
            shift = REGRESSOR_SHIFT[j] + ELEMENT_SHIFT
            products = [conj_product(p, q) for p, q in zip(x[j], y[chain])]
            row.append(ps.sat(sum(rnd(p[0], shift) for p in products)))
            row.append(ps.sat(sum(rnd(p[1], shift) for p in products)))
        xcorr.append(row)
    return gram, xcorr


def loaded_gram(gram, load_basis, load_replica):
    matrix = np.zeros((4, 4), complex)
    loads = [load_basis] * 3 + [load_replica]
    for j in range(4):
        matrix[j, j] = ps.sat(gram[j] + loads[j])
    for (j, k), (item_re, item_im) in ps.OFFDIAG_ITEM.items():
        matrix[j, k] = gram[item_re] + 1j * gram[item_im]
        matrix[k, j] = np.conj(matrix[j, k])
    return matrix


def float_weights(gram, xcorr, load_basis, load_replica, size=4):
    matrix = loaded_gram(gram, load_basis, load_replica)[:size, :size]
    result = []
    for row in xcorr:
        vector = np.array([row[2 * j] + 1j * row[2 * j + 1]
                           for j in range(size)])
        result.append(16 * np.linalg.solve(matrix, vector)[:3])
    return result


def scene(rng, tones=TONES, pilots=24, amplitude=800.0, weight_scale=1.0,
          noise=50.0, correlation=0.0, user=3000.0):
    """Basis, replica and eight chains of received elements."""
    white = rng.normal(size=(3, tones)) + 1j * rng.normal(size=(3, tones))
    basis = white.copy()
    basis[1] = correlation * white[0] + np.sqrt(1 - correlation ** 2) * white[1]
    basis *= amplitude
    basis = (np.clip(np.round(basis.real), -2048, 2047)
             + 1j * np.clip(np.round(basis.imag), -2048, 2047))
    replica = np.zeros(tones, complex)
    replica[:pilots] = (rng.choice([-1, 1], pilots)
                        + 1j * rng.choice([-1, 1], pilots))
    truth = ((rng.normal(size=(8, 3)) + 1j * rng.normal(size=(8, 3)))
             * weight_scale)
    users = user * rng.normal(size=(8, 1))
    received = (truth @ basis + users * replica
                + noise * rng.normal(size=(8, tones)))
    received = (np.clip(np.round(received.real), -32768, 32767)
                + 1j * np.clip(np.round(received.imag), -32768, 32767))
    return np.vstack([basis, replica]), received, truth


def accuracy_figures(x, words, reference):
    """Per chain: largest weight error in steps of 2^-15 and in steps of
    the chain's largest weight, and the residual of the PIM estimate (dB)."""
    got = np.array([ps.word_weights(word) for word in words])
    reference = np.array(reference)
    error = np.max(np.abs(got - reference), axis=1)
    largest = np.maximum(np.max(np.abs(reference), axis=1), SMALL_WEIGHT)
    estimate = reference @ x[:3]
    difference = (got - reference) @ x[:3]
    residual = 10 * np.log10(np.sum(np.abs(difference) ** 2, axis=1)
                             / np.sum(np.abs(estimate) ** 2, axis=1))
    return error / GRID_STEP, error / (largest * 2.0 ** -11), residual


def assert_close(words, reference):
    for word, expected in zip(words, reference):
        got = np.array(ps.word_weights(word))
        scale = max(np.max(np.abs(expected)), SMALL_WEIGHT)
        assert np.max(np.abs(got - expected)) <= TOLERANCE * scale


# ------------------------------------------------------------
# Primitive operations
# ------------------------------------------------------------
def test_shift_round_ties_up():
    assert ps.shift_round(5, 1) == 3
    assert ps.shift_round(-5, 1) == -2
    assert ps.shift_round(-6, 2) == -1
    assert ps.shift_round(3, -4) == 48


def test_lead_counts_magnitude_bits():
    assert ps.lead(0) == 0
    assert ps.lead(-1) == 0
    assert ps.lead(1) == 1
    assert ps.lead(-2) == 1
    assert ps.lead(ps.WORD_MAX) == 23
    assert ps.lead(ps.WORD_MIN) == 23


def test_reciprocal_values():
    assert ps.reciprocal(ps.PIVOT_FLOOR) == (0, 0, False)
    assert ps.reciprocal(-5) == (0, 0, False)
    assert ps.reciprocal(1 << 22) == (-(1 << 23), 22, True)
    assert ps.reciprocal(ps.WORD_MAX) == (-((1 << 45) // ps.WORD_MAX), 22, True)
    assert ps.reciprocal(3 << 9) == (-((1 << 45) // (3 << 21)), 10, True)


def test_cmac_conjugate_round_and_saturate():
    assert ps.cmac((1, 2), (3, 4), (5 << 16, 6 << 16), False, 16) == (10, -36)
    assert ps.cmac((1, 2), (3, 4), (5 << 16, 6 << 16), True, 16) == (-38, 0)
    assert ps.cmac((0, 0), (1, 1), (-3, 0), False, 1) == (2, 2)
    assert ps.cmac((0, 0), (ps.WORD_MAX, ps.WORD_MIN), (-(1 << 23), 0),
                   False, 0) == (ps.WORD_MAX, ps.WORD_MIN)


def test_word_layout():
    word = ps.pack_word([1, -1, 2047, -2048, 0, 5], 9)
    assert word & 0xFFF == 1
    assert (word >> 12) & 0xFFF == 0xFFF
    assert (word >> 24) & 0xFFF == 0x7FF
    assert (word >> 36) & 0xFFF == 0x800
    assert (word >> 60) & 0xFFF == 5
    assert (word >> 72) == 9
    assert ps.unpack_word(word) == ([1, -1, 2047, -2048, 0, 5], 9)


# ------------------------------------------------------------
# Against a floating-point solve
# ------------------------------------------------------------
@pytest.mark.parametrize("seed", range(64))
def test_random_well_conditioned(seed):
    rng = np.random.default_rng(seed)
    x, y, _ = scene(rng, amplitude=rng.uniform(400, 2000),
                    weight_scale=10 ** rng.uniform(-2, 0.5))
    gram, xcorr = accumulate(x, y)
    words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 256, 4)
    assert not floor_hit
    assert not clamp
    assert_close(words, float_weights(gram, xcorr, 256, 4))


@pytest.mark.parametrize("seed", range(4))
def test_correlated_basis(seed):
    rng = np.random.default_rng(100 + seed)
    x, y, _ = scene(rng, correlation=0.99, amplitude=1000)
    gram, xcorr = accumulate(x, y)
    words, floor_hit, _ = ps.solve_prb(gram, xcorr, 16, 4)
    assert not floor_hit
    assert_close(words, float_weights(gram, xcorr, 16, 4))


def test_weights_cancel_the_intermodulation():
    rng = np.random.default_rng(7)
    x, y, truth = scene(rng, weight_scale=0.5, noise=5.0)
    gram, xcorr = accumulate(x, y)
    words, _, _ = ps.solve_prb(gram, xcorr, 16, 0)
    for chain in range(8):
        got = np.array(ps.word_weights(words[chain]))
        assert np.max(np.abs(got - truth[chain])) < 0.01


# ------------------------------------------------------------
# Design review cases
# ------------------------------------------------------------
def test_zero_load_without_pilots_floors_replica_pivot():
    rng = np.random.default_rng(21)
    x, y, _ = scene(rng, pilots=0)
    gram, xcorr = accumulate(x, y)
    assert gram[3] == 0
    factor = ps.factor_prb(gram, 0, 0)
    assert factor["pivots"][3] == 0
    assert not factor["valid"][3]
    assert factor["nrs"][3] == 0
    assert all(factor["valid"][:3])
    words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 0, 0)
    assert not floor_hit
    assert not clamp
    assert_close(words, float_weights(gram, xcorr, 0, 0, size=3))


def test_indefinite_gram_from_saturation():
    gram = [0] * 16
    gram[0] = 1000
    gram[1] = ps.WORD_MAX
    gram[2] = 1 << 20
    gram[3] = 0
    gram[4] = ps.WORD_MAX
    gram[5] = ps.WORD_MAX
    xcorr = [[ps.WORD_MAX, 0, ps.WORD_MIN, 0, 1000, -1000, 0, 0]] * 8
    factor = ps.factor_prb(gram, 0, 0)
    assert factor["pivots"][1] <= 0
    assert not factor["valid"][1]
    assert factor["pivot_floor"]
    words, floor_hit, _ = ps.solve_prb(gram, xcorr, 0, 0)
    assert floor_hit
    for word in words:
        mantissas, exponent = ps.unpack_word(word)
        assert 0 <= exponent <= 15
        assert all(-2048 <= m <= 2047 for m in mantissas)


def test_small_load_on_pilot_prb_keeps_replica_pivot():
    rng = np.random.default_rng(33)
    x, y, _ = scene(rng, pilots=24, amplitude=1500)
    gram, xcorr = accumulate(x, y)
    assert 0 < gram[3] < 64
    factor = ps.factor_prb(gram, 1, 1)
    assert factor["valid"][3]
    assert factor["pivots"][3] > ps.PIVOT_FLOOR
    words, floor_hit, _ = ps.solve_prb(gram, xcorr, 1, 1)
    assert not floor_hit
    assert_close(words, float_weights(gram, xcorr, 1, 1))


def test_single_rounding_shift_would_lose_replica_pivot():
    rng = np.random.default_rng(33)
    x, _, _ = scene(rng, pilots=24, amplitude=1500)
    shared = sum(rnd(conj_product(v, v)[0], 8) for v in x[3])
    assert shared == 0
    gram_items = [abs(rnd(conj_product(p, q)[0], 4))
                  for p, q in zip(x[0], x[3])]
    assert sum(gram_items) > 0


# ------------------------------------------------------------
# Flags and exponent range
# ------------------------------------------------------------
def test_weight_clamp():
    gram = [0] * 16
    gram[0] = gram[1] = gram[2] = gram[3] = 1024
    xcorr = [[ps.WORD_MAX, -ps.WORD_MAX, 0, 0, 0, 0, 0, 0]] * 8
    words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 0, 0)
    assert clamp
    assert not floor_hit
    mantissas, exponent = ps.unpack_word(words[0])
    assert exponent == 15
    assert mantissas[:2] == [2047, -2048]
    assert mantissas[2:] == [0, 0, 0, 0]


def test_tiny_weights_use_exponent_zero():
    gram = [0] * 16
    gram[0] = gram[1] = gram[2] = gram[3] = 1 << 20
    # w0 = 16 * 64 / 2^20 = 2^-10, which is mantissa 32 at exponent 0
    xcorr = [[64, -64, 0, 0, 0, 0, 0, 0]] + [[1, 0, 0, 0, 0, 0, 0, 0]] * 7
    words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 0, 0)
    assert not clamp
    assert not floor_hit
    assert ps.unpack_word(words[0]) == ([32, -32, 0, 0, 0, 0], 0)
    assert ps.unpack_word(words[1]) == ([1, 0, 0, 0, 0, 0], 0)


def test_exponent_tracks_weight_size():
    gram = [0] * 16
    gram[0] = gram[1] = gram[2] = gram[3] = 1 << 16
    # w1 = 16 * 2^15 / 2^16 = 8, which is mantissa 1024 at exponent 8
    xcorr = [[0, 0, 1 << 15, 0, 0, 0, 0, 0]] * 8
    words, _, clamp = ps.solve_prb(gram, xcorr, 0, 0)
    assert not clamp
    assert ps.unpack_word(words[0]) == ([0, 0, 1024, 0, 0, 0], 8)


def test_zero_prb_gives_zero_words():
    words, floor_hit, clamp = ps.solve_prb([0] * 16, [[0] * 8] * 8, 0, 0)
    assert words == [0] * 8
    assert floor_hit
    assert not clamp


# ------------------------------------------------------------
# Accuracy limit
# ------------------------------------------------------------
# Figures of the specification's accuracy limit over eight PRBs: the
# range of each PRB's largest error in steps of 2^-15, the largest error
# in steps of a chain's largest weight, and the range of each PRB's worst
# residual of the PIM estimate in dB
LIMIT_PRBS  = 8
STEPS_SLACK = 0.1
DB_SLACK    = 1.0


def check_limit(figures, grid_steps, weight_steps, residual):
    grid, weight, power = (np.array(values) for values in zip(*figures))
    per_prb_grid = grid.max(axis=1)
    per_prb_power = power.max(axis=1)
    assert per_prb_grid.min() == pytest.approx(grid_steps[0], rel=STEPS_SLACK)
    assert per_prb_grid.max() == pytest.approx(grid_steps[1], rel=STEPS_SLACK)
    assert weight.max() == pytest.approx(weight_steps, rel=STEPS_SLACK)
    assert per_prb_power.min() == pytest.approx(residual[0], abs=DB_SLACK)
    assert per_prb_power.max() == pytest.approx(residual[1], abs=DB_SLACK)


def strong_user_figures(user):
    figures = []
    for seed in range(LIMIT_PRBS):
        rng = np.random.default_rng(seed)
        x, y, _ = scene(rng, pilots=24, amplitude=300, weight_scale=0.003,
                        user=user)
        gram, xcorr = accumulate(x, y)
        words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 16, 1)
        assert not floor_hit
        assert not clamp
        figures.append(accuracy_figures(x, words,
                                        float_weights(gram, xcorr, 16, 1)))
    return figures


def largest_grid_error(figures):
    return max(np.max(grid) for grid, _, _ in figures)


def test_accuracy_limit_strong_user_on_pilots():
    check_limit(strong_user_figures(20000.0), (10, 17), 15, (-48, -36))


def test_accuracy_limit_grows_with_user():
    assert largest_grid_error(strong_user_figures(0.0)) < 1
    assert 1.5 < largest_grid_error(strong_user_figures(3000.0)) <= 4


def basis_value_leads(gram, xcorr, load_basis, load_replica):
    """Smallest and largest lead of a chain's three basis lane values."""
    factor = ps.factor_prb(gram, load_basis, load_replica)
    leads = []
    for chain in range(8):
        result, _ = ps.backsub_chain(xcorr[chain], factor)
        leads.append(max(ps.lead(v) for value in result[:3] for v in value))
    return min(leads), max(leads)


def test_accuracy_limit_collinear_basis():
    figures = []
    leads = []
    pivots = []
    for seed in range(LIMIT_PRBS):
        rng = np.random.default_rng(seed)
        x, y, _ = scene(rng, correlation=0.9999)
        gram, xcorr = accumulate(x, y)
        factor = ps.factor_prb(gram, 1, 1)
        pivots.append(factor["pivots"][1])
        assert factor["common"] == 9
        assert factor["exponent"] == [21, 9, 21, 21]
        leads.extend(basis_value_leads(gram, xcorr, 1, 1))
        words, floor_hit, clamp = ps.solve_prb(gram, xcorr, 1, 1)
        assert not floor_hit
        assert not clamp
        figures.append(accuracy_figures(x, words,
                                        float_weights(gram, xcorr, 1, 1)))
    assert (min(pivots), max(pivots)) == (608, 704)
    assert (min(leads), max(leads)) == (7, 11)
    check_limit(figures, (2400, 7700), 110, (-48, -34))


def test_independent_basis_keeps_lane_precision():
    leads = []
    for seed in range(LIMIT_PRBS):
        rng = np.random.default_rng(seed)
        x, y, _ = scene(rng)
        gram, xcorr = accumulate(x, y)
        leads.extend(basis_value_leads(gram, xcorr, 1, 1))
    assert (min(leads), max(leads)) == (18, 21)
