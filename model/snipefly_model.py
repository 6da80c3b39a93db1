#!/usr/bin/env python3
import sys

PIXEL_MAX = 0xFFFF
MASK64 = (1 << 64) - 1
STRIPES = 8
STRIPE_COLUMNS = 128
SLICE_COLUMNS = STRIPES * STRIPE_COLUMNS
MAX_ROWS = 4096
FRAME_MODULUS = 1 << 16

RAW_LIMIT_BITS = 2048
RAW_WORDS = 32
LIMIT = 64
QBPP = 16
ESCAPE_Q = LIMIT - QBPP - 1

CONTEXTS = 128
RESET = 64
A_INIT = 1024
C_MIN = -128
C_MAX = 127

RECIPROCAL = tuple(4095 // (16 + f) for f in range(16))


def error_bits(predictors):
    return 48 // predictors


def stripe_row(frame_pixels, stripe, row):
    start = stripe * STRIPE_COLUMNS
    return list(frame_pixels[row][start:start + STRIPE_COLUMNS])


# per-pixel arithmetic

def predictions(a, b, c, d, P):
    high = a if a > b else b
    low = b if a > b else a
    if c >= high:
        median = low
    elif c <= low:
        median = high
    else:
        median = a + b - c
    plane = a + b - c
    if plane < 0:
        plane = 0
    elif plane > PIXEL_MAX:
        plane = PIXEL_MAX
    return (median, a, b, plane, (b + d + 1) >> 1)[:P]


def blend(preds, sums, P):
    exponents = []
    fractions = []
    for i in range(P):
        v = sums[i] + 1
        e = v.bit_length() - 1
        exponents.append(e)
        fractions.append(((v << 4) >> e) & 15)
    e_min = min(exponents)
    numerator = 0
    denominator = 0
    for i in range(P):
        w = RECIPROCAL[fractions[i]] >> (exponents[i] - e_min)
        numerator += w * preds[i]
        denominator += w
    return (numerator + (denominator >> 1)) // denominator


def context_index(a, b, c, d):
    g1 = d - b
    g2 = b - c
    g3 = c - a
    level = (abs(g1) + abs(g2) + abs(g3)).bit_length()
    if level > 15:
        level = 15
    return (level << 3) | ((g1 < 0) << 2) | ((g2 < 0) << 1) | (g3 < 0)


def golomb_parameter(A, N):
    k = 0
    while (N << k) < A:
        k += 1
    return k


def map_error(err, k, B, N):
    if k == 0 and 2 * B <= -N:
        return 2 * err + 1 if err >= 0 else -2 * (err + 1)
    return 2 * err if err >= 0 else -2 * err - 1


def golomb(M, k):
    q = M >> k
    if q < ESCAPE_Q:
        return (1 << k) | (M & ((1 << k) - 1)), q + 1 + k
    return (1 << QBPP) | (M - 1), LIMIT


def reduce_error(err):
    err &= 0xFFFF
    return err - 0x10000 if err >= 0x8000 else err


class Statistics:
    def __init__(self):
        self.reset()

    def reset(self):
        self.A = [A_INIT] * CONTEXTS
        self.B = [0] * CONTEXTS
        self.C = [0] * CONTEXTS
        self.N = [1] * CONTEXTS

    def update(self, q, err):
        A = self.A[q] + abs(err)
        B = self.B[q] + err
        C = self.C[q]
        N = self.N[q]
        if N == RESET:
            A >>= 1
            B = B >> 1 if B >= 0 else -((1 - B) >> 1)
            N >>= 1
        N += 1
        if B <= -N:
            B += N
            if C > C_MIN:
                C -= 1
            if B <= -N:
                B = -N + 1
        elif B > 0:
            B -= N
            if C < C_MAX:
                C += 1
            if B > 0:
                B = 0
        self.A[q] = A
        self.B[q] = B
        self.C[q] = C
        self.N[q] = N


class RowResult:
    __slots__ = ("pixels", "errors", "code", "bits", "overflow_column", "escapes")

    def __init__(self, pixels, errors, code, bits, overflow_column, escapes):
        self.pixels = pixels
        self.errors = errors
        self.code = code
        self.bits = bits
        self.overflow_column = overflow_column
        self.escapes = escapes


def zero_errors(P):
    return [(0,) * P] * STRIPE_COLUMNS


def code_row(pixels, above, above_errors, stats, P, chooser=None):
    """Code one stripe row and update stats.

    With a chooser, pixel x is chooser(x, corrected_prediction, k, bits)
    instead of pixels[x], where bits is the code length so far. Test image
    generators use it to aim at escape codes and overflow points.
    """
    error_max = (1 << error_bits(P)) - 1
    A_ = stats.A
    B_ = stats.B
    C_ = stats.C
    N_ = stats.N
    update = stats.update
    row = [0] * STRIPE_COLUMNS
    errors = [None] * STRIPE_COLUMNS
    zero = (0,) * P
    code = 0
    bits = 0
    overflow_column = None
    escapes = []
    previous_errors = zero
    for x in range(STRIPE_COLUMNS):
        b = above[x]
        eb = above_errors[x]
        if x == 0:
            a = b
            c = b
            ec = eb
        else:
            a = row[x - 1]
            c = above[x - 1]
            ec = above_errors[x - 1]
        if x == STRIPE_COLUMNS - 1:
            d = b
            ed = eb
        else:
            d = above[x + 1]
            ed = above_errors[x + 1]

        preds = predictions(a, b, c, d, P)
        ea = previous_errors
        sums = [ea[i] + eb[i] + ec[i] + ed[i] for i in range(P)]
        pb = blend(preds, sums, P)

        g1 = d - b
        g2 = b - c
        g3 = c - a
        level = (abs(g1) + abs(g2) + abs(g3)).bit_length()
        if level > 15:
            level = 15
        q = (level << 3) | ((g1 < 0) << 2) | ((g2 < 0) << 1) | (g3 < 0)

        px = pb + C_[q]
        if px < 0:
            px = 0
        elif px > PIXEL_MAX:
            px = PIXEL_MAX
        A = A_[q]
        N = N_[q]
        k = 0
        while (N << k) < A:
            k += 1

        if chooser is None:
            value = pixels[x]
        else:
            value = chooser(x, px, k, bits)
        row[x] = value

        err = (value - px) & 0xFFFF
        if err >= 0x8000:
            err -= 0x10000
        if k == 0 and 2 * B_[q] <= -N:
            M = 2 * err + 1 if err >= 0 else -2 * (err + 1)
        else:
            M = 2 * err if err >= 0 else -2 * err - 1

        mq = M >> k
        if mq < ESCAPE_Q:
            length = mq + 1 + k
            word = (1 << k) | (M & ((1 << k) - 1))
        else:
            length = LIMIT
            word = (1 << QBPP) | (M - 1)
            escapes.append(x)
        if overflow_column is None:
            code = (code << length) | word
            bits += length
            if bits > RAW_LIMIT_BITS:
                overflow_column = x
        else:
            bits += length

        update(q, err)

        current = []
        for p in preds:
            e = value - p
            if e < 0:
                e = -e
            current.append(e if e < error_max else error_max)
        previous_errors = tuple(current)
        errors[x] = previous_errors
    return RowResult(row, errors, code, bits, overflow_column, escapes)


def code_words(code, bits):
    count = (bits + 63) // 64
    code <<= count * 64 - bits
    return [(code >> (64 * (count - 1 - j))) & MASK64 for j in range(count)]


def raw_words(pixels):
    return [(pixels[4 * j] << 48) | (pixels[4 * j + 1] << 32) | (pixels[4 * j + 2] << 16) | pixels[4 * j + 3]
            for j in range(RAW_WORDS)]


# frames and packets

class Control:
    def __init__(self, stripe_enable=0xFF, stats_reset=True):
        self.stripe_enable = stripe_enable
        self.stats_reset = bool(stats_reset)

    def __repr__(self):
        return "Control(stripe_enable=0x%02X, stats_reset=%s)" % (self.stripe_enable, self.stats_reset)


class Frame:
    def __init__(self, pixels, control=None, cut_row=None, drops=None, late_drops=None, cut_beat=None):
        self.pixels = pixels
        self.control = control if control is not None else Control()
        self.cut_row = cut_row
        self.cut_beat = cut_beat
        self.drops = set(drops) if drops else set()
        self.late_drops = set(late_drops) if late_drops else set()


class Packet:
    def __init__(self, stripe, frame, row, length=0, raw=False, epoch=False, dropped=False, words=None):
        self.stripe = stripe
        self.frame = frame
        self.row = row
        self.length = length
        self.raw = bool(raw)
        self.epoch = bool(epoch)
        self.dropped = bool(dropped)
        self.words = list(words) if words else []

    def header(self):
        return ((self.stripe & 7) << 61 | (self.frame & 0xFFFF) << 45 | (self.row & 0xFFF) << 33
                | (self.length & 0x3F) << 27 | self.raw << 26 | self.epoch << 25 | self.dropped << 24)

    @classmethod
    def parse(cls, header, words=()):
        if header & 0xFFFFFF:
            raise ValueError("header bits 23:0 not zero: 0x%016X" % header)
        length = (header >> 27) & 0x3F
        if length != len(words):
            raise ValueError("header length %d, %d payload words" % (length, len(words)))
        return cls((header >> 61) & 7, (header >> 45) & 0xFFFF, (header >> 33) & 0xFFF, length,
                   (header >> 26) & 1, (header >> 25) & 1, (header >> 24) & 1, words)

    def beats(self):
        stream = [self.header()] + self.words
        result = []
        for j in range(0, len(stream), 2):
            last = j + 2 >= len(stream)
            if j + 1 < len(stream):
                result.append((stream[j] | stream[j + 1] << 64, 0xFFFF, last))
            else:
                result.append((stream[j], 0x00FF, last))
        return result

    def __eq__(self, other):
        return isinstance(other, Packet) and self.header() == other.header() and self.words == other.words

    def __repr__(self):
        flags = "".join(name for name, on in (("R", self.raw), ("E", self.epoch), ("D", self.dropped)) if on)
        return "Packet(s%d f%d r%d len %d %s)" % (self.stripe, self.frame, self.row, self.length, flags or "-")


class RowTrace:
    __slots__ = ("bits", "raw", "forced", "dropped", "overflow_column", "escapes")

    def __init__(self, bits, raw, forced, dropped, overflow_column, escapes):
        self.bits = bits
        self.raw = raw
        self.forced = forced
        self.dropped = dropped
        self.overflow_column = overflow_column
        self.escapes = escapes


class SliceEncoder:
    def __init__(self, predictors=4):
        if predictors not in (3, 4, 5):
            raise ValueError("PREDICTORS must be 3, 4 or 5")
        self.predictors = predictors
        self.reset()

    def reset(self):
        self.stats = [Statistics() for _ in range(STRIPES)]
        self.was_enabled = [False] * STRIPES
        self.reset_owed = [True] * STRIPES
        self.tainted = [False] * STRIPES
        self.late_taint = [False] * STRIPES
        self.frame_count = 0
        self.trace = {}

    def _start_stripe(self, stripe, control):
        """Epoch decision at the stripe's first pixel of the frame; returns True for a new epoch."""
        new_epoch = (control.stats_reset or not self.was_enabled[stripe] or self.reset_owed[stripe]
                     or self.tainted[stripe])
        if new_epoch:
            self.stats[stripe].reset()
            self.tainted[stripe] = False
            self.reset_owed[stripe] = False
        elif self.late_taint[stripe]:
            self.tainted[stripe] = True
        self.late_taint[stripe] = False
        self.was_enabled[stripe] = True
        return new_epoch

    def _skip_stripe(self, stripe):
        """An enabled stripe that receives no pixel in the frame starts no epoch, so what is owed stays owed."""
        if self.late_taint[stripe]:
            self.tainted[stripe] = True
        self.late_taint[stripe] = False
        self.was_enabled[stripe] = True

    def encode_frame(self, frame):
        P = self.predictors
        number = self.frame_count % FRAME_MODULUS
        self.frame_count += 1
        control = frame.control
        cut = frame.cut_row
        rows = len(frame.pixels) if cut is None else cut + 1
        if rows > MAX_ROWS:
            raise ValueError("a frame has at most %d rows" % MAX_ROWS)
        if cut is not None and len(frame.pixels) < cut:
            raise ValueError("cut frame needs the rows before the cut")
        for stripe, row in frame.late_drops:
            if cut is not None or row != rows - 1:
                raise ValueError("a late drop is only possible on the last row of an uncut frame")
        for row in range(rows if cut is None else cut):
            if len(frame.pixels[row]) != SLICE_COLUMNS:
                raise ValueError("row %d has %d columns" % (row, len(frame.pixels[row])))

        packets = {}
        self.trace = {}
        for stripe in range(STRIPES):
            if not (control.stripe_enable >> stripe) & 1:
                self.was_enabled[stripe] = False
                self.late_taint[stripe] = False
                continue
            if cut == 0 and cut_pixels(frame.cut_beat, stripe) == 0:
                self._skip_stripe(stripe)
                packets[stripe] = []
                continue
            epoch = self._start_stripe(stripe, control)
            stats = self.stats[stripe]
            above = [0] * STRIPE_COLUMNS
            above_errors = zero_errors(P)
            out = []
            for row in range(rows):
                number_row = row & 0xFFF
                if row == cut:
                    received = cut_pixels(frame.cut_beat, stripe)
                    if received == 0:
                        break
                    if received < STRIPE_COLUMNS:
                        out.append(Packet(stripe, number, number_row, epoch=epoch, dropped=True))
                        self.trace[stripe, row] = RowTrace(0, False, False, True, None, [])
                        self.tainted[stripe] = True
                        break
                pixels = stripe_row(frame.pixels, stripe, row)
                result = code_row(pixels, above, above_errors, stats, P)
                above = result.pixels
                above_errors = result.errors
                late = (stripe, row) in frame.late_drops
                if late or (stripe, row) in frame.drops:
                    out.append(Packet(stripe, number, number_row, epoch=epoch, dropped=True))
                    self.trace[stripe, row] = RowTrace(result.bits, False, False, True,
                                                       result.overflow_column, result.escapes)
                    if late:
                        self.late_taint[stripe] = True
                    else:
                        self.tainted[stripe] = True
                elif self.tainted[stripe] or result.overflow_column is not None:
                    out.append(Packet(stripe, number, number_row, RAW_WORDS, raw=True, epoch=epoch,
                                      words=raw_words(pixels)))
                    self.trace[stripe, row] = RowTrace(result.bits, True, self.tainted[stripe], False,
                                                       result.overflow_column, result.escapes)
                else:
                    words = code_words(result.code, result.bits)
                    out.append(Packet(stripe, number, number_row, len(words), epoch=epoch, words=words))
                    self.trace[stripe, row] = RowTrace(result.bits, False, False, False, None, result.escapes)
                epoch = False
                if row == cut:
                    break
            packets[stripe] = out
        return packets

    def encode_frames(self, frames):
        streams = {stripe: [] for stripe in range(STRIPES)}
        for frame in frames:
            for stripe, out in self.encode_frame(frame).items():
                streams[stripe].extend(out)
        return streams


def cut_pixels(cut_beat, stripe):
    """Pixels of the cut row that a stripe received; None stands for a cut well inside the row."""
    if cut_beat is None:
        return 1
    if not 1 <= cut_beat < 2 * STRIPE_COLUMNS:
        raise ValueError("a cut row has 1 to 255 beats")
    return (cut_beat - stripe % 2 + 1) // 2


def merge_dropped_runs(packets):
    """One stripe's packets with every dropped packet that follows a dropped packet joined to it."""
    merged = []
    for packet in packets:
        if packet.dropped and merged and merged[-1].dropped:
            continue
        merged.append(packet)
    return merged


def selftest():
    import os
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import test_model
    return test_model.main([])


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: snipefly_model.py --selftest", file=sys.stderr)
    sys.exit(2)
