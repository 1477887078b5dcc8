#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    Testbench case files for ccal
# ----------------------------------------------------------------------

import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccal_model as model

FULL_SCALE     = 32768
ROOT           = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "tests", "cases")
NO_RESET       = 0xFFFFFFFF
RESET_LENGTH   = 12
FLUSH          = [(1, 0)]


# ======================================================================
# Packets
# ======================================================================

def header(kind, group, length):
    return (model.SYNC << 48) | (kind << 44) | (group << 40) | length


def packet(kind, group, payload, length=None):
    """Header and payload beats with tlast on the last payload beat."""
    if length is None:
        length = len(payload)
    beats = [(0, header(kind, group, length))]
    beats += [(0, data) for data in payload]
    beats[-1] = (1, beats[-1][1])
    return beats


def control_word(pivot_shift=model.RESET_PIVOT_SHIFT,
                 pilot_seed=model.RESET_PILOT_SEED, done_en=1, error_en=1):
    return pivot_shift | (pilot_seed << 8) | (done_en << 32) | (error_en << 33)


def control(pivot_shift=model.RESET_PIVOT_SHIFT, pilot_seed=model.RESET_PILOT_SEED):
    return packet(model.TYPE_CONTROL, 0, [control_word(pivot_shift, pilot_seed)])


def pack(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def coupler_payload(couplers):
    payload = []
    for s in range(model.SUBBANDS):
        for p in range(model.PATHS):
            row = couplers[s][p]
            for first in range(0, model.UNKNOWNS, 2):
                payload.append(pack(row[first]) | (pack(row[first + 1]) << 32))
    return payload


def capture_payload(tones):
    payload = []
    for s in range(model.SUBBANDS):
        for p in range(model.PATHS):
            for first in range(0, model.TONES, 2):
                payload.append(pack(tones[s][p][first]) | (pack(tones[s][p][first + 1]) << 32))
    return payload


# ======================================================================
# Data
# ======================================================================

def quantize(value, limit=FULL_SCALE):
    re = max(-limit, min(limit - 1, int(round(value.real))))
    im = max(-limit, min(limit - 1, int(round(value.imag))))
    return (re, im)


def polar(rng, low, high):
    return cmath.rect(rng.uniform(low, high), rng.uniform(0.0, 2.0 * math.pi))


def response(couplers, h):
    return sum(complex(*c) / FULL_SCALE * hk for c, hk in zip(couplers, h))


def subband(rng, couplers, h, amplitude=(0.2, 0.7), live=None):
    """Tone values u (reference) and w (loopback) for given couplers and h.

    A tone is u P, so the correlation is exactly 8 u whatever the pilot,
    and the loopback w = u v is limited to 0.9 of full scale.
    """
    live = range(model.PATHS) if live is None else live
    u = []
    w = []
    for p in range(model.PATHS):
        v = response(couplers[p], h)
        level = rng.uniform(*amplitude)
        if abs(v) > 0:
            level = min(level, 0.9 / abs(v))
        value = cmath.rect(level * FULL_SCALE / math.sqrt(2.0),
                           rng.uniform(0.0, 2.0 * math.pi))
        if p not in live:
            value = 0j
        u.append(quantize(value))
        w.append(quantize(value * v))
    return {"c": couplers, "u": u, "w": w, "h": h}


def random_couplers(rng, low=0.2, high=0.7):
    return [[quantize(polar(rng, low, high) * FULL_SCALE)
             for _ in range(model.UNKNOWNS)] for _ in range(model.PATHS)]


def random_response(rng, low=0.5, high=1.5):
    return [polar(rng, low, high) for _ in range(model.UNKNOWNS)]


def realistic(rng, h_low=0.5, h_high=1.5):
    return subband(rng, random_couplers(rng), random_response(rng, h_low, h_high))


def tones(values, seed, rng=None, sigma=0.0, override=None):
    """Capture tones [s][p][i] from tone values [s][p] under the pilot."""
    pilots = model.pilot(seed)
    result = []
    for s in range(model.SUBBANDS):
        row = []
        for p in range(model.PATHS):
            first = model.TONES * (model.PATHS * s + p)
            group = []
            for i in range(model.TONES):
                tone = model.cmul(values[s][p], pilots[first + i])
                if sigma:
                    tone = (tone[0] + rng.gauss(0.0, sigma), tone[1] + rng.gauss(0.0, sigma))
                group.append(quantize(complex(*tone)))
            row.append(group)
        result.append(row)
    for (s, p), forced in (override or {}).items():
        result[s][p] = list(forced)
    return result


def set_packets(group, subbands, seed, rng, sigma=4.0):
    """Coupler, reference and loopback packets of one set."""
    couplers = [sb["c"] for sb in subbands]
    reference = tones([sb["u"] for sb in subbands], seed,
                      override=merged(subbands, "reference"))
    loopback = tones([sb["w"] for sb in subbands], seed, rng, sigma,
                     override=merged(subbands, "loopback"))
    return (packet(model.TYPE_COUPLER, group, coupler_payload(couplers)),
            packet(model.TYPE_REFERENCE, group, capture_payload(reference)),
            packet(model.TYPE_LOOPBACK, group, capture_payload(loopback)))


def merged(subbands, key):
    forced = {}
    for s, sb in enumerate(subbands):
        for p, group in sb.get(key, {}).items():
            forced[(s, p)] = group
    return forced


def full_set(group, subbands, seed, rng, sigma=4.0):
    coupler, reference, loopback = set_packets(group, subbands, seed, rng, sigma)
    return coupler + reference + loopback


def realistic_set(group, rng, seed=model.RESET_PILOT_SEED):
    return full_set(group, [realistic(rng) for _ in range(model.SUBBANDS)], seed, rng)


def solve_values(sb, pivot_shift=model.RESET_PIVOT_SHIFT):
    """Solve a subband directly from its tone values (correlations 8 u, 8 w)."""
    r = [(8 * v[0], 8 * v[1]) for v in sb["u"]]
    y = [(8 * v[0], 8 * v[1]) for v in sb["w"]]
    return model.solve(sb["c"], r, y, pivot_shift)


# ======================================================================
# Directed subbands
# ======================================================================

def aligned_full_scale(rng):
    """Path 0 at 262,144 in both captures (needs pilot -1 - 1j on its tones)."""
    sb = realistic(rng)
    sb["reference"] = {0: [(-FULL_SCALE, -FULL_SCALE)] * model.TONES}
    sb["loopback"] = {0: [(-FULL_SCALE, -FULL_SCALE)] * model.TONES}
    return sb


def negative_full_scale(rng):
    """Path 3 at -262,144 (needs pilot 1 + j on its tones)."""
    sb = realistic(rng)
    sb["reference"] = {3: [(-FULL_SCALE, -FULL_SCALE)] * model.TONES}
    return sb


def exponent_round_up(rng):
    """G(0,0) = 131,071 x 2^15, which sits at 65,535.5 for exponent 16.

    Every reference correlation is 131,072 (u = 16,384), so r18 = 2^15 and
    a(p, k) = C(p, k). Column 0 is a sum of 32 squares hitting the target,
    the other columns and h are small enough that G(0,0) is the largest part.
    """
    target = 131071 << 15
    while True:
        parts = [rng.choice((-1, 1)) * rng.randint(9900, 13080) for _ in range(30)]
        rest = target - sum(v * v for v in parts)
        pair = two_squares(rest)
        if pair is None:
            continue
        parts += list(pair)
        couplers = random_couplers(rng, 0.1, 0.45)
        for p in range(model.PATHS):
            couplers[p][0] = (parts[2 * p], parts[2 * p + 1])
        h = random_response(rng, 0.05, 0.25)
        sb = subband(rng, couplers, h)
        sb["u"] = [(16384, 0)] * model.PATHS
        sb["w"] = [quantize(16384 * response(couplers[p], h)) for p in range(model.PATHS)]
        solution = solve_values(sb)
        if model.largest_part(solution["g"], solution["b"]) == target:
            assert solution["exponent"] == 17
            return sb


def two_squares(total):
    if total <= 0:
        return None
    top = min(math.isqrt(total), FULL_SCALE - 1)
    for a in range(top, math.isqrt(total // 2) - 1, -1):
        rest = total - a * a
        b = math.isqrt(rest)
        if b * b == rest:
            return (a, b)
    return None


def equal_columns(rng):
    couplers = random_couplers(rng)
    for row in couplers:
        row[4] = row[3]
    return subband(rng, couplers, random_response(rng))


def few_live_paths(rng, live=6):
    return subband(rng, random_couplers(rng), random_response(rng), live=range(live))


def weak_column_draw(rng):
    """Seven live paths, unknown 7 at 1/32 of the strongest entry."""
    couplers = random_couplers(rng, 0.3, 0.7)
    strongest = max(abs(complex(*c)) for row in couplers for c in row)
    for row in couplers:
        row[7] = quantize(cmath.rect(strongest / 32, rng.uniform(0.0, 2.0 * math.pi)))
    return subband(rng, couplers, random_response(rng), live=range(7))


def weak_column(rng):
    """Draw until the last pivot is a residue of 1 to 7 and the others pass.

    Such a pivot is flagged by the floor of 8 only, because 2^-m G(7,7) is
    below one LSB.
    """
    while True:
        sb = weak_column_draw(rng)
        solution = solve_values(sb)
        factors = solution["factors"]
        d = factors["d"][7]
        relative = (d << model.RESET_PIVOT_SHIFT) < solution["g18"][7][7][0]
        if 1 <= d < model.PIVOT_FLOOR and not relative and factors["flagged"] == [False] * 7 + [True]:
            return sb


def huge_response(rng):
    return realistic(rng, 5.0, 7.0)


def max_scale(rng):
    """Couplers at the corners of Q1.15 and references aligned at full scale."""
    couplers = [[(rng.choice((-FULL_SCALE, FULL_SCALE - 1)), rng.choice((-FULL_SCALE, FULL_SCALE - 1)))
                 for _ in range(model.UNKNOWNS)] for _ in range(model.PATHS)]
    sb = subband(rng, couplers, random_response(rng, 0.05, 0.1))
    return sb


def align(sb, s, seed):
    """Force reference tones of subband s onto the pilot at full scale."""
    pilots = model.pilot(seed)
    forced = {}
    for p in range(model.PATHS):
        first = model.TONES * (model.PATHS * s + p)
        forced[p] = [(-FULL_SCALE if q[0] < 0 else FULL_SCALE - 1,
                      -FULL_SCALE if q[1] < 0 else FULL_SCALE - 1)
                     for q in pilots[first:first + model.TONES]]
    sb["reference"] = forced


def near_dependent(rng):
    """Column 7 close to column 6: pivot 7 flagged at m = 10, passes at m = 12."""
    while True:
        couplers = random_couplers(rng)
        scale = rng.uniform(1.0 / 64, 1.0 / 24)
        for row in couplers:
            extra = polar(rng, 0.2, 0.7) * FULL_SCALE * scale
            row[7] = quantize(complex(*row[6]) + extra)
        sb = subband(rng, couplers, random_response(rng))
        coarse = solve_values(sb, 10)["factors"]["flagged"]
        fine = solve_values(sb, 12)["factors"]["flagged"]
        if coarse == [False] * 7 + [True] and not any(fine):
            return sb


# ======================================================================
# Cases
# ======================================================================

def case_workload():
    rng = random.Random(101)
    seed = 0x0B5
    beats = FLUSH + control(10, seed)
    for group in range(16):
        beats += realistic_set(group, rng, seed)
    return {"stream": beats}


def case_backpressure():
    rng = random.Random(202)
    beats = list(FLUSH)
    for group in (12, 13, 14):
        beats += realistic_set(group, rng)
    return {"stream": beats}


def case_malformed():
    rng = random.Random(303)
    beats = list(FLUSH)

    # coupler cut short, then the same group correct
    coupler, _, _ = set_packets(1, [realistic(rng) for _ in range(8)], model.RESET_PILOT_SEED, rng)
    beats += coupler[:300] + [(1, coupler[300][1])]
    beats += realistic_set(1, rng)

    # coupler one beat too long
    coupler, reference, loopback = set_packets(2, [realistic(rng) for _ in range(8)],
                                               model.RESET_PILOT_SEED, rng)
    beats += coupler[:-1] + [(0, coupler[-1][1]), (1, 0x0123456789ABCDEF)]
    beats += reference + loopback

    # wrong length field
    coupler, reference, loopback = set_packets(3, [realistic(rng) for _ in range(8)],
                                               model.RESET_PILOT_SEED, rng)
    beats += [(0, header(model.TYPE_COUPLER, 3, 511))] + coupler[1:] + reference + loopback

    # unknown type
    beats += [(0, header(7, 3, 4))] + [(0, 0x1111 * k) for k in range(3)] + [(1, 0x4444)]

    # no sync word where a header is expected
    beats += [(0, 0x0000_2300_0000_0200), (0, header(model.TYPE_CONTROL, 0, 1)), (1, 0)]

    # reference truncated, then its loopback
    coupler, reference, loopback = set_packets(5, [realistic(rng) for _ in range(8)],
                                               model.RESET_PILOT_SEED, rng)
    beats += coupler + reference[:100] + [(1, reference[100][1])] + loopback

    # header with tlast, then a complete set that taking it would break
    beats += [(1, header(model.TYPE_CONTROL, 0, 1))]
    beats += realistic_set(6, rng)

    # reference of the wrong group
    coupler, _, loopback = set_packets(7, [realistic(rng) for _ in range(8)],
                                       model.RESET_PILOT_SEED, rng)
    _, reference, _ = set_packets(8, [realistic(rng) for _ in range(8)],
                                  model.RESET_PILOT_SEED, rng)
    beats += coupler + reference + loopback
    beats += realistic_set(9, rng)
    return {"stream": beats}


def case_numerics():
    rng = random.Random(404)
    first = [aligned_full_scale(rng), exponent_round_up(rng), equal_columns(rng),
             few_live_paths(rng), weak_column(rng), huge_response(rng),
             max_scale(rng), realistic(rng)]
    align(first[6], 6, model.RESET_PILOT_SEED)
    assert all(q == (-1, -1) for q in model.pilot(model.RESET_PILOT_SEED)[:4])
    second = [negative_full_scale(rng)] + [realistic(rng) for _ in range(7)]
    assert all(q == (1, 1) for q in model.pilot(0))
    beats = FLUSH + full_set(0, first, model.RESET_PILOT_SEED, rng)
    beats += control(10, 0) + full_set(1, second, 0, rng)
    return {"stream": beats}


def case_control():
    rng = random.Random(505)
    new_seed = 0x0A5
    subbands = [realistic(rng) for _ in range(8)]
    subbands[2] = near_dependent(rng)
    subbands[5] = near_dependent(rng)
    coupler, reference, loopback = set_packets(3, subbands, model.RESET_PILOT_SEED, rng)
    beats = FLUSH + coupler + control(12, new_seed) + reference + loopback
    beats += full_set(4, subbands, new_seed, rng)

    # too long, so never committed
    beats += [(0, header(model.TYPE_CONTROL, 0, 1)), (0, control_word(4, 0x1FF)), (1, 0)]
    beats += full_set(5, subbands, new_seed, rng)
    return {"stream": beats}


def header_lookalikes(loopback, start, group):
    """Sample beats from start on that carry the sync word with other types."""
    forged = [header(model.TYPE_COUPLER, group, 512),
              header(model.TYPE_CONTROL, 0, 1),
              control_word(0, 0),
              header(model.TYPE_COUPLER, group, 512),
              header(model.TYPE_REFERENCE, group, 256)]
    for offset, data in enumerate(forged):
        loopback[start + offset] = (0, data)


def case_reset_packet():
    rng = random.Random(606)
    seed = 0x123
    before = FLUSH + control(6, seed) + realistic_set(0, rng, seed)
    coupler, reference, loopback = set_packets(1, [realistic(rng) for _ in range(8)], seed, rng)
    cut = 101
    header_lookalikes(loopback, cut, 1)
    before += coupler + reference + loopback[:cut]
    after = loopback[cut:] + realistic_set(2, rng) + realistic_set(3, rng)
    return {"stream": before + after, "reset_beat": len(before), "reset_delay": 0}


def case_reset_solve():
    rng = random.Random(707)
    before = FLUSH + realistic_set(0, rng) + realistic_set(1, rng)
    after = FLUSH + realistic_set(2, rng)
    return {"stream": before + after, "reset_beat": len(before), "reset_delay": 300}


def case_reset_first():
    rng = random.Random(808)
    return {"stream": FLUSH + realistic_set(4, rng), "reset_beat": 0,
            "reset_delay": 0, "reset_len": 8}


def case_irq():
    rng = random.Random(909)
    subbands = [realistic(rng) for _ in range(8)]
    subbands[3] = equal_columns(rng)
    beats = FLUSH + full_set(10, subbands, model.RESET_PILOT_SEED, rng)
    beats += [(0, header(9, 0, 2)), (0, 0), (1, 0)]
    beats += realistic_set(11, rng)
    return {"stream": beats}


CASES = [
    ("workload",     case_workload),
    ("backpressure", case_backpressure),
    ("malformed",    case_malformed),
    ("numerics",     case_numerics),
    ("control",      case_control),
    ("reset_packet", case_reset_packet),
    ("reset_solve",  case_reset_solve),
    ("reset_first",  case_reset_first),
    ("irq",          case_irq),
]


# ======================================================================
# Files
# ======================================================================

def beat_lines(beats):
    lines = ["%017x" % len(beats)]
    lines += ["%017x" % ((last << 64) | data) for last, data in beats]
    return "\n".join(lines) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def flags(error):
    return "".join(str(bit) for bit in range(4) if error >> bit & 1) or "-"


def generate(name, builder):
    case = builder()
    stream = case["stream"]
    reset_beat = case.get("reset_beat", NO_RESET)
    if reset_beat == NO_RESET:
        results, error, group = model.run_stream(stream)
        pre = None
    else:
        pre, _, _ = model.run_stream(stream[:reset_beat])
        results, error, group = model.run_stream(stream[reset_beat:])

    folder = os.path.join(ROOT, name)
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "stream.hex"), beat_lines(stream))
    write(os.path.join(folder, "expected.hex"), beat_lines(results))
    plan = [reset_beat, case.get("reset_delay", 0), case.get("reset_len", RESET_LENGTH), error, group]
    write(os.path.join(folder, "plan.hex"), "".join("%08x\n" % value for value in plan))
    pre_path = os.path.join(folder, "expected_pre.hex")
    if pre is not None:
        write(pre_path, beat_lines(pre))
    elif os.path.exists(pre_path):
        os.remove(pre_path)

    tags = [data >> 48 for _, data in results]
    line = "%-13s %6d beats %4d results  sts_error %s  sts_group %2d  pivot %3d  saturated %3d" % (
        name, len(stream), len(results), flags(error), group,
        sum(1 for t in tags if t & 0x10), sum(1 for t in tags if t & 0x0F))
    if pre is not None:
        line += "  reset at %d, %d results before" % (reset_beat, len(pre))
    print(line)


def main():
    start = time.time()
    names = sys.argv[1:]
    for name, builder in CASES:
        if not names or name in names:
            generate(name, builder)
    print("done in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
