# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model against the spec
# ----------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import ccal_model as model
import gen_cases


def test_aligned_full_scale_tones():
    tones = [(-32768, -32768)] * 4
    assert model.correlate(tones, [(-1, -1)] * 4) == (262144, 0)

    # seed 9'h1FF puts pilot -1 - 1j on the first four tones
    capture = [[[(0, 0)] * 4 for _ in range(16)] for _ in range(8)]
    capture[0][0] = tones
    assert model.correlate_capture(capture, 0x1FF)[0][0] == (262144, 0)
    assert model.round_correlation((262144, 0)) == (65536, 0)


def test_flagged_pivot_reciprocal():
    assert model.reciprocal(1) == (131071, 2)
    assert model.pivot_flagged(7, 0, 10)
    assert not model.pivot_flagged(8, 8192, 10)
    assert model.pivot_flagged(8, 8193, 10)


def test_exponent_moves_up_on_round():
    largest = 131071 << 15
    zero = (0, 0)
    g = {(j, k): zero for j in range(8) for k in range(j, 8)}
    b = [zero] * 8
    g[(0, 0)] = (largest, 0)
    assert model.rnd(largest, 16) == 65536
    assert model.block_exponent(g, b) == 17

    g[(0, 0)] = (largest - 1, 0)
    assert model.block_exponent(g, b) == 16


def test_seed_table_endpoints():
    assert model.seed_entry(0) == 255
    assert model.seed_entry(127) == 128
    assert all(128 <= model.seed_entry(i) <= 255 for i in range(128))


def test_singular_weak_column_flagged_by_floor():
    sb = gen_cases.weak_column_draw(random.Random(12))
    solution = gen_cases.solve_values(sb)
    factors = solution["factors"]

    # singular: seven live paths for eight unknowns
    assert sum(1 for row in solution["rows"] if any(a != (0, 0) for a in row)) == 7
    d = factors["d"][7]
    diagonal = solution["g18"][7][7][0]
    assert 1 <= d < model.PIVOT_FLOOR
    assert (d << model.RESET_PIVOT_SHIFT) >= diagonal
    assert factors["flagged"] == [False] * 7 + [True]

    tags = [model.result_tag(0, 0, k, solution) for k in range(8)]
    assert all(tag & 0x20 for tag in tags)
    assert tags[7] & 0x10
