# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model against the spec
# ----------------------------------------------------------------------

import os
import random
import sys

import pytest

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


# ======================================================================
# Interrupt and error mask
# ======================================================================

def control_packet(mask=0, done_en=1, error_en=1, error_clear=0, clear_only=0):
    word = gen_cases.control_word(done_en=done_en, error_en=error_en) | (mask << 34)
    word |= (error_clear << 42) | (clear_only << 46)
    return gen_cases.packet(model.TYPE_CONTROL, 0, [word])


def started(mask=0, done_en=1, error_en=1):
    """Block after a flush beat and one committed control packet."""
    block = model.Ccal().run(gen_cases.FLUSH + control_packet(mask, done_en, error_en))
    assert (block.irq_error_mask, block.error, block.irq) == (mask, 0, 0)
    return block


def raise_flag(block, bit):
    """Drive the event of one error flag and leave the ingest at a header."""
    if bit == model.ERROR_MALFORMED:
        block.run([(1, 0)])
    elif bit == model.ERROR_DROPPED:
        # reference of another group after a complete coupler matrix
        block.run(gen_cases.packet(model.TYPE_COUPLER, 0, [0] * 512))
        block.run([(0, gen_cases.header(model.TYPE_REFERENCE, 1, 256)), (1, 0)])
    elif bit == model.ERROR_PIVOT:
        block.deliver([(0, 0x20 << 48)])
    else:
        block.deliver([(0, 0x01 << 48)])
    return block


def result_beats(tag_flags):
    """Group 9, all 64 result beats, with the same tag flags on each."""
    beats = []
    for s in range(model.SUBBANDS):
        for k in range(model.UNKNOWNS):
            tag = (9 << 12) | (s << 9) | (k << 6) | tag_flags
            beats.append((int(k == model.UNKNOWNS - 1), tag << 48))
    return beats


@pytest.mark.parametrize("bit", range(4))
def test_mask_bit_holds_back_its_own_flag(bit):
    masked = raise_flag(started(mask=1 << bit), bit)
    assert (masked.error, masked.irq) == (1 << bit, 0)

    others = raise_flag(started(mask=0xF ^ (1 << bit)), bit)
    assert (others.error, others.irq) == (1 << bit, 1)


@pytest.mark.parametrize("bad", ["tlast_on_header", "too_long", "wrong_length"])
def test_mask_commits_only_at_correct_last_beat(bad):
    # the rejected packet would unmask every flag
    word = gen_cases.control_word()
    header = gen_cases.header(model.TYPE_CONTROL, 0, 1)
    beats = {"tlast_on_header": [(1, header), (1, word)],
             "too_long":        [(0, header), (0, word), (1, 0)],
             "wrong_length":    [(0, gen_cases.header(model.TYPE_CONTROL, 0, 2)),
                                 (0, word), (1, 0)]}

    block = started(mask=0xF).run(beats[bad])
    assert block.irq_error_mask == 0xF
    assert (block.error, block.irq) == (1 << model.ERROR_MALFORMED, 0)
    raise_flag(block, model.ERROR_PIVOT)
    assert block.irq == 0

    block.run(control_packet(mask=0))
    block.clear()
    raise_flag(block, model.ERROR_PIVOT)
    assert block.irq == 1


def test_error_enable_off_under_every_mask():
    for error_en in (0, 1):
        for mask in range(16):
            for bit in range(4):
                block = raise_flag(started(mask, error_en=error_en), bit)
                expected = int(error_en == 1 and not mask & (1 << bit))
                assert (block.error, block.irq) == (1 << bit, expected)


@pytest.mark.parametrize("bit", range(4))
def test_unmasking_set_flag_raises_nothing(bit):
    block = raise_flag(started(mask=1 << bit), bit)
    assert (block.error, block.irq) == (1 << bit, 0)

    block.run(control_packet(mask=0))
    assert (block.error, block.irq) == (1 << bit, 0)
    raise_flag(block, bit)
    assert (block.error, block.irq) == (1 << bit, 0)

    block.clear()
    raise_flag(block, bit)
    assert (block.error, block.irq) == (1 << bit, 1)


@pytest.mark.parametrize("bit", range(4))
def test_masking_set_flag_clears_nothing(bit):
    block = raise_flag(started(mask=0), bit)
    assert (block.error, block.irq) == (1 << bit, 1)

    block.run(control_packet(mask=0xF))
    assert (block.error, block.irq) == (1 << bit, 1)

    block.clear()
    assert (block.error, block.irq) == (0, 0)
    raise_flag(block, bit)
    assert (block.error, block.irq) == (1 << bit, 0)


def test_done_interrupt_with_all_masks_set():
    beats = result_beats(0x21)
    flags = (1 << model.ERROR_PIVOT) | (1 << model.ERROR_SATURATION)

    block = started(mask=0xF)
    block.deliver(beats[:-1])
    assert (block.error, block.irq, block.group) == (flags, 0, 9)
    block.deliver(beats[-1:])
    assert block.irq == 1

    quiet = started(mask=0xF, done_en=0)
    quiet.deliver(beats)
    assert (quiet.error, quiet.irq) == (flags, 0)


def test_reset_unmasks_and_clears_interrupt():
    block = raise_flag(started(mask=0xF), model.ERROR_MALFORMED)
    assert (block.error, block.irq) == (1 << model.ERROR_MALFORMED, 0)
    block.deliver(result_beats(0))
    assert (block.error, block.irq) == (1 << model.ERROR_MALFORMED, 1)

    block.reset()
    assert (block.irq_error_mask, block.error, block.irq) == (0, 0, 0)
    raise_flag(block.run(gen_cases.FLUSH), model.ERROR_MALFORMED)
    assert block.irq == 1


# ======================================================================
# Flags cleared by name (release 1.6)
# ======================================================================

@pytest.mark.parametrize("bit", range(4))
def test_error_clear_clears_its_flag_alone(bit):
    block = started(mask=0)
    for flag in range(4):
        raise_flag(block, flag)
    assert (block.error, block.irq) == (0xF, 1)

    block.run(control_packet(error_clear=1 << bit))
    assert (block.error, block.irq) == (0xF ^ (1 << bit), 1)
    block.run(control_packet())
    assert block.error == 0xF ^ (1 << bit)


@pytest.mark.parametrize("bit", range(4))
def test_flag_rises_again_after_error_clear(bit):
    block = raise_flag(started(mask=0), bit)
    block.clear()
    block.run(control_packet(error_clear=1 << bit, clear_only=1))
    assert (block.error, block.irq) == (0, 0)
    raise_flag(block, bit)
    assert (block.error, block.irq) == (1 << bit, 1)


@pytest.mark.parametrize("bad", ["tlast_on_header", "too_long"])
def test_error_clear_of_rejected_packet_clears_nothing(bad):
    word = gen_cases.control_word() | (0xF << 42) | (1 << 46)
    header = gen_cases.header(model.TYPE_CONTROL, 0, 1)
    beats = {"tlast_on_header": [(1, header), (1, word)],
             "too_long":        [(0, header), (0, word), (1, 0)]}
    block = raise_flag(started(mask=0), model.ERROR_PIVOT).run(beats[bad])
    flags = (1 << model.ERROR_PIVOT) | (1 << model.ERROR_MALFORMED)
    assert (block.error, block.irq, block.irq_clear_only) == (flags, 1, 0)


def test_irq_clear_only_keeps_the_flags():
    block = started()
    block.run(control_packet(clear_only=1))
    raise_flag(block, model.ERROR_SATURATION)
    block.clear()
    assert (block.error, block.irq) == (1 << model.ERROR_SATURATION, 0)

    block.run(control_packet(clear_only=0))
    block.clear()
    assert (block.error, block.irq) == (0, 0)


def test_reset_clears_irq_clear_only():
    block = started()
    block.run(control_packet(clear_only=1))
    block.reset()
    assert block.irq_clear_only == 0
