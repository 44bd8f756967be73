# Ortanique-HSC reference model

from dataclasses import dataclass, field
from typing import NamedTuple

LANES = 3
TILE_SIZE = 32
TILE_PIXELS = 1024
BEATS_PER_TILE = 512
SIGN_PLANE = 15
MAX_PLANES = 15
LOAD_CYCLES = 520

# MQ probability table
QE = [
    0x5601, 0x3401, 0x1801, 0x0AC1, 0x0521, 0x0221, 0x5601, 0x5401,
    0x4801, 0x3801, 0x3001, 0x2401, 0x1C01, 0x1601, 0x5601, 0x5401,
    0x5101, 0x4801, 0x3801, 0x3401, 0x3001, 0x2801, 0x2401, 0x2201,
    0x1C01, 0x1801, 0x1601, 0x1401, 0x1201, 0x1101, 0x0AC1, 0x09C1,
    0x08A1, 0x0521, 0x0441, 0x02A1, 0x0221, 0x0141, 0x0111, 0x0085,
    0x0049, 0x0025, 0x0015, 0x0009, 0x0005, 0x0001, 0x5601,
]
NMPS = [
    1, 2, 3, 4, 5, 38, 7, 8, 9, 10, 11, 12, 13, 29, 15, 16,
    17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32,
    33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 45, 46,
]
NLPS = [
    1, 6, 9, 12, 29, 33, 6, 14, 14, 14, 17, 18, 20, 21, 14, 14,
    15, 16, 17, 18, 19, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29,
    30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 46,
]
SWITCH = [1 if index in (0, 6, 14) else 0 for index in range(47)]

# Context numbers
CONTEXTS = 28
SIGN_CONTEXT_BASE = 9
REFINE_FIRST_QUIET = 14
REFINE_FIRST_BUSY = 15
REFINE_LATER = 16
RUN_CONTEXT = 17
UNIFORM_CONTEXT = 18
INTERBAND_BASE = 19
START_STATES = {0: 4, 19: 4, 17: 3, 18: 46}


class MqEncoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.index = [START_STATES.get(context, 0) for context in range(CONTEXTS)]
        self.mps = [0] * CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.placeholder = True
        self.output = bytearray()
        self.carries = 0

    def encode(self, context, bit):
        index = self.index[context]
        qe = QE[index]
        self.a -= qe
        if bit == self.mps[context]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[context] = NMPS[index]
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if SWITCH[index]:
                self.mps[context] = 1 - self.mps[context]
            self.index[context] = NLPS[index]
        self.renormalize()

    def renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    def emit_buffer(self):
        if self.placeholder:
            self.placeholder = False
        else:
            self.output.append(self.b)

    def byte_out(self):
        if self.b == 0xFF:
            self.emit_buffer()
            self.b = (self.c >> 20) & 0xFF
            self.c &= 0xFFFFF
            self.ct = 7
            return
        if self.c >= 0x8000000:
            # A carry into the placeholder cannot happen, since C + A stays below 2^27 until the first output
            assert not self.placeholder
            self.carries += 1
            self.b += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                self.emit_buffer()
                self.b = (self.c >> 20) & 0xFF
                self.c &= 0xFFFFF
                self.ct = 7
                return
        self.emit_buffer()
        self.b = (self.c >> 19) & 0xFF
        self.c &= 0x7FFFF
        self.ct = 8

    def flush(self):
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()
        if self.b != 0xFF:
            self.emit_buffer()
        return bytes(self.output)


def mq_encode(decisions):
    encoder = MqEncoder()
    for context, bit in decisions:
        encoder.encode(context, bit)
    return encoder.flush()


# Prediction

def predict_sample(weight, previous):
    value = (weight * previous + 8192) >> 14
    return min(max(value, 0), 4095)


def predict_tile(samples, previous_samples, weight):
    if previous_samples is None:
        return list(samples)
    return [x - predict_sample(weight, p) for x, p in zip(samples, previous_samples)]


def work_tile_words(residuals):
    words = []
    for address in range(BEATS_PER_TILE):
        even = residuals[2 * address] & 0xFFFF
        odd = residuals[2 * address + 1] & 0xFFFF
        words.append(even | (odd << 16))
    return words


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def tile_from_work_words(words):
    values = []
    for word in words:
        values.append(signed16(word))
        values.append(signed16(word >> 16))
    return values


# Lifting

def forward_line(values, peaks=None):
    length = len(values)
    half = length // 2
    x = values
    detail = []
    for n in range(half):
        right = x[2 * n + 2] if 2 * n + 2 < length else x[length - 2]
        total = x[2 * n] + right
        detail.append(x[2 * n + 1] - (total >> 1))
        if peaks is not None:
            peaks['sum'] = max(peaks['sum'], abs(total))
    smooth = []
    for n in range(half):
        left = detail[n - 1] if n > 0 else detail[0]
        total = left + detail[n] + 2
        smooth.append(x[2 * n] + (total >> 2))
        if peaks is not None:
            peaks['sum'] = max(peaks['sum'], abs(total))
    result = [0] * length
    result[0::2] = smooth
    result[1::2] = detail
    if peaks is not None:
        peaks['stored'] = max(peaks['stored'], max(abs(value) for value in result))
    return result


def inverse_line(values):
    length = len(values)
    half = length // 2
    smooth = values[0::2]
    detail = values[1::2]
    x = [0] * length
    for n in range(half):
        left = detail[n - 1] if n > 0 else detail[0]
        x[2 * n] = smooth[n] - ((left + detail[n] + 2) >> 2)
    for n in range(half):
        right = x[2 * n + 2] if 2 * n + 2 < length else x[length - 2]
        x[2 * n + 1] = detail[n] + ((x[2 * n] + right) >> 1)
    return x


LIFT_STEPS = (
    ('rows', 1),
    ('columns', 1),
    ('rows', 2),
    ('columns', 2),
)


def apply_step(tile, direction, spacing, line_function):
    positions = range(0, TILE_SIZE, spacing)
    for fixed in positions:
        if direction == 'rows':
            indices = [TILE_SIZE * fixed + k for k in positions]
        else:
            indices = [TILE_SIZE * k + fixed for k in positions]
        result = line_function([tile[i] for i in indices])
        for i, value in zip(indices, result):
            tile[i] = value


def lift_tile(residuals, steps=4, peaks=None):
    tile = list(residuals)
    for direction, spacing in LIFT_STEPS[:steps]:
        apply_step(tile, direction, spacing, lambda line: forward_line(line, peaks))
    return tile


def unlift_tile(coefficients):
    tile = list(coefficients)
    for direction, spacing in reversed(LIFT_STEPS):
        apply_step(tile, direction, spacing, inverse_line)
    return tile


# Bit planes

def plane_count(coefficients):
    largest = max(abs(value) for value in coefficients)
    assert largest < (1 << MAX_PLANES), 'coefficient exceeds 15 magnitude bits'
    return largest.bit_length()


def plane_address(plane, stripe, block):
    return 32 * plane + 4 * stripe + block


def plane_words(coefficients):
    words = [0] * 512
    for row in range(TILE_SIZE):
        stripe = row // 4
        for column in range(TILE_SIZE):
            value = coefficients[TILE_SIZE * row + column]
            magnitude = abs(value)
            bit = 4 * (column % 8) + (row % 4)
            block = column // 8
            for plane in range(magnitude.bit_length()):
                if (magnitude >> plane) & 1:
                    words[plane_address(plane, stripe, block)] |= 1 << bit
            if value < 0:
                words[plane_address(SIGN_PLANE, stripe, block)] |= 1 << bit
    return words, plane_count(coefficients)


def coefficients_from_planes(words):
    coefficients = [0] * TILE_PIXELS
    for row in range(TILE_SIZE):
        stripe = row // 4
        for column in range(TILE_SIZE):
            bit = 4 * (column % 8) + (row % 4)
            block = column // 8
            magnitude = 0
            for plane in range(MAX_PLANES):
                if (words[plane_address(plane, stripe, block)] >> bit) & 1:
                    magnitude |= 1 << plane
            if (words[plane_address(SIGN_PLANE, stripe, block)] >> bit) & 1:
                magnitude = -magnitude
            coefficients[TILE_SIZE * row + column] = magnitude
    return coefficients


# State codes and slot image

def code_index(row, column):
    return 128 * (row // 4) + 4 * column + (row % 4)


def slot_image(codes):
    image = bytearray(512)
    for address in range(512):
        image[address] = (codes[2 * address] & 0xF) | ((codes[2 * address + 1] & 0xF) << 4)
    return bytes(image)


def codes_from_slot_image(image):
    codes = [0] * TILE_PIXELS
    for address in range(512):
        codes[2 * address] = image[address] & 0xF
        codes[2 * address + 1] = image[address] >> 4
    return codes


# Context labels

def zero_label(horizontal, vertical, diagonal):
    if horizontal == 2:
        return 8
    if horizontal == 1:
        if vertical >= 1:
            return 7
        return 6 if diagonal >= 1 else 5
    if vertical == 2:
        return 4
    if vertical == 1:
        return 3
    if diagonal >= 2:
        return 2
    return diagonal


ZERO_LABEL = [[[zero_label(h, v, d) for d in range(5)] for v in range(3)] for h in range(3)]

# Sign context and XOR bit by (h + 1, v + 1)
SIGN_TABLE = [
    [(13, 1), (12, 1), (11, 1)],
    [(10, 1), (9, 0), (10, 0)],
    [(11, 0), (12, 0), (13, 0)],
]

# Stripe window: four rows plus a zero row above and below, 32 columns plus a zero column each side
WIDTH = 34
STRIPE_CELLS = 6 * WIDTH
UP = -WIDTH
DOWN = WIDTH


def cell(row, column):
    return (row + 1) * WIDTH + column + 1


COLUMN_CELLS = [[cell(row, column) for row in range(4)] for column in range(TILE_SIZE)]


def clip(value):
    return 1 if value > 0 else (-1 if value < 0 else 0)


class StripeState:
    def __init__(self):
        self.code = [0] * STRIPE_CELLS
        self.sign = [0] * STRIPE_CELLS
        self.magnitude = [0] * STRIPE_CELLS
        self.previous = [0] * STRIPE_CELLS

    def significance(self):
        return [1 if value else 0 for value in self.code]


def label_at(sig, i):
    horizontal = sig[i - 1] + sig[i + 1]
    vertical = sig[i + UP] + sig[i + DOWN]
    diagonal = sig[i + UP - 1] + sig[i + UP + 1] + sig[i + DOWN - 1] + sig[i + DOWN + 1]
    return ZERO_LABEL[horizontal][vertical][diagonal]


def sign_context_at(signed, i):
    h = clip(signed[i - 1] + signed[i + 1])
    v = clip(signed[i + UP] + signed[i + DOWN])
    return SIGN_TABLE[h + 1][v + 1]


def refine_context_at(code, visited, i, plane):
    if code[i] != plane + 2:
        return REFINE_LATER
    new_code = plane + 1
    for offset in (-1, 1, UP, DOWN, UP - 1, UP + 1, DOWN - 1, DOWN + 1):
        neighbour = code[i + offset]
        if neighbour and not (neighbour == new_code and not visited[i + offset]):
            return REFINE_FIRST_BUSY
    return REFINE_FIRST_QUIET


def stripes_from_coefficients(coefficients, previous_codes):
    stripes = []
    for stripe in range(8):
        state = StripeState()
        for column in range(TILE_SIZE):
            for row in range(4):
                value = coefficients[TILE_SIZE * (4 * stripe + row) + column]
                i = cell(row, column)
                state.magnitude[i] = abs(value)
                state.sign[i] = 1 if value < 0 else 0
                if previous_codes is not None:
                    state.previous[i] = previous_codes[code_index(4 * stripe + row, column)]
        stripes.append(state)
    return stripes


def codes_from_stripes(stripes):
    codes = [0] * TILE_PIXELS
    for stripe, state in enumerate(stripes):
        for column in range(TILE_SIZE):
            for row in range(4):
                codes[code_index(4 * stripe + row, column)] = state.code[cell(row, column)]
    return codes


# Coding scan

@dataclass
class ScanResult:
    decisions: list
    codes: list
    planes: int
    step_decisions: list = field(default_factory=list)


def scan_stripe(state, plane, interband, decisions, step_decisions):
    code = state.code
    magnitude = state.magnitude
    sign = state.sign
    previous = state.previous
    sig = state.significance()
    signed = [(-1 if sign[i] else 1) if sig[i] else 0 for i in range(STRIPE_CELLS)]
    visited = [0] * STRIPE_CELLS
    new_code = plane + 1
    emit = decisions.append

    def band_offset(i):
        return INTERBAND_BASE if interband and previous[i] >= new_code else 0

    def become_significant(i):
        code[i] = new_code
        sig[i] = 1
        signed[i] = -1 if sign[i] else 1
        context, xor = sign_context_at(signed, i)
        emit((context, sign[i] ^ xor))

    for step in range(TILE_SIZE + 1):
        start = len(decisions)

        # Significance propagation of column step
        if step < TILE_SIZE:
            for i in COLUMN_CELLS[step]:
                if code[i] == 0:
                    label = label_at(sig, i)
                    if label:
                        visited[i] = 1
                        bit = (magnitude[i] >> plane) & 1
                        emit((label + band_offset(i), bit))
                        if bit:
                            become_significant(i)

        # Refinement and cleanup of column step - 1
        if step >= 1:
            cells = COLUMN_CELLS[step - 1]
            first = 0
            run = True
            for i in cells:
                if code[i] or visited[i] or label_at(sig, i):
                    run = False
                    break
            if run:
                hits = [row for row, i in enumerate(cells) if (magnitude[i] >> plane) & 1]
                if not hits:
                    emit((RUN_CONTEXT, 0))
                    first = 4
                else:
                    row = hits[0]
                    emit((RUN_CONTEXT, 1))
                    emit((UNIFORM_CONTEXT, row >> 1))
                    emit((UNIFORM_CONTEXT, row & 1))
                    become_significant(cells[row])
                    first = row + 1
            for i in cells[first:]:
                if code[i] > new_code:
                    emit((refine_context_at(code, visited, i, plane), (magnitude[i] >> plane) & 1))
                elif code[i] == 0 and not visited[i]:
                    bit = (magnitude[i] >> plane) & 1
                    emit((label_at(sig, i) + band_offset(i), bit))
                    if bit:
                        become_significant(i)

        step_decisions.append(len(decisions) - start)


def scan_tile(coefficients, previous_codes=None):
    planes = plane_count(coefficients)
    stripes = stripes_from_coefficients(coefficients, previous_codes)
    interband = previous_codes is not None
    decisions = []
    step_decisions = []
    for plane in range(planes - 1, -1, -1):
        for state in stripes:
            scan_stripe(state, plane, interband, decisions, step_decisions)
    return ScanResult(decisions, codes_from_stripes(stripes), planes, step_decisions)


def encode_tile(coefficients, previous_codes=None):
    result = scan_tile(coefficients, previous_codes)
    return mq_encode(result.decisions), result.codes, result.planes, result.decisions


def encode_planes(words, planes, previous_image, predict):
    coefficients = coefficients_from_planes(words)
    assert plane_count(coefficients) == planes
    previous_codes = codes_from_slot_image(previous_image) if predict else None
    return encode_tile(coefficients, previous_codes)


def cycle_estimate(step_decisions):
    return LOAD_CYCLES + sum(max(2, count) for count in step_decisions)


# Input beats

KIND_BEAT = 0
KIND_RESET = 2
KIND_END = 3


class Beat(NamedTuple):
    kind: int
    last: int
    user: int
    data: int


def header_beat(tile, band, weight):
    return Beat(KIND_BEAT, 0, 1, (tile << 24) | (band << 16) | (weight & 0xFFFF))


def sample_beat(samples, index, last=None):
    even = samples[2 * index]
    odd = samples[2 * index + 1]
    if last is None:
        last = 1 if index == BEATS_PER_TILE - 1 else 0
    return Beat(KIND_BEAT, last, 0, (odd << 16) | even)


def tile_beats(tile, band, weight, samples):
    beats = [header_beat(tile, band, weight)]
    beats.extend(sample_beat(samples, index) for index in range(BEATS_PER_TILE))
    return beats


def reset_point(wait):
    return Beat(KIND_RESET, 0, 0, wait)


def end_of_input():
    return Beat(KIND_END, 0, 0, 0)


def input_word(beat):
    return (beat.kind << 34) | (beat.last << 33) | (beat.user << 32) | beat.data


def beat_from_word(word):
    return Beat((word >> 34) & 3, (word >> 33) & 1, (word >> 32) & 1, word & 0xFFFFFFFF)


# Stream input and the whole block

@dataclass
class Record:
    tile: int
    band: int
    segment: int
    planes: int
    flag: int
    predict: int
    seq: int
    data: bytes
    number: int = 0
    weight: int = 0
    samples: list = field(default_factory=list)
    decisions: int = 0
    cycles: int = 0

    def header_word(self):
        return ((self.tile << 24) | (self.band << 16) | (self.segment << 8) | (self.planes << 4)
                | (self.flag << 3) | (self.predict << 2) | self.seq)


def code_bytes(weight, codeword):
    return (weight & 0xFFFF).to_bytes(2, 'little') + codeword


def lane_of(number):
    return number % LANES


def slot_of(number):
    return (number // LANES) % 2


class Counters(NamedTuple):
    tiles_in: int
    tiles_out: int
    framing_errors: int
    flagged_tiles: int


@dataclass
class OpenTile:
    tile: int
    band: int
    weight: int
    predict: int
    flag: int
    samples: list = field(default_factory=lambda: [0] * TILE_PIXELS)
    count: int = 0


class Block:
    def __init__(self):
        self.records = []
        self.segment = 0
        self.reset()

    def reset(self):
        self.reference = None
        self.reference_samples = None
        self.reference_codes = None
        self.open = None
        self.number = 0
        self.tiles_in = 0
        self.framing_errors = 0
        self.flagged_tiles = 0

    def counters(self):
        return Counters(self.tiles_in, self.tiles_in, self.framing_errors, self.flagged_tiles)

    def discard(self):
        self.open = None
        self.framing_errors += 1
        self.reference = None

    def header(self, data):
        if self.open is not None:
            self.discard()
        tile = (data >> 24) & 0xFF
        band = (data >> 16) & 0xFF
        weight = signed16(data)
        predict = 1 if band > 0 and self.reference == (tile, band - 1) else 0
        flag = 1 if band > 0 and not predict else 0
        self.open = OpenTile(tile, band, weight, predict, flag)

    def sample(self, last, data):
        current = self.open
        if current is None:
            return
        index = current.count
        current.samples[2 * index] = data & 0xFFF
        current.samples[2 * index + 1] = (data >> 16) & 0xFFF
        current.count += 1
        if index < BEATS_PER_TILE - 1:
            if last:
                self.discard()
        elif not last:
            self.discard()
        else:
            self.open = None
            self.finish(current)

    def finish(self, current):
        previous_samples = self.reference_samples if current.predict else None
        previous_codes = self.reference_codes if current.predict else None
        residuals = predict_tile(current.samples, previous_samples, current.weight)
        coefficients = lift_tile(residuals)
        scan = scan_tile(coefficients, previous_codes)
        record = Record(
            tile=current.tile, band=current.band, segment=self.segment, planes=scan.planes,
            flag=current.flag, predict=current.predict, seq=self.number % 4,
            data=code_bytes(current.weight, mq_encode(scan.decisions)), number=self.number, weight=current.weight, samples=current.samples,
            decisions=len(scan.decisions), cycles=cycle_estimate(scan.step_decisions))
        self.records.append(record)
        self.number += 1
        self.tiles_in += 1
        self.flagged_tiles += current.flag
        self.reference = (current.tile, current.band)
        self.reference_samples = current.samples
        self.reference_codes = scan.codes

    def beat(self, beat):
        if beat.kind == KIND_RESET:
            self.segment += 1
            self.reset()
        elif beat.user:
            self.header(beat.data)
        else:
            self.sample(beat.last, beat.data)


def run_stream(beats):
    block = Block()
    for beat in beats:
        if beat.kind == KIND_END:
            break
        block.beat(beat)
    return block.records, block.counters()


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def byte_words(data):
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[k:k + 4], 'little') for k in range(0, len(padded), 4)]


def expect_words(records):
    words = [len(records)]
    for record in records:
        words.append(record.header_word())
        words.append(len(record.data))
        words.extend(byte_words(record.data))
    return words


def records_from_expect_words(words):
    count = words[0]
    position = 1
    records = []
    for _ in range(count):
        header = words[position]
        length = words[position + 1]
        position += 2
        size = (length + 3) // 4
        data = b''.join(word.to_bytes(4, 'little') for word in words[position:position + size])[:length]
        position += size
        records.append(Record(
            tile=header >> 24, band=(header >> 16) & 0xFF, segment=(header >> 8) & 0xFF,
            planes=(header >> 4) & 0xF, flag=(header >> 3) & 1, predict=(header >> 2) & 1,
            seq=header & 3, data=data))
    assert position == len(words), 'trailing words in the expected output'
    return records


# Packets

def packet_header_word(record, count, first, last):
    return ((record.tile << 24) | (record.band << 16) | (count << 10) | (record.planes << 6)
            | (first << 5) | (last << 4) | (record.flag << 3) | (record.predict << 2) | record.seq)


def packets_of_record(record, size=60):
    packets = []
    data = record.data
    for start in range(0, len(data), size):
        chunk = data[start:start + size]
        header = packet_header_word(record, len(chunk), int(start == 0), int(start + size >= len(data)))
        packets.append((header, byte_words(chunk)))
    return packets


def interleave_packets(records, rng, size=60):
    queues = [packets_of_record(record, size) for record in records]
    output = []
    active = []
    waiting = list(range(len(queues)))
    while waiting or active:
        while waiting and len(active) < LANES:
            active.append(waiting.pop(0))
        choice = active[rng.randrange(len(active))] if rng else active[0]
        output.append(queues[choice].pop(0))
        if not queues[choice]:
            active.remove(choice)
    return output
