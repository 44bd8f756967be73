# Ortanique-HSC reference decoder

from hsc_model import (
    QE, NMPS, NLPS, SWITCH, CONTEXTS, START_STATES, TILE_SIZE, TILE_PIXELS,
    INTERBAND_BASE, RUN_CONTEXT, UNIFORM_CONTEXT, REFINE_FIRST_QUIET, REFINE_FIRST_BUSY, REFINE_LATER,
    code_index, unlift_tile, predict_sample, signed16,
)


class MqDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.index = [START_STATES.get(context, 0) for context in range(CONTEXTS)]
        self.mps = [0] * CONTEXTS
        self.c = self.byte(0) << 16
        self.byte_in()
        self.c <<= 7
        self.ct -= 7
        self.a = 0x8000

    def byte(self, position):
        return self.data[position] if position < len(self.data) else 0xFF

    def byte_in(self):
        if self.byte(self.position) == 0xFF:
            following = self.byte(self.position + 1)
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += following << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self.byte(self.position) << 8
            self.ct = 8

    def renormalize(self):
        while True:
            if self.ct == 0:
                self.byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        index = self.index[context]
        qe = QE[index]
        mps = self.mps[context]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                bit = mps
                self.index[context] = NMPS[index]
            else:
                bit = 1 - mps
                if SWITCH[index]:
                    self.mps[context] = 1 - mps
                self.index[context] = NLPS[index]
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return mps
            if self.a < qe:
                bit = 1 - mps
                if SWITCH[index]:
                    self.mps[context] = 1 - mps
                self.index[context] = NLPS[index]
            else:
                bit = mps
                self.index[context] = NMPS[index]
        self.renormalize()
        return bit


# Neighbourhood within one stripe

def neighbours(stripe, row, column, offsets):
    for row_step, column_step in offsets:
        r = row + row_step
        c = column + column_step
        if 4 * stripe <= r < 4 * stripe + 4 and 0 <= c < TILE_SIZE:
            yield r, c


HORIZONTAL = ((0, -1), (0, 1))
VERTICAL = ((-1, 0), (1, 0))
DIAGONAL = ((-1, -1), (-1, 1), (1, -1), (1, 1))
ALL_EIGHT = HORIZONTAL + VERTICAL + DIAGONAL


class TileDecoder:
    def __init__(self, data, planes, previous_codes):
        self.mq = MqDecoder(data)
        self.planes = planes
        self.previous = previous_codes
        self.code = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.magnitude = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.negative = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        self.decisions = 0

    def read(self, context):
        self.decisions += 1
        return self.mq.decode(context)

    def count(self, stripe, row, column, offsets):
        return sum(1 for r, c in neighbours(stripe, row, column, offsets) if self.code[r][c])

    def label(self, stripe, row, column):
        h = self.count(stripe, row, column, HORIZONTAL)
        v = self.count(stripe, row, column, VERTICAL)
        d = self.count(stripe, row, column, DIAGONAL)
        if h == 2:
            return 8
        if h == 1:
            return 7 if v else (6 if d else 5)
        if v:
            return 2 + v
        return min(d, 2)

    def zero_context(self, stripe, row, column, plane):
        label = self.label(stripe, row, column)
        if self.previous is not None and self.previous[code_index(row, column)] > plane:
            return label + INTERBAND_BASE
        return label

    def direction_sum(self, stripe, row, column, offsets):
        total = 0
        for r, c in neighbours(stripe, row, column, offsets):
            if self.code[r][c]:
                total += -1 if self.negative[r][c] else 1
        return max(-1, min(1, total))

    def read_sign(self, stripe, row, column):
        h = self.direction_sum(stripe, row, column, HORIZONTAL)
        v = self.direction_sum(stripe, row, column, VERTICAL)
        if h == 0:
            context = 9 if v == 0 else 10
            xor = 1 if v < 0 else 0
        else:
            context = 12 + h * v
            xor = 1 if h < 0 else 0
        self.negative[row][column] = self.read(context) ^ xor

    def set_significant(self, stripe, row, column, plane):
        self.code[row][column] = plane + 1
        self.magnitude[row][column] |= 1 << plane
        self.read_sign(stripe, row, column)

    def counts_for_refinement(self, r, c, plane, visited):
        code = self.code[r][c]
        return code != 0 and not (code == plane + 1 and not visited[r][c])

    def refine(self, stripe, row, column, plane, visited):
        if self.code[row][column] != plane + 2:
            context = REFINE_LATER
        elif any(self.counts_for_refinement(r, c, plane, visited)
                 for r, c in neighbours(stripe, row, column, ALL_EIGHT)):
            context = REFINE_FIRST_BUSY
        else:
            context = REFINE_FIRST_QUIET
        if self.read(context):
            self.magnitude[row][column] |= 1 << plane

    def cleanup(self, stripe, row, column, plane):
        if self.read(self.zero_context(stripe, row, column, plane)):
            self.set_significant(stripe, row, column, plane)

    def stripe_pass(self, stripe, plane):
        visited = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
        rows = range(4 * stripe, 4 * stripe + 4)
        for step in range(TILE_SIZE + 1):
            if step < TILE_SIZE:
                for row in rows:
                    if self.code[row][step] == 0 and self.label(stripe, row, step) > 0:
                        visited[row][step] = 1
                        if self.read(self.zero_context(stripe, row, step, plane)):
                            self.set_significant(stripe, row, step, plane)
            if step == 0:
                continue
            column = step - 1
            pending = list(rows)
            run = all(self.code[row][column] == 0 and not visited[row][column]
                      and self.label(stripe, row, column) == 0 for row in rows)
            if run:
                if self.read(RUN_CONTEXT):
                    high = self.read(UNIFORM_CONTEXT)
                    low = self.read(UNIFORM_CONTEXT)
                    row = 4 * stripe + 2 * high + low
                    self.set_significant(stripe, row, column, plane)
                    pending = list(range(row + 1, 4 * stripe + 4))
                else:
                    pending = []
            for row in pending:
                code = self.code[row][column]
                if code > plane + 1:
                    self.refine(stripe, row, column, plane, visited)
                elif code == 0 and not visited[row][column]:
                    self.cleanup(stripe, row, column, plane)

    def run(self):
        for plane in range(self.planes - 1, -1, -1):
            for stripe in range(8):
                self.stripe_pass(stripe, plane)
        coefficients = [0] * TILE_PIXELS
        codes = [0] * TILE_PIXELS
        for row in range(TILE_SIZE):
            for column in range(TILE_SIZE):
                value = self.magnitude[row][column]
                coefficients[TILE_SIZE * row + column] = -value if self.negative[row][column] else value
                codes[code_index(row, column)] = self.code[row][column]
        return coefficients, codes


def decode_tile(data, planes, previous_codes=None):
    decoder = TileDecoder(data, planes, previous_codes)
    coefficients, codes = decoder.run()
    return coefficients, codes, decoder.decisions


def decode_tile_samples(data, planes, previous):
    assert len(data) >= 2, 'band tile without its weight bytes'
    weight = signed16(int.from_bytes(data[:2], 'little'))
    previous_codes = previous['codes'] if previous is not None else None
    coefficients, codes, decisions = decode_tile(data[2:], planes, previous_codes)
    residuals = unlift_tile(coefficients)
    if previous is None:
        samples = residuals
    else:
        samples = [r + predict_sample(weight, p) for r, p in zip(residuals, previous['samples'])]
    return {'samples': samples, 'codes': codes, 'decisions': decisions}


# Packet reassembly

def parse_packet_header(word):
    return {
        'tile': (word >> 24) & 0xFF,
        'band': (word >> 16) & 0xFF,
        'count': (word >> 10) & 0x3F,
        'planes': (word >> 6) & 0xF,
        'first': (word >> 5) & 1,
        'last': (word >> 4) & 1,
        'flag': (word >> 3) & 1,
        'predict': (word >> 2) & 1,
        'seq': word & 3,
    }


def tiles_from_packets(packets):
    open_tiles = {}
    finished = []
    for header_word, data_words in packets:
        header = parse_packet_header(header_word)
        key = (header['tile'], header['band'], header['seq'])
        assert len(data_words) == (header['count'] + 3) // 4, 'packet length disagrees with its header'
        data = b''.join(word.to_bytes(4, 'little') for word in data_words)[:header['count']]
        if header['first']:
            assert key not in open_tiles, 'first packet of a band tile that is already open'
            entry = dict(header)
            entry['data'] = bytearray()
            open_tiles[key] = entry
            finished.append(entry)
        entry = open_tiles[key]
        for name in ('planes', 'flag', 'predict'):
            assert entry[name] == header[name], 'packet header disagrees with its first packet'
        entry['data'] += data
        if header['last']:
            del open_tiles[key]
            entry['complete'] = True
    assert not open_tiles, 'band tile without its last packet'
    return finished


def tile_key(tile):
    return (tile['tile'], tile['band'], tile['seq'])


def reference_key(tile):
    return (tile['tile'], tile['band'] - 1, (tile['seq'] - 1) % 4)


def decode_tiles(tiles):
    # Decode in any order that puts each predicted band tile after its reference, which the key
    # (tile, band - 1, seq - 1) names
    keys = [tile_key(tile) for tile in tiles]
    assert len(set(keys)) == len(keys), 'two band tiles share a key'
    decoded = {}
    pending = list(tiles)
    while pending:
        ready = [tile for tile in pending if not tile['predict'] or reference_key(tile) in decoded]
        assert ready, 'predicted band tile without its reference'
        for tile in ready:
            previous = decoded[reference_key(tile)] if tile['predict'] else None
            result = decode_tile_samples(bytes(tile['data']), tile['planes'], previous)
            decoded[tile_key(tile)] = result
            pending.remove(tile)
    return decoded
