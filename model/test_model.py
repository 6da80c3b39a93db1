#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import images  # noqa: E402
from snipefly_decode import DecodeError, decode_stripe  # noqa: E402
from snipefly_model import (  # noqa: E402
    RECIPROCAL, STRIPES, Control, Frame, Packet, SliceEncoder, Statistics, blend, code_row, code_words,
    context_index, golomb, golomb_parameter, map_error, merge_dropped_runs, predictions, raw_words, stripe_row,
    zero_errors,
)


class Failure(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise Failure(text)


def equal(actual, wanted, what):
    if actual != wanted:
        raise Failure("%s: got %r, expected %r" % (what, actual, wanted))


# arithmetic against hand-worked values

def unit_predictions():
    equal(predictions(10, 20, 5, 30, 5), (20, 10, 20, 25, 25), "median takes max when c is low")
    equal(predictions(10, 20, 30, 30, 3), (10, 10, 20), "median takes min when c is high")
    equal(predictions(10, 20, 15, 0, 4), (15, 10, 20, 15), "median plane when c between")
    equal(predictions(0, 0, 5, 0, 4)[3], 0, "plane clamps at 0")
    equal(predictions(65535, 65535, 0, 65535, 4)[3], 65535, "plane clamps at 65535")
    equal(predictions(0, 0, 0, 2, 5)[4], 1, "(b + d + 1) / 2 rounds down")
    equal(predictions(0, 0, 0, 3, 5)[4], 2, "(b + d + 1) / 2 rounds an odd sum up")
    equal(predictions(0, 65535, 0, 65535, 5)[4], 65535, "(b + d + 1) / 2 at full scale")


def unit_blend():
    equal(RECIPROCAL[0], 255, "R(0)")
    equal(RECIPROCAL[1], 240, "R(1)")
    equal(RECIPROCAL[15], 132, "R(15)")
    equal(blend((10, 20, 31), (0, 0, 0), 3), 20, "equal weights")
    # v = 1, 2, 31: E = 0, 1, 4, f = 0, 0, 15, W = 255, 127, 8
    equal(blend((100, 200, 300), (0, 1, 30), 3), 137, "weights 255, 127, 8")
    # v = 301: E = 8, f = 2, W = 227 >> 8 = 0
    equal(blend((100, 200, 300), (0, 255, 300), 3), 100, "shift of 8 gives weight 0")
    # v = 3, 4: E = 1, 2, f = 8, 0, W = 170, 255 >> 1 = 127
    equal(blend((1000, 0, 0, 0), (2, 3, 3, 3), 4), 309, "rounded division")
    equal(blend((65535,) * 5, (1020,) * 5, 5), 65535, "full scale stays in range")


def unit_context():
    equal(context_index(7, 7, 7, 7), 0, "flat")
    equal(context_index(0, 0, 0, 1), 8, "activity 1")
    equal(context_index(5, 3, 4, 0), 31, "activity 5, all signs negative")
    equal(context_index(0, 0, 65535, 65535), 8 * 15 + 2, "activity level saturates at 15")
    equal(context_index(3, 0, 0, 0), 8 * 2 + 1, "g3 sign")


def unit_code():
    equal(golomb(0, 0), (1, 1), "M 0 k 0")
    equal(golomb(5, 2), (0b101, 4), "M 5 k 2")
    equal(golomb(46, 0), (1, 47), "longest regular code at k 0")
    equal(golomb(47, 0), ((1 << 16) | 46, 64), "escape at k 0")
    equal(golomb(48127, 10), ((1 << 10) | (48127 & 1023), 57), "longest regular code at k 10")
    equal(golomb(65535, 10), ((1 << 16) | 65534, 64), "escape at k 10")
    equal(golomb(65535, 11), ((1 << 11) | 2047, 43), "no escape at k 11")
    equal(golomb_parameter(1024, 1), 10, "initial k")
    equal(golomb_parameter(1024, 4), 8, "k at N 4")
    equal(golomb_parameter(1, 1), 0, "k 0")
    equal(golomb_parameter(33792 * 64, 64), 16, "largest k")
    equal([map_error(e, 1, 0, 1) for e in (0, -1, 1, -2, 32767, -32768)], [0, 1, 2, 3, 65534, 65535], "mapping")
    equal([map_error(e, 0, -1, 2) for e in (0, -1, 1, -2, 32767, -32768)], [1, 0, 3, 2, 65535, 65534],
          "inverted mapping at k 0 and 2B <= -N")
    equal(map_error(-1, 0, 0, 2), 1, "no inversion with B 0")


def unit_update():
    def state(stats, q=0):
        return stats.A[q], stats.B[q], stats.C[q], stats.N[q]

    stats = Statistics()
    stats.update(0, 5)
    equal(state(stats), (1029, 0, 1, 2), "positive bias")
    stats = Statistics()
    stats.update(0, -10)
    equal(state(stats), (1034, -1, -1, 2), "negative bias clamps B")
    stats = Statistics()
    stats.A[0], stats.B[0], stats.N[0] = 1000, -3, 64
    stats.update(0, -2)
    equal(state(stats), (501, -3, 0, 33), "halving at N 64 rounds B down")
    stats = Statistics()
    stats.A[0], stats.B[0], stats.C[0], stats.N[0] = 1000, -1, 127, 64
    stats.update(0, 80)
    equal(state(stats), (540, 0, 127, 33), "C holds at 127")
    stats = Statistics()
    stats.B[0], stats.C[0], stats.N[0] = -1, -128, 3
    stats.update(0, -7)
    equal(state(stats), (1031, -3, -128, 4), "C holds at -128")
    stats = Statistics()
    stats.C[0] = -127
    stats.update(0, -10)
    equal(stats.C[0], -128, "C reaches -128")
    stats = Statistics()
    stats.C[0] = 126
    stats.update(0, 10)
    equal(stats.C[0], 127, "C reaches 127")


def unit_packets():
    equal(Packet(7, 0xFFFF, 0xFFF, 32, 1, 1, 1).header(), 0xFFFFFFFF07000000, "all header fields set")
    equal(Packet(1, 2, 3, 4, 0, 1, 0).header(), 0x2000400622000000, "header field positions")
    equal(Packet(0, 65536 + 5, 4096 + 9, 0).header() >> 33, (5 << 12) | 9, "frame and row wrap")
    words = [0x1111, 0x2222]
    packet = Packet(3, 0, 0, 2, words=words)
    header = packet.header()
    equal(packet.beats(), [(header | 0x1111 << 64, 0xFFFF, False), (0x2222, 0x00FF, True)], "odd word count")
    equal(Packet(3, 0, 0, 0, dropped=True).beats(), [(Packet(3, 0, 0, 0, dropped=True).header(), 0x00FF, True)],
          "header-only packet")
    equal(len(Packet(3, 0, 0, 3, words=[1, 2, 3]).beats()), 2, "even word count")
    equal(Packet(3, 0, 0, 3, words=[1, 2, 3]).beats()[-1], (2 | 3 << 64, 0xFFFF, True), "full final beat")
    parsed = Packet.parse(header, words)
    equal(parsed, packet, "header parse")
    equal(raw_words(list(range(128)))[0], 0x0000000100020003, "raw word 0")
    equal(raw_words(list(range(128)))[31], (124 << 48) | (125 << 32) | (126 << 16) | 127, "raw word 31")
    equal(code_words(1, 1), [1 << 63], "first bit at bit 63")
    equal(code_words((1 << 64) | 1, 65), [1 << 63, 1 << 63], "second word")


def unit_row():
    # an all-zero row 0: context 0 and M 0 throughout, k falls as N grows
    stats = Statistics()
    result = code_row([0] * 128, [0] * 128, zero_errors(4), stats, 4)
    words = code_words(result.code, result.bits)
    head = "1" + "0" * 10 + "1" + "0" * 9 + "1" + "0" * 9 + "1" + "0" * 8
    equal(format(words[0], "064b")[:len(head)], head, "first codes of a zero row")
    equal(result.errors[5], (0, 0, 0, 0), "zero errors")
    equal((stats.A[0], stats.N[0]), (128, 33), "three halvings in 128 pixels")

    # column edges: a pixel at x = 0 sees a = b = c, at x = 127 sees d = b
    above = list(range(1000, 1128))
    stats = Statistics()
    result = code_row([2000] * 128, above, zero_errors(3), stats, 3)
    equal(result.errors[0], (1000, 1000, 1000), "x 0 predicts b from a = b = c")
    equal(result.errors[127][2], 2000 - 1127, "x 127 predictor b")
    equal(stripe_row([list(range(1024))], 3, 0)[0], 384, "stripe 3 starts at slice column 384")


def unit_decoder_rejects():
    pixels = images.microscopy(4, 5)
    clean = SliceEncoder(4).encode_frame(frame_of(pixels))[0]
    dropped = SliceEncoder(4).encode_frame(frame_of(pixels, drops={(0, 1)}))[0]
    equal(decode_stripe(clean, 4)[0, 3], stripe_row(pixels, 0, 3), "clean stream")
    expect(dropped[2].raw and not clean[2].raw, "row after the drop is raw")

    def rejected(packets, what):
        try:
            decode_stripe(packets, 4)
        except DecodeError:
            return
        raise Failure("decoder accepted " + what)

    rejected(dropped[:2] + clean[2:], "a coded row after a drop")
    rejected(clean[:1] + [Packet(0, 0, 1, 32, raw=True, words=raw_words(stripe_row(pixels, 0, 1)))] + clean[2:],
             "a raw row whose code fits")
    rejected([Packet(0, 0, 0, clean[0].length, words=clean[0].words)] + clean[1:], "a stream without an epoch")
    rejected(clean[:1] + clean[2:], "a missing row")
    rejected(clean[:2] + [Packet(0, 1, 2, clean[2].length, words=clean[2].words)], "a frame starting at row 2")
    flipped = [Packet.parse(p.header(), list(p.words)) for p in clean]
    flipped[1].words[0] ^= 1 << 20
    try:
        expect(decode_stripe(flipped, 4)[0, 1] != stripe_row(pixels, 0, 1), "flipped payload bit decodes right")
    except DecodeError:
        pass


UNIT_TESTS = [unit_predictions, unit_blend, unit_context, unit_code, unit_update, unit_packets, unit_row,
              unit_decoder_rejects]


# frame sequences, coded and decoded

def frame_of(pixels, enable=0xFF, reset=True, **kw):
    return Frame(pixels, Control(enable, reset), **kw)


def scenario_frames(name, P):
    rows = 12
    if name == "microscopy":
        return [frame_of(images.microscopy(rows, 11)),
                frame_of(images.microscopy(rows, 12)),
                frame_of(images.microscopy(rows, 13), reset=False),
                frame_of(images.microscopy(rows, 14), reset=False)]
    if name == "noise":
        return [frame_of(images.noise(4, 21)), frame_of(images.noise(3, 22), reset=False)]
    if name == "flat_ramp_enables":
        return [frame_of(images.flat(4, 0)),
                frame_of(images.ramp(6), enable=0b10110101, reset=False),
                frame_of(images.flat(3, 65535), enable=0b11111100, reset=False),
                frame_of(images.ramp(5, 60000, 1021, 3), reset=False),
                frame_of(images.flat(2, 32768), enable=0, reset=False),
                frame_of(images.flat(2, 32768), enable=0x01, reset=False)]
    if name == "drops":
        return [frame_of(images.microscopy(rows, 31), drops={(2, 5), (3, 0), (7, 11), (6, 3), (6, 4)}),
                frame_of(images.microscopy(rows, 32), reset=False, drops={(0, 4), (7, 0)}),
                frame_of(images.microscopy(rows, 33), reset=False)]
    if name == "late_drops":
        return [frame_of(images.microscopy(6, 41), late_drops={(4, 5), (5, 5)}),
                frame_of(images.microscopy(6, 42), reset=False, late_drops={(5, 5)}),
                frame_of(images.microscopy(6, 43), reset=False, enable=0xDF),
                frame_of(images.microscopy(6, 44), reset=False, late_drops={(1, 5)}),
                frame_of(images.microscopy(6, 45), reset=True),
                frame_of(images.microscopy(6, 46), reset=False)]
    if name == "cut":
        cut = images.microscopy(8, 51)
        cut[5] = cut[5][:300]
        return [frame_of(images.microscopy(8, 50)),
                frame_of(cut[:6], reset=False, cut_row=5, enable=0x7F),
                frame_of(images.microscopy(8, 52), reset=False),
                frame_of(images.microscopy(3, 53), reset=False, cut_row=0),
                frame_of(images.microscopy(3, 54), reset=False)]
    if name == "escape_burst":
        return [frame_of(images.escape_burst(8, P)), frame_of(images.flat(2, 100), reset=False)]
    if name == "drops":
        equal(stats["merged"], 2, "P%d stripes with merged drop runs" % P)
    if name == "late_overflow":
        return [frame_of(images.late_overflow(3, P))]
    if name == "wrap":
        return [frame_of(images.microscopy(4, 61)), frame_of(images.microscopy(4, 62), reset=False),
                frame_of(images.microscopy(4, 63), reset=False)]
    raise KeyError(name)


SCENARIOS = ["microscopy", "noise", "flat_ramp_enables", "drops", "late_drops", "cut", "escape_burst", "late_overflow",
             "wrap"]
FIRST_FRAME = {"wrap": 65535}

# (frame index, stripe) -> (epoch flag on row 0, every row forced raw)
EXPECTED_EPOCHS = {
    "microscopy": {(0, s): True for s in range(8)} | {(1, s): True for s in range(8)}
    | {(2, s): False for s in range(8)} | {(3, s): False for s in range(8)},
    "drops": {(1, s): s in (2, 3, 6, 7) for s in range(8)} | {(2, s): s in (0, 7) for s in range(8)},
    "late_drops": {(1, 4): False, (1, 5): False, (1, 0): False, (2, 4): True, (2, 5): None,
                   (3, 5): True, (3, 1): False, (4, 1): True, (5, 1): False},
    "flat_ramp_enables": {(1, 0): False, (1, 1): None, (1, 2): False, (2, 2): False, (2, 3): True,
                          (2, 6): True, (3, 0): True, (3, 1): True, (3, 3): False, (3, 6): False,
                          (3, 7): False, (5, 0): True},
    "wrap": {(0, s): True for s in range(8)} | {(1, s): False for s in range(8)} | {(2, s): False for s in range(8)},
    "cut": {(2, s): True for s in range(8)} | {(3, 0): False, (4, 0): True},
}

EXPECTED_FORCED = {
    "late_drops": {(1, 4), (1, 5)},
}


def check_scenario(name, P):
    frames = scenario_frames(name, P)
    encoder = SliceEncoder(P)
    first = FIRST_FRAME.get(name, 0)
    encoder.frame_count = first
    streams = {s: [] for s in range(STRIPES)}
    traces = []
    for frame in frames:
        for stripe, packets in encoder.encode_frame(frame).items():
            streams[stripe].extend(packets)
        traces.append(encoder.trace)

    stats = {"pixels": 0, "bits": 0, "packets": 0, "raw": 0, "dropped": 0, "escapes": 0, "merged": 0}
    for stripe in range(STRIPES):
        try:
            decoded = decode_stripe(streams[stripe], P, stripe)
        except DecodeError as error:
            raise Failure("P%d stripe %d: %s" % (P, stripe, error))
        wanted = set()
        for index, frame in enumerate(frames):
            if not (frame.control.stripe_enable >> stripe) & 1:
                continue
            rows = len(frame.pixels) if frame.cut_row is None else frame.cut_row
            for row in range(rows):
                if (stripe, row) in frame.drops or (stripe, row) in frame.late_drops:
                    continue
                wanted.add((index, row))
                source = stripe_row(frame.pixels, stripe, row)
                got = decoded.get(((first + index) & 0xFFFF, row))
                if got != source:
                    raise Failure("P%d stripe %d frame %d row %d decodes wrong" % (P, stripe, index, row))
        equal(len(decoded), len(wanted), "P%d stripe %d rows decoded" % (P, stripe))
        merged = merge_dropped_runs(streams[stripe])
        if len(merged) != len(streams[stripe]):
            try:
                equal(decode_stripe(merged, P, stripe), decoded, "P%d stripe %d rows with merged drops" % (P, stripe))
            except DecodeError as error:
                raise Failure("P%d stripe %d with merged drops: %s" % (P, stripe, error))
            stats["merged"] += 1

        frame_packets = {}
        for packet in streams[stripe]:
            frame_packets.setdefault((packet.frame - first) & 0xFFFF, []).append(packet)
            stats["packets"] += 1
            stats["bits"] += 64 * (1 + packet.length)
            stats["raw"] += packet.raw
            stats["dropped"] += packet.dropped
            stats["pixels"] += 0 if packet.dropped else 128
        for index, frame in enumerate(frames):
            if not (frame.control.stripe_enable >> stripe) & 1:
                expect(index not in frame_packets, "P%d disabled stripe %d sent packets" % (P, stripe))
                continue
            packets = frame_packets[index]
            expect(all(not p.epoch for p in packets[1:]), "epoch flag after row 0")
            wanted_epoch = EXPECTED_EPOCHS.get(name, {}).get((index, stripe))
            if wanted_epoch is not None:
                equal(packets[0].epoch, wanted_epoch, "P%d %s frame %d stripe %d epoch" % (P, name, index, stripe))
            if (index, stripe) in EXPECTED_FORCED.get(name, set()):
                expect(all(p.raw or p.dropped for p in packets),
                       "P%d %s frame %d stripe %d not all raw" % (P, name, index, stripe))
            for row, trace in traces[index].items():
                stats["escapes"] += len(trace.escapes) if row[0] == stripe else 0

    if name == "noise":
        expect(stats["raw"] == stats["packets"], "noise rows not all raw")
    if name == "escape_burst":
        trace = traces[0]
        for stripe in range(STRIPES):
            expect(len(trace[stripe, 5].escapes) >= 6, "P%d stripe %d row 5 has %d escapes"
                   % (P, stripe, len(trace[stripe, 5].escapes)))
            expect(trace[stripe, 4].raw, "P%d stripe %d noise row not raw" % (P, stripe))
    if name == "drops":
        equal(stats["merged"], 2, "P%d stripes with merged drop runs" % P)
    if name == "late_overflow":
        for (stripe, row), trace in traces[0].items():
            equal(trace.overflow_column, 127, "P%d stripe %d row %d overflow column" % (P, stripe, row))
    return stats


def run_scenario(job):
    name, P = job
    start = time.time()
    try:
        stats = check_scenario(name, P)
        return name, P, None, stats, time.time() - start
    except Failure as failure:
        return name, P, str(failure), None, time.time() - start
    except Exception:
        return name, P, traceback.format_exc(), None, time.time() - start


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", action="append", help="scenario name")
    args = parser.parse_args(argv)

    failures = 0
    for test in UNIT_TESTS:
        try:
            test()
            print("pass  %s" % test.__name__)
        except Failure as failure:
            failures += 1
            print("FAIL  %s: %s" % (test.__name__, failure))

    jobs = [(name, P) for name in (args.only or SCENARIOS) for P in (3, 4, 5)]
    if args.jobs > 1:
        with multiprocessing.Pool(min(args.jobs, 2)) as pool:
            results = pool.map(run_scenario, jobs, chunksize=1)
    else:
        results = [run_scenario(job) for job in jobs]
    for name, P, error, stats, seconds in results:
        if error:
            failures += 1
            print("FAIL  %s P%d: %s" % (name, P, error))
        else:
            print("pass  %s P%d  %5.1f s  %d packets  %d raw  %d dropped  %d escapes  %.2f bits/pixel" % (
                name, P, seconds, stats["packets"], stats["raw"], stats["dropped"], stats["escapes"],
                stats["bits"] / max(stats["pixels"], 1)))
    print("%d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
