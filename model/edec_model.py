"""Bit-exact reference model of the entropy decoder: MQ coder, context model and stream distributor."""

from itertools import chain, repeat

# Probability states: (Qe, NMPS, NLPS, SWITCH), ISO/IEC 15444-1 Table C.2
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

NUM_CONTEXTS = 24
SYNC = 0xEDC
EMPTY_BITPLANE = 31

# Register word addresses
REG_ID = 0x00
REG_CTRL = 0x01
REG_TRUNC = 0x02
REG_GEOM = 0x03
REG_STATUS = 0x04
REG_ERR_COUNT = 0x05
REG_ERR_INFO = 0x06
REG_BLOCKS_IN = 0x07
REG_BLOCKS_OUT = 0x08
GEOM_RESET = 0x3F3F

# Stream error codes
ERR_BAD_HEADER = 1
ERR_OVERSIZE = 2
ERR_EARLY_TLAST = 3
ERR_LATE_TLAST = 4

# A STATUS write with this bit set clears the error flag and ERR_COUNT
STATUS_CLEAR = 1 << 1
ERR_COUNT_LIMIT = 0xFFFF


class MQEncoder:
    """Annex C encoder (ENCODE, CODEMPS, CODELPS, RENORME, BYTEOUT, FLUSH)."""

    def __init__(self):
        self.index = [0] * NUM_CONTEXTS
        self.mps = [0] * NUM_CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # data[0] is the byte before the first one (BPST - 1) and data[-1] is B
        self.data = bytearray(1)

    def encode(self, decision, cx):
        qe, nmps, nlps, switch = QE_TABLE[self.index[cx]]
        self.a -= qe
        if decision == self.mps[cx]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[cx] = nmps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[cx] ^= 1
            self.index[cx] = nlps
        self._renormalize()

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                return

    def _byte_out(self):
        data = self.data
        if data[-1] == 0xFF:
            self._stuffed_byte()
        elif self.c < 0x8000000:
            data.append(self.c >> 19)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            data[-1] += 1
            if data[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                self._stuffed_byte()
            else:
                data.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _stuffed_byte(self):
        # Bit 27 of C lands in the top bit of the byte after 0xFF, which is how a carry passes an 0xFF.
        self.data.append(self.c >> 20)
        self.c &= 0xFFFFF
        self.ct = 7

    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        if self.data[0] != 0:
            raise AssertionError("carry reached the byte before the payload")
        end = len(self.data)
        if self.data[-1] == 0xFF:
            end -= 1
        return bytes(self.data[1:end])


def true_value_bits(payload, reach=None):
    """Payload bits with carries resolved, up to the first marker or the end.

    Returns (bits, carry_chains): every bit after the returned list is 1, and carry_chains lists, for each
    byte 0x80..0x8F after an 0xFF, how many bits before the 0xFF the carry changed (1 means it stopped at the
    LSB of the byte before the 0xFF). reach limits how many bits a carry may pass, counted from the LSB of
    the 0xFF, and serves only to model faulty unstuffers (0 drops the carry).
    """
    bits = []
    carry_chains = []
    after_ff = False
    for byte in payload:
        if after_ff:
            if byte > 0x8F:
                break
            if byte & 0x80:
                position = len(bits) - 1
                limit = -1 if reach is None else len(bits) - 1 - reach
                while position > limit and bits[position]:
                    bits[position] = 0
                    position -= 1
                if position > limit:
                    bits[position] = 1
                carry_chains.append(len(bits) - 8 - position)
            for shift in range(6, -1, -1):
                bits.append((byte >> shift) & 1)
        else:
            for shift in range(7, -1, -1):
                bits.append((byte >> shift) & 1)
        after_ff = byte == 0xFF
    return bits, carry_chains


def bitstream(payload):
    """True-value bit stream of a payload: ones after a marker or past the end."""
    bits, _ = true_value_bits(payload)
    return chain(bits, repeat(1))


class PlainDecoder:
    """MQ decoder fed from the true-value bit stream, one bit per shift of C."""

    def __init__(self, payload, reach=None):
        bits, _ = true_value_bits(payload, reach)
        self.bits = bits
        self.position = 15
        self.index = [0] * NUM_CONTEXTS
        self.mps = [0] * NUM_CONTEXTS
        self.a = 0x8000
        chigh = 0
        for position in range(15):
            chigh = (chigh << 1) | (bits[position] if position < len(bits) else 1)
        self.chigh = chigh

    def decode(self, cx):
        qe, nmps, nlps, switch = QE_TABLE[self.index[cx]]
        mps = self.mps[cx]
        a = self.a - qe
        chigh = self.chigh
        if chigh < qe:
            if a < qe:
                decision = mps
                self.index[cx] = nmps
            else:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = 1 - mps
                self.index[cx] = nlps
            a = qe
        else:
            chigh -= qe
            if a & 0x8000:
                self.a = a
                self.chigh = chigh
                return mps
            if a < qe:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = 1 - mps
                self.index[cx] = nlps
            else:
                decision = mps
                self.index[cx] = nmps

        # renormalize
        bits = self.bits
        position = self.position
        length = len(bits)
        while a < 0x8000:
            a <<= 1
            chigh = (chigh << 1) | (bits[position] if position < length else 1)
            position += 1
        self.position = position
        self.a = a
        self.chigh = chigh
        return decision


class AnnexCDecoder:
    """Literal Annex C decoder (INITDEC, DECODE, RENORMD, BYTEIN) on a 32-bit C register."""

    def __init__(self, payload):
        self.payload = payload
        self.index = [0] * NUM_CONTEXTS
        self.mps = [0] * NUM_CONTEXTS
        self.pointer = 0
        self.c = self._byte(0) << 16
        self.ct = 0
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        if position < len(self.payload):
            return self.payload[position]
        return 0xFF

    def _byte_in(self):
        if self._byte(self.pointer) == 0xFF:
            if self._byte(self.pointer + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.pointer += 1
                self.c += self._byte(self.pointer) << 9
                self.ct = 7
        else:
            self.pointer += 1
            self.c += self._byte(self.pointer) << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def decode(self, cx):
        qe, nmps, nlps, switch = QE_TABLE[self.index[cx]]
        mps = self.mps[cx]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = mps
                self.index[cx] = nmps
            else:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = 1 - mps
                self.index[cx] = nlps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                decision = 1 - mps
                if switch:
                    self.mps[cx] = 1 - mps
                self.index[cx] = nlps
            else:
                decision = mps
                self.index[cx] = nmps

        # renormalize
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                return decision


def _scan_block(width, height, top, trunc, tag, code, magnitudes=None, negatives=None):
    """Context model over bitplanes top..trunc; code(cx, decision) returns the decision used.

    For the encoder, magnitudes and negatives give the decision to code; for the decoder they are None
    and code ignores its second argument. Returns (words, decisions) as decode_block does.
    """
    stride = width + 2
    significant = bytearray((height + 2) * stride)
    negative = bytearray((height + 2) * stride)
    groups = (width + 15) // 16
    encoding = magnitudes is not None
    words = []
    decisions = 0
    for plane in range(top, trunc - 1, -1):
        for row in range(height):
            magnitude_bits = [0] * groups
            sign_bits = [0] * groups
            above = row * stride
            here = above + stride
            below = here + stride
            for column in range(width):
                i = here + column + 1
                up = above + column
                down = below + column
                nsig = (significant[up] + significant[up + 1] + significant[up + 2]
                        + significant[i - 1] + significant[i + 1]
                        + significant[down] + significant[down + 1] + significant[down + 2])
                if encoding:
                    want = (magnitudes[row][column] >> plane) & 1
                else:
                    want = 0
                if significant[i]:
                    bit = code(18 + (nsig if nsig < 5 else 5), want)
                    decisions += 1
                else:
                    bit = code(nsig if nsig < 8 else 8, want)
                    decisions += 1
                    if bit:
                        nneg = (negative[up] + negative[up + 1] + negative[up + 2]
                                + negative[i - 1] + negative[i + 1]
                                + negative[down] + negative[down + 1] + negative[down + 2])
                        npos = nsig - nneg
                        cx = 9 + 3 * (npos if npos < 2 else 2) + (nneg if nneg < 2 else 2)
                        sign = code(cx, negatives[row][column] if encoding else 0)
                        decisions += 1
                        significant[i] = 1
                        negative[i] = sign
                        sign_bits[column >> 4] |= sign << (column & 15)
                if bit:
                    magnitude_bits[column >> 4] |= 1 << (column & 15)
            for q in range(groups):
                tuser = (tag << 13) | (plane << 8) | (row * 4 + q)
                words.append([tuser, 0, (sign_bits[q] << 16) | magnitude_bits[q]])
    if words:
        words[-1][1] = 1
    return [tuple(word) for word in words], decisions


def empty_block_word(tag):
    return ((tag << 13) | (EMPTY_BITPLANE << 8), 1, 0)


def encode_block(coeffs, top, trunc):
    """Encode bitplanes top..trunc of a block (list of rows of signed ints) and flush."""
    magnitudes = [[abs(value) for value in row] for row in coeffs]
    negatives = [[1 if value < 0 else 0 for value in row] for row in coeffs]
    height = len(coeffs)
    width = len(coeffs[0])
    encoder = MQEncoder()

    def code(cx, decision):
        encoder.encode(decision, cx)
        return decision

    _scan_block(width, height, top, trunc, 0, code, magnitudes, negatives)
    return encoder.flush()


def _decode_with(decoder_class, payload, width, height, top, trunc, tag, **options):
    if trunc > top or len(payload) == 0:
        return [empty_block_word(tag)], 0
    decoder = decoder_class(bytes(payload), **options)
    decode = decoder.decode

    def code(cx, _):
        return decode(cx)

    return _scan_block(width, height, top, trunc, tag, code)


def decode_block(payload, width, height, top, trunc, tag):
    """Plain-bit-stream decoder: returns ([(tuser, tlast, tdata), ...], decisions)."""
    return _decode_with(PlainDecoder, payload, width, height, top, trunc, tag)


def annexc_decode_block(payload, width, height, top, trunc, tag):
    """The same result as decode_block through the literal Annex C decoder."""
    return _decode_with(AnnexCDecoder, payload, width, height, top, trunc, tag)


def limited_carry_decode_block(payload, width, height, top, trunc, tag, reach=0):
    """A faulty decoder whose carry passes at most reach bits (0 drops it), to show that the checks catch it."""
    return _decode_with(PlainDecoder, payload, width, height, top, trunc, tag, reach=reach)


def coefficients_from_words(words, width, height):
    """Signed coefficients (bits of the decoded bitplanes only) from a block's output words."""
    magnitudes = [[0] * width for _ in range(height)]
    negatives = [[0] * width for _ in range(height)]
    for tuser, _, tdata in words:
        plane = (tuser >> 8) & 0x1F
        if plane == EMPTY_BITPLANE:
            continue
        row = (tuser & 0xFF) >> 2
        first = 16 * (tuser & 3)
        for column in range(first, min(width, first + 16)):
            if (tdata >> (column - first)) & 1:
                magnitudes[row][column] |= 1 << plane
            if (tdata >> (16 + column - first)) & 1:
                negatives[row][column] = 1
    return [[-value if negative else value for value, negative in zip(values, signs)]
            for values, signs in zip(magnitudes, negatives)]


def block_bits(coeffs, top, trunc, tag):
    """Expected output words computed straight from the coefficients, without the coder."""
    height = len(coeffs)
    width = len(coeffs[0])
    if trunc > top:
        return [empty_block_word(tag)]
    groups = (width + 15) // 16
    words = []
    for plane in range(top, trunc - 1, -1):
        for row in range(height):
            for q in range(groups):
                magnitude_bits = 0
                sign_bits = 0
                for column in range(16 * q, min(width, 16 * q + 16)):
                    value = coeffs[row][column]
                    magnitude = abs(value)
                    if (magnitude >> plane) & 1:
                        magnitude_bits |= 1 << (column & 15)
                        newly_significant = ((magnitude >> (plane + 1)) & ((1 << (top - plane)) - 1)) == 0
                        if newly_significant and value < 0:
                            sign_bits |= 1 << (column & 15)
                words.append(((tag << 13) | (plane << 8) | (row * 4 + q), 0, (sign_bits << 16) | magnitude_bits))
    words[-1] = (words[-1][0], 1, words[-1][2])
    return words


def count_decisions(coeffs, top, trunc):
    """Decisions of a block from its coefficients: one per coefficient and bitplane plus one per sign."""
    if trunc > top:
        return 0
    planes = top - trunc + 1
    mask = ((1 << planes) - 1) << trunc
    signs = sum(1 for row in coeffs for value in row if abs(value) & mask)
    return planes * len(coeffs) * len(coeffs[0]) + signs


class _ShiftRecorder(PlainDecoder):
    """Plain decoder that keeps the number of bits that each decision takes."""

    def __init__(self, payload, reach=None):
        super().__init__(payload, reach)
        self.shifts = []

    def decode(self, cx):
        position = self.position
        decision = super().decode(cx)
        self.shifts.append(self.position - position)
        return decision


def decision_shifts(payload, width, height, top, trunc):
    """Bits that each decision of a block takes from the bit stream, in decoding order."""
    if trunc > top or len(payload) == 0:
        return []
    decoder = _ShiftRecorder(bytes(payload))
    _scan_block(width, height, top, trunc, 0, lambda cx, _: decoder.decode(cx))
    return decoder.shifts


# Limits of a block whose decision window the specification fixes
FIXED_WINDOW_PAYLOAD = 3
FIXED_WINDOW_SHIFT = 8


def fixed_window_cycles(payload, width, height, top, trunc):
    """Cycles of a block's decision window, its share of PERF_CYCLES, where the specification fixes them, else None.

    An empty block has no window. The specification (Decision window) fixes the window of a block of width 2 or
    more whose payload has at most 3 bytes and no 0xFF and whose decisions take at most 8 bits each. It then
    holds one decision per cycle, as long as the output does not hold the engine.
    """
    if trunc > top or len(payload) == 0:
        return 0
    if width < 2 or len(payload) > FIXED_WINDOW_PAYLOAD or 0xFF in payload:
        return None
    shifts = decision_shifts(payload, width, height, top, trunc)
    if max(shifts) > FIXED_WINDOW_SHIFT:
        return None
    return len(shifts)


# Stream format

def header_words(tag, top, width, height, length):
    word0 = (SYNC << 20) | ((tag & 0xFFF) << 8) | (top & 0x1F)
    word1 = (((width - 1) & 0x3F) << 22) | (((height - 1) & 0x3F) << 16) | (length & 0xFFFF)
    return word0, word1


def payload_words(payload):
    words = []
    for start in range(0, len(payload), 4):
        chunk = bytes(payload[start:start + 4]).ljust(4, b"\0")
        words.append(int.from_bytes(chunk, "big"))
    return words


def words_to_bytes(words, length):
    data = b"".join(word.to_bytes(4, "big") for word in words)
    return data[:length]


class StreamBlock:
    """One code block as the stream front end sends it, with an optional injected error.

    error is None or one of: "bad_sync", "top31", "early_header0", "early_header1",
    ("early_payload", words_sent), ("late", extra_words). Oversize needs no injection: it follows from
    width and height against GEOM.
    """

    def __init__(self, tag, top, width, height, payload, error=None, length=None):
        self.tag = tag
        self.top = top
        self.width = width
        self.height = height
        self.payload = bytes(payload)
        self.length = len(self.payload) if length is None else length
        self.error = error

    def records(self):
        kind = self.error[0] if isinstance(self.error, tuple) else self.error
        top = 31 if kind == "top31" else self.top
        word0, word1 = header_words(self.tag, top, self.width, self.height, self.length)
        if kind == "bad_sync":
            word0 = (word0 & 0x000FFFFF) | (0xEDD << 20)
        body = payload_words(self.payload)
        if kind == "early_header0":
            return [("word", word0, 1)]
        if kind == "early_header1":
            return [("word", word0, 0), ("word", word1, 1)]
        if kind == "early_payload":
            body = body[:self.error[1]]
        elif kind == "late":
            body = body + [0xA5A5_0000 | (index & 0xFFFF) for index in range(self.error[1])]
        words = [word0, word1] + body
        return [("word", word, 1 if index == len(words) - 1 else 0) for index, word in enumerate(words)]


def build_stream(blocks, errors=None):
    """Stimulus records for a list of StreamBlock and ("reg", addr, data) / ("idle", cycles) items.

    errors optionally maps a block tag to its injected error, overriding StreamBlock.error.
    """
    records = []
    for item in blocks:
        if isinstance(item, StreamBlock):
            if errors and item.tag in errors:
                item.error = errors[item.tag]
            records.extend(item.records())
        else:
            records.append(tuple(item))
    return records


class ErrorStatus:
    """STATUS bit 1, ERR_COUNT and ERR_INFO as the distributor keeps them, one core clock edge at a time.

    A clear stands at the capture edge of the round that carries it. The round's snapshot on that edge holds the
    errors before it, and errors from that edge on count after the clear, so none is lost or counted twice.
    ERR_INFO keeps its value across a clear unless an error comes with it.
    """

    def __init__(self, flag=0, count=0, info=0):
        self.flag = flag
        self.count = count
        self.info = info

    def values(self):
        return self.flag, self.count, self.info

    def reset(self):
        self.flag = 0
        self.count = 0
        self.info = 0

    def edge(self, error=None, clear=False):
        """One edge with an optional error (code, tag) and the clear of a capture on it.

        Returns the values before the edge, which is what a status snapshot taken on the same edge holds.
        """
        before = self.values()
        if clear:
            self.flag = 1 if error else 0
            self.count = 1 if error else 0
        elif error:
            self.flag = 1
            self.count = min(self.count + 1, ERR_COUNT_LIMIT)
        if error:
            code, tag = error
            self.info = (code << 12) | (tag & 0xFFF)
        return before


def clear_outcome(start, errors, clear_at, status_class=ErrorStatus):
    """Snapshot and status of a clear that meets a run of errors on consecutive core edges.

    start is (flag, count, info) before the run, errors a list of (code, tag) or None, one per edge, and clear_at
    the index of the edge on which the clear pulse comes (len(errors) for an edge after the last). Returns
    (snapshot, after): the values that the snapshot of the round carrying the clear holds, taken on the clear's
    edge, and the values once the run is over.
    """
    status = status_class(*start)
    snapshot = None
    for index, error in enumerate(errors):
        before = status.edge(error, clear=index == clear_at)
        if index == clear_at:
            snapshot = before
    if clear_at >= len(errors):
        snapshot = status.edge(None, clear=True)
    return snapshot, status.values()


class AcceptedBlock:
    def __init__(self, tag, top, trunc, width, height, length):
        self.tag = tag
        self.top = top
        self.trunc = trunc
        self.width = width
        self.height = height
        self.length = length
        self.words = []
        self.error = None

    @property
    def payload(self):
        return words_to_bytes(self.words, self.length)


class Distributor:
    """Header parser and error rules of the distributor, in stream order (assignment timing is not modelled)."""

    def __init__(self):
        self.enable = 0
        self.trunc = 0
        self.geom = GEOM_RESET
        self.state = "header0"
        self.word0 = None
        self.block = None
        self.remaining = 0
        self.blocks = []
        self.errors = []
        self.status = ErrorStatus()
        self.clear_pending = False
        self.snapshot = None

    def write(self, addr, data):
        if addr == REG_CTRL:
            self.enable = data & 1
        elif addr == REG_TRUNC:
            self.trunc = data & 0x1F
        elif addr == REG_GEOM:
            self.geom = data & 0x3F3F
        elif addr == REG_STATUS and data & STATUS_CLEAR:
            self.clear_pending = True

    def take_clear(self):
        """The capture that carries a pending clear, with no error on its edge."""
        if self.clear_pending:
            self.snapshot = self.status.edge(None, clear=True)
            self.clear_pending = False

    def event(self, kind):
        # A late reset comes after the core has taken the clear written before it. A reset at the capture may
        # come on either side of it, and the model takes the side where the clear stands.
        if kind in (EVENT_CORE_RESET_LATE, EVENT_REG_RESET_LATE, EVENT_REG_RESET_CAPTURE):
            self.take_clear()
        if kind in (EVENT_CORE_RESET, EVENT_CORE_RESET_LATE):
            self.status.reset()
        elif kind in (EVENT_REG_RESET, EVENT_REG_RESET_LATE, EVENT_REG_RESET_CAPTURE):
            self.clear_pending = False
            self.enable = 0
            self.trunc = 0
            self.geom = GEOM_RESET
        elif kind not in TIMING_EVENTS:
            raise ValueError("unknown event %d" % kind)

    def expect(self, kind, index, values):
        """Hold an expectation record against the model where stream order alone decides it (index 0)."""
        if index != 0:
            return
        if kind == EXPECT_NOW:
            self.take_clear()
            actual = self.status.values()
        elif kind == EXPECT_OLD:
            actual = self.status.values()
        elif kind == EXPECT_SNAPSHOT:
            self.take_clear()
            actual = self.snapshot
        else:
            raise ValueError("unknown expectation %d" % kind)
        if tuple(values) != actual:
            raise ValueError("expectation %d gives flag, count, info %s, the model %s" % (kind, values, actual))

    def _error(self, code, tag):
        self.take_clear()
        self.status.edge((code, tag))
        self.errors.append((code, tag))

    def word(self, tdata, tlast):
        state = self.state
        if state == "discard":
            if tlast:
                self.state = "header0"
        elif state == "header0":
            if not self.enable:
                raise ValueError("header word sent while CTRL.ENABLE is 0: the stream would stall")
            tag = (tdata >> 8) & 0xFFF
            if (tdata >> 20) != SYNC or (tdata & 0x1F) == 31:
                self._error(ERR_BAD_HEADER, tag)
                self.state = "header0" if tlast else "discard"
            elif tlast:
                self._error(ERR_EARLY_TLAST, tag)
            else:
                self.word0 = tdata
                self.state = "header1"
        elif state == "header1":
            tag = (self.word0 >> 8) & 0xFFF
            top = self.word0 & 0x1F
            width_code = (tdata >> 22) & 0x3F
            height_code = (tdata >> 16) & 0x3F
            length = tdata & 0xFFFF
            if width_code > (self.geom & 0x3F) or height_code > ((self.geom >> 8) & 0x3F):
                self._error(ERR_OVERSIZE, tag)
                self.state = "header0" if tlast else "discard"
                return
            block = AcceptedBlock(tag, top, self.trunc, width_code + 1, height_code + 1, length)
            self.blocks.append(block)
            self.block = block
            self.remaining = (length + 3) // 4
            if tlast:
                if self.remaining:
                    self._pad(block)
                self.state = "header0"
            elif self.remaining:
                self.state = "payload"
            else:
                self._late(block)
        elif state == "payload":
            block = self.block
            block.words.append(tdata)
            self.remaining -= 1
            if self.remaining == 0:
                if tlast:
                    self.state = "header0"
                else:
                    self._late(block)
            elif tlast:
                self._pad(block)
                self.state = "header0"

    def _pad(self, block):
        self._error(ERR_EARLY_TLAST, block.tag)
        block.error = ERR_EARLY_TLAST
        block.words.extend([0xFFFFFFFF] * self.remaining)
        self.remaining = 0

    def _late(self, block):
        self._error(ERR_LATE_TLAST, block.tag)
        block.error = ERR_LATE_TLAST
        self.state = "discard"

    def run(self, records):
        for record in records:
            if record[0] == "word":
                self.word(record[1], record[2])
            elif record[0] == "repeat":
                for _ in range(record[1]):
                    self.word(record[2], record[3])
            elif record[0] == "reg":
                self.write(record[1], record[2])
            elif record[0] == "expect":
                self.expect(record[1], record[2], record[3:])
            elif record[0] == "event":
                self.event(record[1])
        if self.state != "header0":
            raise ValueError("stimulus ends inside a block")
        return self


def expected_output(records, cross_check=True):
    """Expected m_axis words of a stimulus, grouped by block in stream order.

    Returns (blocks, outputs, decisions, errors): outputs[i] is the word list of blocks[i]. With cross_check
    the literal Annex C decoder must give the same words.
    """
    distributor = Distributor().run(records)
    outputs = []
    decisions = []
    for block in distributor.blocks:
        arguments = (block.payload, block.width, block.height, block.top, block.trunc, block.tag)
        words, count = decode_block(*arguments)
        if cross_check and annexc_decode_block(*arguments) != (words, count):
            raise AssertionError("decoders disagree on block tag 0x%03x" % block.tag)
        outputs.append(words)
        decisions.append(count)
    return distributor.blocks, outputs, decisions, distributor.errors


# Case file encoding

OP_WORD = 0x0
OP_REG = 0x1
OP_IDLE = 0x2
OP_EXPECT = 0x3
OP_EVENT = 0x4
OP_REPEAT = 0x5   # one word sent the given number of times on consecutive core cycles
OP_END = 0xF
REPEAT_LIMIT = 1 << 24

# Expectation records: STATUS bit 1, ERR_COUNT and ERR_INFO
EXPECT_NOW = 0       # once every clear before is taken and every error before is counted
EXPECT_OLD = 1       # before the STATUS write that follows, which reads may return until the clear shows
EXPECT_SNAPSHOT = 2  # the snapshot of the round that takes the last clear, on the clear's own edge

# Event records, played by the bench, with an argument byte
EVENT_CORE_RESET = 1       # rst_n pulsed right after the handshake of the STATUS write before, or at once
EVENT_CORE_RESET_LATE = 2  # rst_n pulsed once the core has taken the clear written before
EVENT_REG_RESET = 3        # reg_rst_n asserted right after the acknowledge of the STATUS write before, or at once
EVENT_REG_RESET_LATE = 4   # reg_rst_n asserted once the core has taken the clear written before
EVENT_CLOCK_STOP = 5
EVENT_CLOCK_START = 6
EVENT_PHASE = 7            # the next STATUS write is acknowledged at this phase of the bench's round grid
EVENT_ERROR_RUN = 8        # the STATUS write and the run of error words after it, one word per core cycle
EVENT_ERROR_EDGE = 9       # the error word and STATUS write that follow meet at this signed offset in core cycles
EVENT_REG_RESET_CAPTURE = 10  # reg_rst_n asserted this many ns after the start of the round that carries the clear
EVENT_TEST_CLOCK = 11      # the run's own clk from here (argument 1), the functional clk again (argument 0)
TIMING_EVENTS = (EVENT_CLOCK_STOP, EVENT_CLOCK_START, EVENT_PHASE, EVENT_ERROR_RUN, EVENT_ERROR_EDGE,
                 EVENT_TEST_CLOCK)


def stimulus_line(record):
    kind = record[0]
    if kind == "word":
        value = (OP_WORD << 60) | ((record[2] & 1) << 32) | (record[1] & 0xFFFFFFFF)
    elif kind == "reg":
        value = (OP_REG << 60) | ((record[1] & 0x3F) << 32) | (record[2] & 0xFFFFFFFF)
    elif kind == "idle":
        value = (OP_IDLE << 60) | (record[1] & 0xFFFFFFFF)
    elif kind == "expect":
        _, expect_kind, index, flag, count, info = record
        value = ((OP_EXPECT << 60) | ((expect_kind & 0xF) << 56) | ((index & 0xFF) << 48) | ((count & 0xFFFF) << 32)
                 | ((flag & 1) << 16) | (info & 0x7FFF))
    elif kind == "event":
        value = (OP_EVENT << 60) | ((record[2] & 0xFF) << 8) | (record[1] & 0xFF)
    elif kind == "repeat":
        if not 0 < record[1] < REPEAT_LIMIT:
            raise ValueError("repeat count %d out of range" % record[1])
        value = (OP_REPEAT << 60) | (record[1] << 33) | ((record[3] & 1) << 32) | (record[2] & 0xFFFFFFFF)
    elif kind == "end":
        value = OP_END << 60
    else:
        raise ValueError(kind)
    return "%016x" % value


def expected_line(word):
    tuser, tlast, tdata = word
    return "%016x" % (((tuser & 0x1FFFFFF) << 33) | ((tlast & 1) << 32) | (tdata & 0xFFFFFFFF))


def parse_expected_line(line):
    value = int(line, 16)
    return ((value >> 33) & 0x1FFFFFF, (value >> 32) & 1, value & 0xFFFFFFFF)


def parse_stimulus_line(line):
    value = int(line, 16)
    opcode = value >> 60
    if opcode == OP_WORD:
        return ("word", value & 0xFFFFFFFF, (value >> 32) & 1)
    if opcode == OP_REG:
        return ("reg", (value >> 32) & 0x3F, value & 0xFFFFFFFF)
    if opcode == OP_IDLE:
        return ("idle", value & 0xFFFFFFFF)
    if opcode == OP_EXPECT:
        return ("expect", (value >> 56) & 0xF, (value >> 48) & 0xFF, (value >> 16) & 1, (value >> 32) & 0xFFFF,
                value & 0x7FFF)
    if opcode == OP_EVENT:
        return ("event", value & 0xFF, (value >> 8) & 0xFF)
    if opcode == OP_REPEAT:
        return ("repeat", (value >> 33) & (REPEAT_LIMIT - 1), value & 0xFFFFFFFF, (value >> 32) & 1)
    if opcode == OP_END:
        return ("end",)
    raise ValueError("unknown opcode in " + line)
