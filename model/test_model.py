"""Self-tests of the reference model and of the case files it writes."""

import collections
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model as model
import gen_cases

BULK_BLOCKS = 4000
ROUND_TRIP_BLOCKS = 400


def random_block(rng, width, height, top, density):
    limit = 1 << (top + 1)
    return [[(rng.randrange(1, limit) * rng.choice((-1, 1)) if rng.random() < density else 0)
             for _ in range(width)] for _ in range(height)]


def bits_of(values, count):
    return [(value >> shift) & 1 for value in values for shift in range(count - 1, -1, -1)]


def first_bits(payload, count):
    stream = model.bitstream(payload)
    return [next(stream) for _ in range(count)]


# Probability table

def test_qe_table():
    assert len(model.QE_TABLE) == 47
    assert [row[0] for row in model.QE_TABLE[:6]] == [0x5601, 0x3401, 0x1801, 0x0AC1, 0x0521, 0x0221]
    assert model.QE_TABLE[45] == (0x0001, 45, 43, 0)
    assert model.QE_TABLE[46] == (0x5601, 46, 46, 0)
    assert [index for index, row in enumerate(model.QE_TABLE) if row[3]] == [0, 6, 14]
    for qe, nmps, nlps, _ in model.QE_TABLE:
        assert 0 < qe < 0x8000 and 0 <= nmps < 47 and 0 <= nlps < 47


# Bit stream

def test_carry_example():
    expected = bits_of([0x13, 0x00], 8) + [0, 0, 0, 0, 1, 0, 1]
    assert first_bits(bytes([0x12, 0xFF, 0x85]), 23) == expected
    assert first_bits(bytes([0x12, 0xFF, 0x85]), 40)[23:] == [1] * 17


def test_stuffed_byte_without_carry():
    expected = bits_of([0x12, 0xFF], 8) + [0, 0, 0, 0, 1, 0, 1] + bits_of([0x80], 8)
    assert first_bits(bytes([0x12, 0xFF, 0x05, 0x80]), 31) == expected


def test_marker_and_end_read_as_ones():
    assert first_bits(bytes([0x12, 0xFF, 0x90, 0x00, 0x00]), 40) == bits_of([0x12], 8) + [1] * 32
    assert first_bits(bytes([0x12, 0xFF, 0x8F]), 23) == bits_of([0x13, 0x00], 8) + [0, 0, 0, 1, 1, 1, 1]
    assert first_bits(bytes([0x34]), 24) == bits_of([0x34], 8) + [1] * 16
    assert first_bits(bytes([0x34, 0xFF]), 24) == bits_of([0x34], 8) + [1] * 16
    assert first_bits(b"", 8) == [1] * 8


def test_carry_chain_through_ones():
    # 0x7F after an 0xFF contributes seven ones, so a carry into the next 0xFF runs through both bytes
    bits, chains = model.true_value_bits(bytes([0x10, 0xFF, 0x7F, 0xFF, 0x80]))
    assert bits == bits_of([0x11, 0x00], 8) + [0] * 7 + [0] * 8 + [0] * 7
    assert chains == [16]


# Round trip

def test_round_trip_random_blocks():
    rng = random.Random(1)
    total = 0
    for _ in range(ROUND_TRIP_BLOCKS):
        width = rng.choice((1, 2, 3, 15, 16, 17, 31, 33, 48, 63, 64, rng.randint(1, 64)))
        height = rng.choice((1, 2, 3, 4, 5, 6, 7, 28, 64, rng.randint(1, 64)))
        top = rng.choice((0, 1, 5, 11, 20, 30, rng.randint(0, 30)))
        trunc = rng.randint(max(0, top - 7), top)
        coeffs = random_block(rng, width, height, top, rng.random())
        payload = model.encode_block(coeffs, top, trunc)
        tag = rng.randrange(4096)
        words, decisions = model.decode_block(payload, width, height, top, trunc, tag)
        assert words == model.block_bits(coeffs, top, trunc, tag), (width, height, top, trunc)
        assert decisions == model.count_decisions(coeffs, top, trunc)
        total += decisions
    print("round trip: %d blocks, %d decisions" % (ROUND_TRIP_BLOCKS, total))


def test_round_trip_prefix():
    # Decoding fewer bitplanes than were coded gives the leading words of the full decode
    rng = random.Random(2)
    coeffs = random_block(rng, 64, 32, 9, 0.5)
    payload = model.encode_block(coeffs, 9, 0)
    for trunc in (9, 7, 4, 0):
        words, decisions = model.decode_block(payload, 64, 32, 9, trunc, 5)
        assert words == model.block_bits(coeffs, 9, trunc, 5)
        assert decisions == model.count_decisions(coeffs, 9, trunc)


def test_round_trip_out_of_range_magnitudes():
    # Magnitude bits above the top bitplane are not coded and do not appear
    coeffs = [[-37, 5, 0, 200], [1, -1, 64, 0]]
    payload = model.encode_block(coeffs, 4, 1)
    words, _ = model.decode_block(payload, 4, 2, 4, 1, 1)
    assert words == model.block_bits(coeffs, 4, 1, 1)


def test_decision_counts():
    zero = [[0] * 64 for _ in range(64)]
    words, decisions = model.decode_block(model.encode_block(zero, 11, 6), 64, 64, 11, 6, 1)
    assert decisions == 6 * 4096 and len(words) == 6 * 64 * 4
    constant = [[-16] * 64 for _ in range(64)]
    payload = model.encode_block(constant, 4, 0)
    words, decisions = model.decode_block(payload, 64, 64, 4, 0, 1)
    assert decisions == 5 * 4096 + 4096
    assert words[0] == ((1 << 13) | (4 << 8), 0, 0xFFFFFFFF)
    assert words[-1] == ((1 << 13) | (0 << 8) | 255, 1, 0)
    assert len(payload) < 16


def test_empty_block_word():
    assert model.decode_block(b"\x12\x34", 8, 8, 5, 6, 0x123) == ([((0x123 << 13) | (31 << 8), 1, 0)], 0)
    assert model.decode_block(b"", 8, 8, 5, 0, 0x7) == ([((0x7 << 13) | (31 << 8), 1, 0)], 0)
    assert model.annexc_decode_block(b"", 8, 8, 5, 0, 0x7) == ([((0x7 << 13) | (31 << 8), 1, 0)], 0)


def test_output_word_layout():
    coeffs = [[0] * 20 for _ in range(2)]
    coeffs[1][17] = -3
    coeffs[0][0] = 2
    payload = model.encode_block(coeffs, 1, 0)
    words, decisions = model.decode_block(payload, 20, 2, 1, 0, 0xABC)
    base = 0xABC << 13
    assert words == [
        (base | (1 << 8) | 0, 0, 0x1), (base | (1 << 8) | 1, 0, 0),
        (base | (1 << 8) | 4, 0, 0), (base | (1 << 8) | 5, 0, (0x2 << 16) | 0x2),
        (base | 0, 0, 0), (base | 1, 0, 0),
        (base | 4, 0, 0), (base | 5, 1, 0x2),
    ]
    assert decisions == 2 * 40 + 2


# Decoder cross-check

def test_plain_decoder_equals_annexc_bulk():
    rng = random.Random(3)
    carry_values = collections.Counter()
    chains = collections.Counter()
    total_bytes = 0
    total_decisions = 0
    for _ in range(BULK_BLOCKS):
        width = rng.randint(1, 24)
        height = rng.randint(1, 24)
        top = rng.randint(0, 12)
        trunc = rng.randint(max(0, top - 8), top)
        coeffs = random_block(rng, width, height, top, rng.random())
        payload = model.encode_block(coeffs, top, trunc)
        assert not payload or payload[-1] != 0xFF
        for index in range(len(payload) - 1):
            if payload[index] == 0xFF:
                assert payload[index + 1] <= 0x8F
                if payload[index + 1] & 0x80:
                    carry_values[payload[index + 1]] += 1
        chains.update(model.true_value_bits(payload)[1])
        plain = model.decode_block(payload, width, height, top, trunc, 1)
        assert plain == model.annexc_decode_block(payload, width, height, top, trunc, 1)
        total_bytes += len(payload)
        total_decisions += plain[1]
    carries = sum(carry_values.values())
    print("cross-check: %d blocks, %d bytes, %d decisions, %d carries, values %s, chain lengths %s" % (
        BULK_BLOCKS, total_bytes, total_decisions, carries,
        " ".join("%02X:%d" % item for item in sorted(carry_values.items())),
        " ".join("%d:%d" % item for item in sorted(chains.items()))))
    assert carries >= 20


def test_plain_decoder_equals_annexc_on_case_blocks():
    for factory in (gen_cases.carry, gen_cases.errors):
        records = gen_cases.Case.build(factory())[0]
        blocks, outputs, _, _ = model.expected_output(records, cross_check=False)
        for block, words in zip(blocks, outputs):
            arguments = (block.payload, block.width, block.height, block.top, block.trunc, block.tag)
            assert model.annexc_decode_block(*arguments)[0] == words


def carry_block():
    for seed in range(2000):
        rng = random.Random(50000 + seed)
        coeffs = random_block(rng, 32, 32, 7, 0.7)
        payload = model.encode_block(coeffs, 7, 0)
        if model.true_value_bits(payload)[1]:
            return coeffs, payload
    raise AssertionError("no carry found")


def test_dropped_carry_is_detected():
    coeffs, payload = carry_block()
    expected = model.block_bits(coeffs, 7, 0, 1)
    assert model.decode_block(payload, 32, 32, 7, 0, 1)[0] == expected
    assert model.annexc_decode_block(payload, 32, 32, 7, 0, 1)[0] == expected
    assert model.limited_carry_decode_block(payload, 32, 32, 7, 0, 1, reach=0)[0] != expected


def test_long_carry_chains():
    # Steered payloads where the carry rolls over 0xFF 0x7F 0xFF (and 0xFF 0x7F 0xFF 0x7F 0xFF)
    for zeros, pattern, chain in ((23, b"\xff\x7f\xff\x88", 15), (53, b"\xff\x7f\xff\x7f\xff\x80", 30)):
        coeffs, payload = gen_cases.find_steered_block(0, zeros, 0x08, pattern)
        assert max(model.true_value_bits(payload)[1]) > chain
        expected = model.block_bits(coeffs, 5, 0, 1)
        assert model.decode_block(payload, 16, 16, 5, 0, 1)[0] == expected
        assert model.annexc_decode_block(payload, 16, 16, 5, 0, 1)[0] == expected
        # an unstuffer that holds back only the 0xFF and the byte before it fails here
        assert model.limited_carry_decode_block(payload, 16, 16, 5, 0, 1, reach=16)[0] != expected


def test_highest_carry_byte():
    coeffs, payload = gen_cases.find_steered_block(3700, 8, 0x0F, b"\xff\x8f")
    expected = model.block_bits(coeffs, 5, 0, 1)
    assert model.decode_block(payload, 16, 16, 5, 0, 1)[0] == expected
    assert model.annexc_decode_block(payload, 16, 16, 5, 0, 1)[0] == expected


def test_mismatch_is_detected():
    # The round-trip comparison fails on a corrupted payload
    rng = random.Random(4)
    coeffs = random_block(rng, 16, 16, 5, 0.5)
    payload = bytearray(model.encode_block(coeffs, 5, 0))
    payload[len(payload) // 3] ^= 0x10
    assert model.decode_block(bytes(payload), 16, 16, 5, 0, 1)[0] != model.block_bits(coeffs, 5, 0, 1)


# Stream format and distributor

def test_header_and_payload_words():
    word0, word1 = model.header_words(0x5A3, 11, 64, 28, 1234)
    assert word0 == 0xEDC5A30B
    assert word1 == (63 << 22) | (27 << 16) | 1234
    assert model.payload_words(bytes([1, 2, 3, 4, 5])) == [0x01020304, 0x05000000]
    assert model.words_to_bytes([0x01020304, 0x05060708], 6) == bytes([1, 2, 3, 4, 5, 6])


def run_blocks(items, geom=model.GEOM_RESET, trunc=0):
    records = [("reg", model.REG_GEOM, geom), ("reg", model.REG_TRUNC, trunc), ("reg", model.REG_CTRL, 1)]
    records += model.build_stream(items)
    return model.Distributor().run(records)


def test_distributor_good_blocks_and_trunc_sampling():
    payload = bytes(range(10))
    items = [model.StreamBlock(1, 5, 8, 8, payload), ("reg", model.REG_TRUNC, 3), model.StreamBlock(2, 5, 8, 8, b"")]
    distributor = run_blocks(items, trunc=1)
    assert [(block.tag, block.trunc, block.payload) for block in distributor.blocks] == [(1, 1, payload), (2, 3, b"")]
    assert distributor.errors == []


def test_distributor_errors():
    payload = bytes(range(1, 21))
    cases = [
        ("bad_sync", [], [(1, 7)]),
        ("top31", [], [(1, 7)]),
        ("early_header0", [], [(3, 7)]),
        ("early_header1", [(7, b"\xff" * 20)], [(3, 7)]),
        (("early_payload", 2), [(7, payload[:8] + b"\xff" * 12)], [(3, 7)]),
        (("late", 2), [(7, payload)], [(4, 7)]),
    ]
    for error, blocks, errors in cases:
        items = [model.StreamBlock(7, 5, 8, 8, payload, error), model.StreamBlock(8, 5, 8, 8, payload)]
        distributor = run_blocks(items)
        assert [(block.tag, block.payload) for block in distributor.blocks] == blocks + [(8, payload)], error
        assert distributor.errors == errors, error

    distributor = run_blocks([model.StreamBlock(7, 5, 33, 8, payload), model.StreamBlock(8, 5, 8, 32, payload)],
                             geom=0x1F1F)
    assert [block.tag for block in distributor.blocks] == [8]
    assert distributor.errors == [(2, 7)]

    distributor = run_blocks([model.StreamBlock(7, 5, 8, 8, b"", ("late", 1)), model.StreamBlock(8, 5, 8, 8, b"")])
    assert [block.tag for block in distributor.blocks] == [7, 8]
    assert distributor.errors == [(4, 7)]


def test_distributor_refuses_headers_while_disabled():
    records = model.build_stream([model.StreamBlock(1, 5, 8, 8, b"")])
    try:
        model.Distributor().run(records)
    except ValueError:
        return
    raise AssertionError("a header was accepted with ENABLE 0")


# Clear of the error flag and ERR_COUNT

def check_clear_model(status_class):
    """The clear's outcomes that the specification gives, held against a model of the distributor's error status."""
    old = (1, 5, (model.ERR_OVERSIZE << 12) | 0x123)
    new_error = (model.ERR_EARLY_TLAST, 0x456)
    new_info = (model.ERR_EARLY_TLAST << 12) | 0x456

    # A clear with no error on its edge: flag and count cleared, ERR_INFO kept
    assert model.clear_outcome(old, [], 0, status_class) == (old, (0, 0, old[2]))

    # An error on the clear's edge is counted after the clear, and the snapshot on that edge shows the old values
    assert model.clear_outcome(old, [new_error], 0, status_class) == (old, (1, 1, new_info))

    # An error one edge before the clear is cleared, one edge after it counts from zero
    assert model.clear_outcome(old, [new_error], 1, status_class) == ((1, 6, new_info), (0, 0, new_info))
    assert model.clear_outcome(old, [None, new_error], 0, status_class) == (old, (1, 1, new_info))

    # Saturation: a full count stays full, and a clear with an error starts again at one
    full = (1, model.ERR_COUNT_LIMIT, old[2])
    assert model.clear_outcome(full, [new_error], 1, status_class)[0] == (1, model.ERR_COUNT_LIMIT, new_info)
    assert model.clear_outcome(full, [new_error], 0, status_class)[1] == (1, 1, new_info)

    # A run of errors across the clear: each is counted once, before the clear or after it
    run = [(model.ERR_BAD_HEADER, 0x700 + index) for index in range(5)]
    for edge in range(len(run) + 1):
        snapshot, after = model.clear_outcome(old, run, edge, status_class)
        assert snapshot[1] - old[1] + after[1] == len(run), edge
        assert after[0] == (1 if after[1] else 0), edge
        assert after[2] == (model.ERR_BAD_HEADER << 12) | 0x704, edge


def test_status_clear():
    check_clear_model(model.ErrorStatus)


def test_status_clear_check_detects_a_lost_error():
    # A distributor whose clear wins over an error on the same edge loses that error
    class ClearWins(model.ErrorStatus):
        def edge(self, error=None, clear=False):
            before = super().edge(error, clear)
            if clear:
                self.flag = 0
                self.count = 0
            return before

    try:
        check_clear_model(ClearWins)
    except AssertionError:
        return
    raise AssertionError("a clear that loses the error on its edge passed the check")


def test_distributor_takes_clears():
    items = [model.StreamBlock(1, 5, 8, 8, b"", "bad_sync"), model.StreamBlock(2, 5, 8, 8, b"", "top31"),
             ("reg", model.REG_STATUS, 0xFFFFFFFD), ("expect", model.EXPECT_NOW, 0, 1, 2, 0x1002),
             ("reg", model.REG_STATUS, 0x00000002), ("expect", model.EXPECT_NOW, 0, 0, 0, 0x1002),
             model.StreamBlock(3, 5, 8, 8, b"", "early_header0"), ("expect", model.EXPECT_SNAPSHOT, 0, 1, 2, 0x1002),
             ("expect", model.EXPECT_NOW, 0, 1, 1, 0x3003)]
    distributor = run_blocks(items)
    assert distributor.status.values() == (1, 1, 0x3003)

    # A register reset drops a pending clear, a core reset clears the status
    items = [model.StreamBlock(1, 5, 8, 8, b"", "bad_sync"), ("reg", model.REG_STATUS, 2),
             ("event", model.EVENT_REG_RESET, 0), ("expect", model.EXPECT_NOW, 0, 1, 1, 0x1001),
             ("reg", model.REG_STATUS, 2), ("event", model.EVENT_REG_RESET_LATE, 0),
             ("expect", model.EXPECT_NOW, 0, 0, 0, 0x1001), ("event", model.EVENT_CORE_RESET, 0),
             ("expect", model.EXPECT_NOW, 0, 0, 0, 0)]
    run_blocks(items)
    try:
        run_blocks(items[:3] + [("expect", model.EXPECT_NOW, 0, 0, 0, 0x1001)])
    except ValueError:
        return
    raise AssertionError("an expectation that the model does not give passed")


def test_repeated_words_and_resets_at_a_capture():
    # A repeated error word counts each copy and saturates ERR_COUNT
    word = (model.SYNC << 20) | (0x123 << 8) | 3
    items = [("repeat", model.ERR_COUNT_LIMIT + 2, word, 1), ("expect", model.EXPECT_NOW, 0, 1, 0xFFFF, 0x3123),
             ("reg", model.REG_STATUS, 2), ("event", model.EVENT_REG_RESET_CAPTURE, 21),
             ("expect", model.EXPECT_NOW, 0, 0, 0, 0x3123)]
    distributor = run_blocks(items)
    assert len(distributor.errors) == model.ERR_COUNT_LIMIT + 2 and distributor.enable == 0
    line = model.stimulus_line(items[0])
    assert line == "50020003edc12303" and model.parse_stimulus_line(line) == items[0]
    for count in (0, model.REPEAT_LIMIT):
        try:
            model.stimulus_line(("repeat", count, word, 1))
        except ValueError:
            continue
        raise AssertionError("a repeat of %d words was written" % count)


def test_stimulus_and_expected_lines():
    assert model.stimulus_line(("word", 0xEDC0010B, 1)) == "00000001edc0010b"
    assert model.stimulus_line(("reg", 2, 6)) == "1000000200000006"
    assert model.stimulus_line(("idle", 300)) == "200000000000012c"
    assert model.stimulus_line(("end",)) == "f000000000000000"
    word = ((0xABC << 13) | (31 << 8) | 7, 1, 0x12345678)
    assert model.parse_expected_line(model.expected_line(word)) == word
    assert model.stimulus_line(("expect", model.EXPECT_SNAPSHOT, 40, 1, 0x29, 0x3928)) == "3228002900013928"
    assert model.stimulus_line(("event", model.EVENT_ERROR_EDGE, 0xFF)) == "400000000000ff09"
    for record in (("word", 0x1234, 0), ("reg", 0x3F, 0xFFFFFFFF), ("idle", 5), ("end",),
                   ("expect", model.EXPECT_OLD, 255, 0, 0xFFFF, 0x7FFF), ("event", model.EVENT_REG_RESET, 0)):
        assert model.parse_stimulus_line(model.stimulus_line(record)) == record


# Case files

def read_values(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    assert lines[0] == gen_cases.BANNER
    return [line for line in lines if line and not line.startswith("//")]


def check_case_files(directory, name):
    stimulus = [model.parse_stimulus_line(line) for line in read_values(os.path.join(directory, name + ".stim.hex"))]
    expected = read_values(os.path.join(directory, name + ".exp.hex"))
    meta = [int(value, 16) for value in read_values(os.path.join(directory, name + ".meta.hex"))]
    assert stimulus[-1] == ("end",) and expected[-1] == "f" * 16
    words = [model.parse_expected_line(line) for line in expected[:-1]]
    blocks, outputs, decisions, errors = model.expected_output(stimulus[:-1], cross_check=False)
    assert words == [word for block_words in outputs for word in block_words]
    assert meta == [len(words), len(blocks), sum(decisions), len(errors)]
    assert sum(word[1] for word in words) == len(blocks)
    tags = [block.tag for block in blocks]
    assert len(tags) == len(set(tags))
    return len(words), len(blocks), sum(decisions), len(errors)


def test_case_files_are_current():
    for factory in gen_cases.CASES:
        files, _ = factory().files()
        for name, text in files.items():
            with open(os.path.join(gen_cases.CASE_DIRECTORY, name)) as handle:
                assert handle.read() == text, name + " differs from model/gen_cases.py"
    for factory in gen_cases.CASES:
            summary = check_case_files(gen_cases.CASE_DIRECTORY, factory.__name__)
            print("case %-13s words %6d blocks %3d decisions %7d errors %d" % ((factory.__name__,) + summary))


def test_clear_run_outcomes():
    # Every row of the timed run's table counts each error of the run once, before the clear or after it
    records = [model.parse_stimulus_line(line)
               for line in read_values(os.path.join(gen_cases.CASE_DIRECTORY, "clear_cycle.stim.hex"))]
    start = records.index(("event", model.EVENT_ERROR_RUN, 0))
    old = records[start - 1]
    assert old[:3] == ("expect", model.EXPECT_OLD, 0) and records[start + 1][:2] == ("reg", model.REG_STATUS)
    run = records[start + 2:start + 2 + gen_cases.ERROR_RUN]
    assert all(record[0] == "word" for record in run)
    table = records[start + 2 + len(run):start + 2 + len(run) + 2 * (len(run) + 1)]
    snapshots = [record for record in table if record[1] == model.EXPECT_SNAPSHOT]
    afters = [record for record in table if record[1] == model.EXPECT_NOW]
    assert [record[2] for record in snapshots] == [record[2] for record in afters] == list(range(len(run) + 1))
    for snapshot, after in zip(snapshots, afters):
        assert snapshot[4] - old[4] + after[4] == len(run)
        assert after[3] == (1 if after[4] else 0)
        assert after[4] < old[4]


def test_case_check_detects_a_wrong_expectation():
    with tempfile.TemporaryDirectory() as directory:
        files, _ = gen_cases.status_clear().files()
        for name, text in files.items():
            if name.endswith(".stim.hex"):
                lines = text.split("\n")
                index = next(index for index, line in enumerate(lines) if line.startswith("30"))
                lines[index] = "%016x" % (int(lines[index], 16) ^ (1 << 32))
                text = "\n".join(lines)
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(text)
        try:
            check_case_files(directory, "status_clear")
        except ValueError:
            return
    raise AssertionError("a wrong ERR_COUNT expectation passed the check")


def test_engine_count_from_the_rtl():
    assert 3 <= gen_cases.BENCH_ENGINES <= 5
    good = (
        ("module edec_top #(\n  parameter int NUM_ENGINES = 5\n) (\n", 5),
        ("// parameter int NUM_ENGINES = 3,\nmodule edec_top #(parameter int NUM_ENGINES = 4, parameter int X = 1) (", 4),
    )
    bad = (
        "module edec_top #(\n  parameter int ENGINES = 4\n) (\n",
        "/* parameter int NUM_ENGINES = 4 */ module edec_top (",
        "module edec_top #(parameter int NUM_ENGINES = 4, parameter int NUM_ENGINES = 4) (",
        "module edec_top #(parameter int NUM_ENGINES = 9) (",
        "module edec_top #(parameter int NUM_ENGINES = 2 + 2) (",
    )
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "edec_top.sv")
        for text, engines in good:
            with open(path, "w") as handle:
                handle.write(text)
            assert gen_cases.design_engines(path) == engines, text
        for text in bad:
            with open(path, "w") as handle:
                handle.write(text)
            try:
                gen_cases.design_engines(path)
            except ValueError:
                continue
            raise AssertionError("an engine count was read from " + repr(text))


def test_case_check_detects_a_wrong_word():
    with tempfile.TemporaryDirectory() as directory:
        files, _ = gen_cases.first_access().files()
        for name, text in files.items():
            if name.endswith(".exp.hex"):
                lines = text.split("\n")
                lines[3] = "%016x" % (int(lines[3], 16) ^ 1)
                text = "\n".join(lines)
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(text)
        try:
            check_case_files(directory, "first_access")
        except AssertionError:
            return
    raise AssertionError("a corrupted expected word passed the check")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
