# ----------------------------------------------------------------------
# ccal_model.py    Bit-exact reference model of ccal
# ----------------------------------------------------------------------

# ======================================================================
# Constants
# ======================================================================

SYNC               = 0xCA1B
TYPE_CONTROL       = 1
TYPE_COUPLER       = 2
TYPE_REFERENCE     = 3
TYPE_LOOPBACK      = 4
PAYLOAD_BEATS      = {TYPE_CONTROL: 1, TYPE_COUPLER: 512,
                      TYPE_REFERENCE: 256, TYPE_LOOPBACK: 256}

PATHS              = 16
UNKNOWNS           = 8
SUBBANDS           = 8
TONES              = 4

RESET_PIVOT_SHIFT  = 6
RESET_PILOT_SEED   = 0x1FF
PIVOT_FLOOR        = 8
MANTISSA_MAX       = 131071
EXPONENT_LIMIT     = 65535
RECIPROCAL_MAX     = 131071
ACCUMULATOR_BITS   = 40

ERROR_MALFORMED    = 0
ERROR_DROPPED      = 1
ERROR_PIVOT        = 2
ERROR_SATURATION   = 3


# ======================================================================
# Integer helpers
# ======================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Return the value limited to a signed width and whether it was limited."""
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top, True
    if value < -top - 1:
        return -top - 1, True
    return value, False


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ======================================================================
# Complex helpers, values are (re, im) tuples
# ======================================================================

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, shift):
    return (a[0] << shift, a[1] << shift)


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, bits):
    """Saturate both parts; return the value and the (re, im) saturation flags."""
    re, sat_re = sat(a[0], bits)
    im, sat_im = sat(a[1], bits)
    return (re, im), (sat_re, sat_im)


def cfits(a, bits):
    return fits(a[0], bits) and fits(a[1], bits)


# ======================================================================
# Pilot and correlation
# ======================================================================

def pilot_bits(seed, count):
    state = seed & 0x1FF
    bits = []
    for _ in range(count):
        top = (state >> 8) & 1
        bits.append(top)
        state = ((state << 1) & 0x1FF) | (top ^ ((state >> 4) & 1))
    return bits


def pilot(seed, tones=SUBBANDS * PATHS * TONES):
    """Pilot of every tone of one capture, in payload order."""
    bits = pilot_bits(seed, 2 * tones)
    return [(1 - 2 * bits[2 * t], 1 - 2 * bits[2 * t + 1]) for t in range(tones)]


def correlate(tones, pilots):
    re = 0
    im = 0
    for x, p in zip(tones, pilots):
        re += x[0] * p[0] + x[1] * p[1]
        im += x[1] * p[0] - x[0] * p[1]
    return (re, im)


def correlate_capture(tones, seed):
    """Correlations [s][p] of a capture given as tones [s][p][i]."""
    pilots = pilot(seed)
    result = []
    for s in range(SUBBANDS):
        row = []
        for p in range(PATHS):
            first = TONES * (PATHS * s + p)
            value = correlate(tones[s][p], pilots[first:first + TONES])
            assert cfits(value, 20)
            row.append(value)
        result.append(row)
    return result


# ======================================================================
# Row scaling and normal equations
# ======================================================================

def round_correlation(value):
    return crnd(value, 2)


def scale_entry(coupler, r18):
    return crnd(cmul(coupler, r18), 15)


def scale_row(couplers, r18):
    row = [scale_entry(c, r18) for c in couplers]
    assert all(cfits(a, 18) for a in row)
    return row


def gram(rows, y18):
    """G as a dict {(j, k): value} for j <= k, and b, from rows a[p][k]."""
    g = {}
    for j in range(UNKNOWNS):
        for k in range(j, UNKNOWNS):
            total = (0, 0)
            for p in range(len(rows)):
                total = cadd(total, cmul(conj(rows[p][j]), rows[p][k]))
                assert cfits(total, ACCUMULATOR_BITS)
            g[(j, k)] = total
    b = []
    for j in range(UNKNOWNS):
        total = (0, 0)
        for p in range(len(rows)):
            total = cadd(total, cmul(conj(rows[p][j]), y18[p]))
            assert cfits(total, ACCUMULATOR_BITS)
        b.append(total)
    return g, b


def largest_part(g, b):
    values = list(g.values()) + list(b)
    return max(max(abs(v[0]), abs(v[1])) for v in values)


def block_exponent(g, b):
    largest = largest_part(g, b)
    exponent = 0
    while rnd(largest, exponent) > EXPONENT_LIMIT:
        exponent += 1
    return exponent


def round_system(g, b, exponent):
    """Full 8 x 8 G18 (lower triangle by conjugation) and b18."""
    g18 = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]
    for (j, k), value in g.items():
        g18[j][k] = crnd(value, exponent)
        g18[k][j] = conj(g18[j][k])
    b18 = [crnd(value, exponent) for value in b]
    return g18, b18


# ======================================================================
# Reciprocal and pivot test
# ======================================================================

def seed_entry(index):
    divisor = 257 + 2 * index
    return ((1 << 17) + divisor) // (2 * divisor)


def newton_step(normalized, x):
    product = (normalized * x) >> 16
    return (x * ((1 << 18) - product)) >> 17


def reciprocal(d):
    """R and n for a pivot d >= 1."""
    assert 1 <= d <= MANTISSA_MAX
    length = d.bit_length()
    normalized = d << (17 - length)
    x = seed_entry((normalized >> 9) & 0x7F) << 9
    x = newton_step(normalized, x)
    x = newton_step(normalized, x)
    return min(x, RECIPROCAL_MAX), length + 1


def pivot_flagged(d, diagonal, pivot_shift):
    return d < PIVOT_FLOOR or (d << pivot_shift) < diagonal


# ======================================================================
# Factorization and substitution
# ======================================================================

def factorize(g18, pivot_shift):
    """LDL^H of G18; returns a dict of E, L, d, R, n, flags and saturation."""
    e = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]
    l = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]
    d = [0] * UNKNOWNS
    recip = [0] * UNKNOWNS
    shift = [0] * UNKNOWNS
    flagged = [False] * UNKNOWNS
    saturated = False

    for j in range(UNKNOWNS):
        for i in range(j, UNKNOWNS):
            total = cscale(g18[i][j], 15)
            for k in range(j):
                total = csub(total, cmul(e[i][k], conj(l[j][k])))
            assert cfits(total, ACCUMULATOR_BITS)
            e[i][j], flags = csat(crnd(total, 15), 18)
            saturated |= any(flags)

        d[j] = e[j][j][0]
        flagged[j] = pivot_flagged(d[j], g18[j][j][0], pivot_shift)
        recip[j], shift[j] = reciprocal(1 if flagged[j] else d[j])

        for i in range(j + 1, UNKNOWNS):
            product = (e[i][j][0] * recip[j], e[i][j][1] * recip[j])
            l[i][j], flags = csat(crnd(product, shift[j]), 18)
            saturated |= any(flags)

    return {"e": e, "l": l, "d": d, "r": recip, "n": shift,
            "flagged": flagged, "saturated": saturated}


def substitute(factors, b18):
    """Forward, diagonal and back substitution; results are Q3.21."""
    l = factors["l"]
    saturated = False

    z = [None] * UNKNOWNS
    for i in range(UNKNOWNS):
        total = cscale(b18[i], 15)
        for k in range(i):
            total = csub(total, cmul(l[i][k], z[k]))
        assert cfits(total, ACCUMULATOR_BITS)
        z[i], flags = csat(crnd(total, 15), 18)
        saturated |= any(flags)

    w = [None] * UNKNOWNS
    for i in range(UNKNOWNS):
        recip = factors["r"][i]
        product = (z[i][0] * recip, z[i][1] * recip)
        w[i], flags = csat(crnd(product, factors["n"][i]), 18)
        saturated |= any(flags)

    x = [None] * UNKNOWNS
    results = [None] * UNKNOWNS
    result_flags = [None] * UNKNOWNS
    for i in reversed(range(UNKNOWNS)):
        total = cscale(w[i], 15)
        for k in range(i + 1, UNKNOWNS):
            total = csub(total, cmul(conj(l[k][i]), x[k]))
        assert cfits(total, ACCUMULATOR_BITS)
        x[i], flags = csat(crnd(total, 15), 18)
        saturated |= any(flags)
        results[i], result_flags[i] = csat(crnd(total, 9), 24)

    return {"z": z, "w": w, "x": x, "results": results,
            "result_flags": result_flags, "saturated": saturated}


# ======================================================================
# One solve
# ======================================================================

def solve(couplers, r, y, pivot_shift):
    """Solve one group and subband from C[p][k], r[p] and y[p] (20-bit)."""
    r18 = [round_correlation(v) for v in r]
    y18 = [round_correlation(v) for v in y]
    rows = [scale_row(couplers[p], r18[p]) for p in range(PATHS)]
    g, b = gram(rows, y18)
    exponent = block_exponent(g, b)
    g18, b18 = round_system(g, b, exponent)
    factors = factorize(g18, pivot_shift)
    subs = substitute(factors, b18)
    return {"rows": rows, "g": g, "b": b, "exponent": exponent,
            "g18": g18, "b18": b18, "factors": factors, "subs": subs}


def result_tag(group, subband, unknown, solution):
    factors = solution["factors"]
    sat_re, sat_im = solution["subs"]["result_flags"][unknown]
    tag = (group << 12) | (subband << 9) | (unknown << 6)
    tag |= any(factors["flagged"]) << 5
    tag |= factors["flagged"][unknown] << 4
    tag |= sat_re << 3
    tag |= sat_im << 2
    tag |= factors["saturated"] << 1
    tag |= solution["subs"]["saturated"]
    return tag


def result_beats(group, subband, solution):
    """Eight (tlast, tdata) beats of one solve."""
    beats = []
    for k in range(UNKNOWNS):
        re, im = solution["subs"]["results"][k]
        data = (re & 0xFFFFFF) | ((im & 0xFFFFFF) << 24)
        data |= result_tag(group, subband, k, solution) << 48
        beats.append((int(k == UNKNOWNS - 1), data))
    return beats


# ======================================================================
# Payload parsing
# ======================================================================

def parse_coupler(payload):
    """C[s][p][k] from the 512 payload beats of a coupler matrix."""
    c = [[[None] * UNKNOWNS for _ in range(PATHS)] for _ in range(SUBBANDS)]
    for index, data in enumerate(payload):
        word = index >> 1
        half = word & 1
        s, p = divmod(word >> 1, PATHS)
        for f in range(2):
            k = 4 * half + 2 * (index & 1) + f
            entry = data >> (32 * f)
            c[s][p][k] = (signed(entry, 16), signed(entry >> 16, 16))
    return c


def parse_capture(payload):
    """Tones [s][p][i] from the 256 payload beats of a capture."""
    tones = [[[None] * TONES for _ in range(PATHS)] for _ in range(SUBBANDS)]
    for index, data in enumerate(payload):
        half = index & 1
        s, p = divmod(index >> 1, PATHS)
        for f in range(2):
            entry = data >> (32 * f)
            tones[s][p][2 * half + f] = (signed(entry, 16), signed(entry >> 16, 16))
    return tones


def solve_set(group, pivot_shift, pilot_seed, coupler, reference, loopback):
    """Result beats of a complete set, subbands in ascending order."""
    c = parse_coupler(coupler)
    r = correlate_capture(parse_capture(reference), pilot_seed)
    y = correlate_capture(parse_capture(loopback), pilot_seed)
    beats = []
    for s in range(SUBBANDS):
        beats += result_beats(group, s, solve(c[s], r[s], y[s], pivot_shift))
    return beats


# ======================================================================
# Block: ingest, sets, status
# ======================================================================

class Ccal:
    """Packet-level model; feed input beats, read results and status."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.framing = "discard"
        self.packet = None
        self.set = None
        self.pivot_shift = RESET_PIVOT_SHIFT
        self.pilot_seed = RESET_PILOT_SEED
        self.irq_done_en = 1
        self.irq_error_en = 1
        self.irq_error_mask = 0
        self.irq_clear_only = 0
        self.results = []
        self.error = 0
        self.group = 0
        self.irq = 0

    # status
    def flag(self, bit):
        rise = not self.error & (1 << bit)
        self.error |= 1 << bit
        if rise and self.irq_error_en and not self.irq_error_mask & (1 << bit):
            self.irq = 1

    def clear(self):
        """sts_irq_clear at one edge between two beats."""
        if not self.irq_clear_only:
            self.error = 0
        self.irq = 0

    def clear_named(self, flags):
        """error_clear of a committed control packet, at the edge after its
        commit; an event at that edge comes after it here."""
        self.error &= ~flags

    def drop_set(self):
        if self.set is not None:
            self.set = None
            self.flag(ERROR_DROPPED)

    def start_discard(self, last):
        self.framing = "header" if last else "discard"

    def deliver(self, beats):
        for last, data in beats:
            tag = data >> 48
            if tag & 0x20:
                self.flag(ERROR_PIVOT)
            if tag & 0x0F:
                self.flag(ERROR_SATURATION)
            if last:
                self.group = tag >> 12

            # unknown 7 of subband 7
            if (tag >> 6) & 0x3F == 0x3F and self.irq_done_en:
                self.irq = 1
        self.results += beats

    # input beats
    def beat(self, last, data):
        if self.framing == "discard":
            if last:
                self.framing = "header"
        elif self.framing == "header":
            self.header(last, data)
        else:
            self.payload(last, data)

    def header(self, last, data):
        kind = (data >> 44) & 0xF
        group = (data >> 40) & 0xF
        length = data & 0xFFFF
        if data >> 48 != SYNC or kind not in PAYLOAD_BEATS:
            self.flag(ERROR_MALFORMED)
            self.start_discard(last)
            return
        correct = length == PAYLOAD_BEATS[kind] and not last

        if kind == TYPE_CONTROL:
            role = "control"
        elif kind == TYPE_COUPLER:
            self.drop_set()
            self.set = {"group": group, "stage": "loading",
                        "pivot_shift": self.pivot_shift,
                        "pilot_seed": self.pilot_seed}
            role = "coupler"
        else:
            held = "coupler" if kind == TYPE_REFERENCE else "reference"
            follows = (self.set is not None and self.set["stage"] == held
                       and self.set["group"] == group)
            if not follows:
                self.drop_set()
                if correct:
                    self.framing = "discard"
                    return
            role = "reference" if kind == TYPE_REFERENCE else "loopback"
            if self.set is not None:
                self.set["stage"] = "loading"

        if not correct:
            self.flag(ERROR_MALFORMED)
            if role != "control":
                self.drop_set()
            self.start_discard(last)
            return
        self.packet = {"role": role, "length": length, "beats": []}
        self.framing = "payload"

    def payload(self, last, data):
        packet = self.packet
        packet["beats"].append(data)
        count = len(packet["beats"])
        if count < packet["length"] and not last:
            return

        if not last or count < packet["length"]:
            self.flag(ERROR_MALFORMED)
            if packet["role"] != "control":
                self.drop_set()
            self.packet = None
            self.start_discard(last)
            return

        self.packet = None
        self.framing = "header"
        role = packet["role"]
        if role == "control":
            word = packet["beats"][0]
            self.pivot_shift = word & 0xF
            self.pilot_seed = (word >> 8) & 0x1FF
            self.irq_done_en = (word >> 32) & 1
            self.irq_error_en = (word >> 33) & 1
            self.irq_error_mask = (word >> 34) & 0xF
            self.irq_clear_only = (word >> 46) & 1
            self.clear_named((word >> 42) & 0xF)
            return
        self.set[role] = packet["beats"]
        self.set["stage"] = role
        if role == "loopback":
            done = self.set
            self.set = None
            self.deliver(solve_set(done["group"], done["pivot_shift"],
                                   done["pilot_seed"], done["coupler"],
                                   done["reference"], done["loopback"]))

    def run(self, beats):
        for last, data in beats:
            self.beat(last, data)
        return self


def run_stream(beats):
    """Results, final sts_error and final sts_group of an input beat list."""
    block = Ccal().run(beats)
    return block.results, block.error, block.group
