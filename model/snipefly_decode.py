#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from snipefly_model import (  # noqa: E402
    ESCAPE_Q, LIMIT, QBPP, RAW_LIMIT_BITS, RAW_WORDS, STRIPE_COLUMNS, FRAME_MODULUS,
    Packet, Statistics, blend, context_index, error_bits, golomb_parameter, predictions,
)


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.text = "".join(format(w, "064b") for w in words)
        self.position = 0

    def unary(self):
        one = self.text.find("1", self.position)
        if one < 0:
            raise DecodeError("code runs past the payload")
        count = one - self.position
        self.position = one + 1
        return count

    def take(self, count):
        if count == 0:
            return 0
        end = self.position + count
        if end > len(self.text):
            raise DecodeError("code runs past the payload")
        value = int(self.text[self.position:end], 2)
        self.position = end
        return value

    def rest_is_padding(self):
        tail = self.text[self.position:]
        return len(tail) < 64 and "1" not in tail


def unpack_raw(words):
    pixels = []
    for w in words:
        pixels.extend(((w >> 48) & 0xFFFF, (w >> 32) & 0xFFFF, (w >> 16) & 0xFFFF, w & 0xFFFF))
    return pixels


class StripeDecoder:
    def __init__(self, stripe, predictors):
        self.stripe = stripe
        self.predictors = predictors
        self.error_max = (1 << error_bits(predictors)) - 1
        self.stats = Statistics()
        self.started = False
        self.tainted = False
        self.frame = None
        self.expected_row = 0
        self.above = None
        self.above_errors = None
        self.rows = {}

    def _row(self, above, above_errors, reader=None, pixels=None):
        """Rebuild one row from a code (reader) or from raw pixels; returns pixels, errors, code bits."""
        P = self.predictors
        stats = self.stats
        row = []
        errors = []
        bits = 0
        previous = (0,) * P
        for x in range(STRIPE_COLUMNS):
            b = above[x]
            a = row[x - 1] if x > 0 else b
            c = above[x - 1] if x > 0 else b
            d = above[x + 1] if x < STRIPE_COLUMNS - 1 else b
            eb = above_errors[x]
            ec = above_errors[x - 1] if x > 0 else eb
            ed = above_errors[x + 1] if x < STRIPE_COLUMNS - 1 else eb
            preds = predictions(a, b, c, d, P)
            sums = [previous[i] + eb[i] + ec[i] + ed[i] for i in range(P)]
            q = context_index(a, b, c, d)
            px = min(max(blend(preds, sums, P) + stats.C[q], 0), 0xFFFF)
            k = golomb_parameter(stats.A[q], stats.N[q])
            special = k == 0 and 2 * stats.B[q] <= -stats.N[q]

            if reader is not None:
                q_unary = reader.unary()
                if q_unary < ESCAPE_Q:
                    M = (q_unary << k) | reader.take(k)
                elif q_unary == ESCAPE_Q:
                    M = reader.take(QBPP) + 1
                else:
                    raise DecodeError("unary part %d longer than the escape prefix" % q_unary)
                if special:
                    err = (M - 1) // 2 if M & 1 else -(M // 2) - 1
                else:
                    err = M // 2 if M & 1 == 0 else -((M + 1) // 2)
                value = (px + err) & 0xFFFF
            else:
                value = pixels[x]
                err = (value - px) & 0xFFFF
                if err >= 0x8000:
                    err -= 0x10000
                if special:
                    M = 2 * err + 1 if err >= 0 else -2 * (err + 1)
                else:
                    M = 2 * err if err >= 0 else -2 * err - 1
                bits += (M >> k) + 1 + k if (M >> k) < ESCAPE_Q else LIMIT

            stats.update(q, err)
            row.append(value)
            previous = tuple(min(abs(value - p), self.error_max) for p in preds)
            errors.append(previous)
        return row, errors, bits

    def _fail(self, packet, text):
        raise DecodeError("stripe %d frame %d row %d: %s" % (self.stripe, packet.frame, packet.row, text))

    def feed(self, packet):
        if packet.stripe != self.stripe:
            self._fail(packet, "packet of stripe %d" % packet.stripe)
        if packet.frame != self.frame:
            # a run of lost rows can reach into later frames, and only then may a frame lack row 0
            if self.tainted:
                pass
            elif self.frame is not None and packet.frame != (self.frame + 1) % FRAME_MODULUS and not packet.epoch:
                self._fail(packet, "stripe skipped a frame but starts no epoch")
            elif packet.row != 0:
                self._fail(packet, "frame does not begin at row 0")
            self.frame = packet.frame
            self.expected_row = 0
            self.above = [0] * STRIPE_COLUMNS
            self.above_errors = [(0,) * self.predictors] * STRIPE_COLUMNS
        if packet.epoch and packet.row != 0:
            self._fail(packet, "epoch flag after row 0")
        if packet.row < self.expected_row:
            self._fail(packet, "row out of order")
        if packet.row > self.expected_row:
            if not self.tainted:
                self._fail(packet, "rows %d to %d missing without a dropped packet" % (self.expected_row, packet.row - 1))
            self.above = None
        if not self.started and not packet.epoch:
            self._fail(packet, "first packet starts no epoch")
        self.started = True
        if packet.epoch:
            self.stats.reset()
            self.tainted = False

        if packet.dropped:
            if packet.length or packet.raw:
                self._fail(packet, "dropped packet with payload or raw flag")
            self.tainted = True
            self.above = None
            self.expected_row = packet.row + 1
            return

        if packet.raw:
            if packet.length != RAW_WORDS:
                self._fail(packet, "raw packet of %d words" % packet.length)
            pixels = unpack_raw(packet.words)
            if not self.tainted:
                pixels_out, errors, bits = self._row(self.above, self.above_errors, pixels=pixels)
                if bits <= RAW_LIMIT_BITS:
                    self._fail(packet, "raw row whose code is only %d bits" % bits)
                self.above_errors = errors
            self.above = pixels
        else:
            if self.tainted:
                self._fail(packet, "coded row after a dropped row of the same epoch")
            reader = BitReader(packet.words)
            pixels, errors, _ = self._row(self.above, self.above_errors, reader=reader)
            if reader.position > RAW_LIMIT_BITS:
                self._fail(packet, "coded row of %d bits" % reader.position)
            if not reader.rest_is_padding():
                self._fail(packet, "payload length or padding wrong after %d bits" % reader.position)
            self.above = pixels
            self.above_errors = errors
        self.rows[packet.frame, packet.row] = pixels
        self.expected_row = packet.row + 1


def decode_stripe(packets, predictors, stripe=None):
    """Decode one stripe's packets in order; returns {(frame, row): 128 pixels} for every row received."""
    if not packets:
        return {}
    decoder = StripeDecoder(packets[0].stripe if stripe is None else stripe, predictors)
    for packet in packets:
        decoder.feed(Packet.parse(packet.header(), packet.words))
    return decoder.rows


def decode_streams(streams, predictors):
    return {stripe: decode_stripe(packets, predictors, stripe) for stripe, packets in streams.items()}


if __name__ == "__main__":
    print("snipefly_decode.py is a library; run model/test_model.py", file=sys.stderr)
    sys.exit(2)
