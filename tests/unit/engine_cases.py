#!/usr/bin/env python3
"""Write stimulus and expected output of the engine unit testbench from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import edec_model as model  # noqa: E402


def header_a(tag, top, trunc):
    return ((tag & 0xFFF) << 20) | ((top & 0x1F) << 15) | ((trunc & 0x1F) << 10)


def random_coeffs(rng, width, height, top, density):
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            if rng.random() < density:
                magnitude = rng.randint(1, (1 << (top + 1)) - 1)
                row.append(magnitude if rng.random() < 0.5 else -magnitude)
            else:
                row.append(0)
        rows.append(row)
    return rows


def carry_payload(rng, length):
    """Bytes rich in 0xFF followed by 0x80..0x8F and by 0x7F, so carries ripple back."""
    data = bytearray()
    while len(data) < length:
        pick = rng.random()
        if pick < 0.25:
            data += bytes([0xFF, rng.randint(0x80, 0x8F)])
        elif pick < 0.35:
            data += bytes([0xFF, 0x7F])
        elif pick < 0.45:
            data += bytes([rng.choice([0xFE, 0x7F, 0x00]), 0xFF, rng.randint(0x00, 0x8F)])
        else:
            data.append(rng.randint(0, 0xFE))
    data = data[:length]
    if data and data[-1] == 0xFF and rng.random() < 0.5:
        data[-1] = 0x12
    return bytes(data)


def edge_coeffs(rng, width, height, top):
    """Coefficients on the first and last rows and columns and on both sides of each group boundary, and
    under each of them in the next row a smaller one, which becomes significant in a later bitplane."""
    rows = [[0] * width for _ in range(height)]
    columns = {0, width - 1} | {c for boundary in (16, 32, 48) for c in (boundary - 1, boundary) if c < width}
    high = (1 << (top + 1)) - 1
    for r in range(height):
        for c in range(width):
            border = r in (0, height - 1) or c in columns
            if border and rng.random() < 0.6:
                magnitude = rng.randint(1 << top, high)
            elif rng.random() < 0.15:
                magnitude = rng.randint(1, high)
            else:
                continue
            rows[r][c] = magnitude if rng.random() < 0.5 else -magnitude
    for r in range(height - 1):
        for c in range(width):
            if abs(rows[r][c]) >= 1 << top:
                for d in (-1, 0, 1):
                    if 0 <= c + d < width and rows[r + 1][c + d] == 0 and rng.random() < 0.5:
                        rows[r + 1][c + d] = rng.choice([1, -1, 2, -2])
    return rows


class Case:
    def __init__(self):
        self.blocks = []

    def add(self, tag, top, trunc, width, height, payload, length=None, sent_words=None):
        """sent_words < ceil(length/4) models an early tlast: the rest arrives as 0xFFFFFFFF."""
        if length is None:
            length = len(payload)
        words = model.payload_words(payload[:length])
        total = (length + 3) // 4
        words = words + [0] * (total - len(words))
        if sent_words is not None:
            words = words[:sent_words] + [0xFFFFFFFF] * (total - sent_words)
        data = model.words_to_bytes(words, length)
        expected, decisions = model.decode_block(data, width, height, top, trunc, tag)
        self.blocks.append((tag, top, trunc, width, height, length, words, expected, decisions))

    def write(self, prefix):
        with open(prefix + ".stim.hex", "w") as stim:
            for tag, top, trunc, width, height, length, words, _, _ in self.blocks:
                stim.write("%016x\n" % ((1 << 60) | header_a(tag, top, trunc)))
                word1 = ((width - 1) << 22) | ((height - 1) << 16) | length
                stim.write("%016x\n" % ((2 << 60) | word1))
                for word in words:
                    stim.write("%016x\n" % word)
            stim.write("%016x\n" % (0xF << 60))
        count = 0
        decisions = 0
        with open(prefix + ".exp.hex", "w") as exp:
            for block in self.blocks:
                for word in block[7]:
                    exp.write(model.expected_line(word) + "\n")
                    count += 1
                decisions += block[8]
            exp.write("f" * 16 + "\n")
        with open(prefix + ".meta.hex", "w") as meta:
            meta.write("%016x\n%016x\n%016x\n" % (count, len(self.blocks), decisions))
        # Blocks with decisions, in order: bit 32 set where rows of width 1 may wait for the bitmap port
        # (blocks of seven rows or more), clear where the loop must make one decision per cycle.
        with open(prefix + ".blocks.hex", "w") as listing:
            for _, _, _, width, height, _, _, _, count in self.blocks:
                if count:
                    listing.write("%016x\n" % ((int(width == 1 and height >= 7) << 32) | count))
            listing.write("f" * 16 + "\n")


def encoded(rng, width, height, top, trunc, density):
    coeffs = random_coeffs(rng, width, height, top, density)
    return model.encode_block(coeffs, top, trunc)


def build(name, seed):
    rng = random.Random(seed)
    case = Case()
    tag = [0]

    def next_tag():
        tag[0] = (tag[0] + 1) & 0xFFF
        return tag[0]

    if name == "random":
        for _ in range(60):
            width = rng.choice([1, 2, 3, 4, 5, 15, 16, 17, 31, 32, 33, 48, 49, 63, 64, rng.randint(1, 64)])
            height = rng.choice([1, 2, 3, 4, 5, 6, 7, 8, 9, rng.randint(1, 64), 64])
            top = rng.randint(0, 12)
            low = rng.randint(0, top)
            density = rng.choice([0.05, 0.3, 0.8])
            payload = encoded(rng, width, height, top, low, density)
            trunc = rng.choice([low, low, rng.randint(0, top + 2)])
            case.add(next_tag(), top, trunc, width, height, payload)
    elif name == "geometry":
        for height in range(1, 11):
            for width in (1, 2, 3, 4, 5, 16, 17, 33, 64):
                top = rng.randint(1, 5)
                payload = encoded(rng, width, height, top, 0, 0.4)
                case.add(next_tag(), top, 0, width, height, payload)
        for width, height in ((64, 64), (64, 28), (32, 64), (2, 64), (3, 64), (17, 40)):
            payload = encoded(rng, width, height, 4, 0, 0.3)
            case.add(next_tag(), 4, 0, width, height, payload)
    elif name == "truncation":
        for _ in range(24):
            width = rng.randint(1, 64)
            height = rng.randint(1, 64)
            top = rng.randint(0, 10)
            payload = encoded(rng, width, height, top, 0, 0.3)
            trunc = rng.choice([top + 1, top + 3, top, max(top - 1, 0), 0, rng.randint(0, top)])
            case.add(next_tag(), top, trunc, width, height, payload)
        for top, trunc in ((5, 2), (3, 4), (0, 0), (30, 29)):
            case.add(next_tag(), top, trunc, 8, 8, b"")
        case.add(next_tag(), 30, 31, 8, 8, bytes(rng.randrange(256) for _ in range(100)))
    elif name == "carry":
        for _ in range(40):
            width = rng.randint(1, 64)
            height = rng.randint(1, 16)
            length = rng.randint(1, 600)
            top = rng.randint(0, 8)
            case.add(next_tag(), top, rng.randint(0, top), width, height, carry_payload(rng, length))
        for payload in (bytes([0x12, 0xFF, 0x85] * 20), bytes([0xFF, 0x80, 0x00] * 30),
                        bytes([0x7F, 0xFF, 0x7F, 0xFF, 0x7F, 0xFF, 0x8F] * 40),
                        bytes([0xFE, 0xFF, 0x7F, 0xFF, 0x80] * 40),
                        bytes([0xFF] * 7 + [0x8A] * 9)):
            case.add(next_tag(), 6, 0, 16, 8, payload)
    elif name == "early":
        for _ in range(24):
            width = rng.randint(1, 64)
            height = rng.randint(1, 64)
            top = rng.randint(1, 9)
            payload = encoded(rng, width, height, top, 0, 0.3)
            total = (len(payload) + 3) // 4
            sent = rng.randint(0, max(total - 1, 0))
            case.add(next_tag(), top, rng.randint(0, top), width, height, payload, sent_words=sent)
    elif name == "large":
        for _ in range(8):
            top = rng.randint(8, 12)
            payload = encoded(rng, 64, 64, top, 0, 0.5)
            trunc = rng.choice([0, 0, top - 2, top])
            case.add(next_tag(), top, trunc, 64, 64, payload)
        for _ in range(3):
            payload = bytes(rng.randrange(256) for _ in range(rng.randint(1100, 3000)))
            case.add(next_tag(), 3, 0, 64, 64, payload)
    elif name == "rate":
        for _ in range(6):
            top = rng.randint(4, 9)
            payload = encoded(rng, 64, 64, top, 0, 0.3)
            case.add(next_tag(), top, 0, 64, 64, payload)
    elif name == "edges":
        # Widths at which the groups change, on blocks of one to six rows and of 64 rows, one after
        # the other in one engine, the first bitplane also the last in some of them
        for height in (1, 2, 3, 4, 5, 6, 64):
            for width in (1, 2, 15, 16, 17, 32, 33, 48, 49, 64):
                top = rng.choice([0, 2, 3]) if height < 64 else 2
                coeffs = edge_coeffs(rng, width, height, top)
                case.add(next_tag(), top, 0, width, height, model.encode_block(coeffs, top, 0))
        # Blocks of one to four rows of one word over several bitplanes, whose rows stay in the cache
        for height in (1, 2, 3, 4):
            for width in (1, 2, 3):
                top = rng.randint(2, 5)
                coeffs = edge_coeffs(rng, width, height, top)
                case.add(next_tag(), top, 0, width, height, model.encode_block(coeffs, top, 0))
    elif name == "planes":
        # A truncation bitplane in the middle of the block, so that the last decoded bitplane is one
        # that the block would otherwise write back, and the bitplane after it is never read
        for width in (1, 2, 16, 17, 32, 33, 49, 64):
            for height in (3, 5, 7, 64):
                top = rng.randint(4, 7)
                trunc = rng.randint(1, top - 1)
                coeffs = edge_coeffs(rng, width, height, top)
                case.add(next_tag(), top, trunc, width, height, model.encode_block(coeffs, top, trunc))
    elif name == "narrow":
        for width in (2, 3, 4, 5, 6):
            for height in (1, 2, 3, 4, 5, 6, 7, 9, 64):
                top = rng.randint(2, 6)
                payload = encoded(rng, width, height, top, 0, 0.5)
                case.add(next_tag(), top, 0, width, height, payload)
    else:
        raise SystemExit("unknown case " + name)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("prefix")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build(arguments.name, arguments.seed).write(arguments.prefix)


if __name__ == "__main__":
    main()
