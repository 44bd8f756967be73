# Test case checker

import argparse
import os
import random
import sys

import hsc_model as model
import hsc_decoder as decoder
from make_cases import STREAM_CASES

CASES_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
STREAM_FILES = ('input.hex', 'expect.hex', 'counters.hex')

# Arithmetic coder test sequence of ITU-T T.88, Annex H.2: one context from state 0, 32 bytes of bits,
# and the codeword before its closing marker
T88_INPUT = '00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF'
T88_OUTPUT = '84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF'


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


# Coder self-test

def check_t88():
    encoder = model.MqEncoder()
    encoder.index = [0] * model.CONTEXTS
    for byte in bytes.fromhex(T88_INPUT):
        for shift in range(7, -1, -1):
            encoder.encode(0, (byte >> shift) & 1)
    data = encoder.flush()
    require(data == bytes.fromhex(T88_OUTPUT), f'T.88 test sequence gives {data.hex()}')


def check_codeword(data, name):
    require(len(data) >= 2 and data[-1] != 0xFF, f'{name}: codeword is short or ends in 0xFF')
    require(all(not (a == 0xFF and b > 0x8F) for a, b in zip(data, data[1:])),
            f'{name}: 0xFF followed by a byte above 0x8F')


# Standard pass order

def three_pass_decisions(coefficients, previous_codes, plane_total):
    size = model.TILE_SIZE
    code = [[0] * size for _ in range(size)]
    value = [[coefficients[size * r + c] for c in range(size)] for r in range(size)]
    groups = []

    def inside(stripe, r, c):
        return 4 * stripe <= r < 4 * stripe + 4 and 0 <= c < size

    def significant(stripe, r, c, rule):
        return inside(stripe, r, c) and rule(r, c)

    def label(stripe, r, c, rule):
        h = sum(significant(stripe, r, c + k, rule) for k in (-1, 1))
        v = sum(significant(stripe, r + k, c, rule) for k in (-1, 1))
        d = sum(significant(stripe, r + i, c + j, rule) for i in (-1, 1) for j in (-1, 1))
        return model.ZERO_LABEL[h][v][d]

    def zero_context(stripe, r, c, plane, rule):
        interband = previous_codes is not None and previous_codes[model.code_index(r, c)] > plane
        return label(stripe, r, c, rule) + (model.INTERBAND_BASE if interband else 0)

    def sign_decision(stripe, r, c):
        def direction(offsets):
            total = 0
            for i, j in offsets:
                if inside(stripe, r + i, c + j) and code[r + i][c + j]:
                    total += -1 if value[r + i][c + j] < 0 else 1
            return max(-1, min(1, total))
        h = direction(((0, -1), (0, 1)))
        v = direction(((-1, 0), (1, 0)))
        context, xor = model.SIGN_TABLE[h + 1][v + 1]
        return (context, int(value[r][c] < 0) ^ xor)

    for plane in range(plane_total - 1, -1, -1):
        for stripe in range(8):
            rows = range(4 * stripe, 4 * stripe + 4)
            before = [row[:] for row in code]
            coded = set()
            found = []
            current = lambda r, c: code[r][c] != 0
            for c in range(size):
                for r in rows:
                    if code[r][c] == 0 and label(stripe, r, c, current):
                        coded.add((r, c))
                        bit = (abs(value[r][c]) >> plane) & 1
                        found.append((zero_context(stripe, r, c, plane, current), bit))
                        if bit:
                            code[r][c] = plane + 1
                            found.append(sign_decision(stripe, r, c))
            after_propagation = [row[:] for row in code]
            for c in range(size):
                for r in rows:
                    if before[r][c]:
                        if before[r][c] != plane + 2:
                            context = model.REFINE_LATER
                        elif any(significant(stripe, r + i, c + j, lambda a, b: after_propagation[a][b] != 0)
                                 for i in (-1, 0, 1) for j in (-1, 0, 1) if (i, j) != (0, 0)):
                            context = model.REFINE_FIRST_BUSY
                        else:
                            context = model.REFINE_FIRST_QUIET
                        found.append((context, (abs(value[r][c]) >> plane) & 1))
            for c in range(size):
                start = 0
                if all(code[r][c] == 0 and (r, c) not in coded and label(stripe, r, c, current) == 0 for r in rows):
                    hits = [k for k, r in enumerate(rows) if (abs(value[r][c]) >> plane) & 1]
                    found.append((model.RUN_CONTEXT, int(bool(hits))))
                    start = 4
                    if hits:
                        k = hits[0]
                        found += [(model.UNIFORM_CONTEXT, k >> 1), (model.UNIFORM_CONTEXT, k & 1)]
                        code[rows[k]][c] = plane + 1
                        found.append(sign_decision(stripe, rows[k], c))
                        start = k + 1
                for r in list(rows)[start:]:
                    if code[r][c] == 0 and (r, c) not in coded:
                        bit = (abs(value[r][c]) >> plane) & 1
                        found.append((zero_context(stripe, r, c, plane, current), bit))
                        if bit:
                            code[r][c] = plane + 1
                            found.append(sign_decision(stripe, r, c))
            groups.append(sorted(found))
    return groups


def check_pass_order():
    rng = random.Random(4001)
    previous = None
    for low, high in ((-32, 31), (-32, 31), (-4095, 4095), (-3, 3)):
        coefficients = model.lift_tile([rng.randint(low, high) for _ in range(model.TILE_PIXELS)])
        scan = model.scan_tile(coefficients, previous)
        groups = three_pass_decisions(coefficients, previous, scan.planes)
        position = 0
        merged = []
        steps = iter(scan.step_decisions)
        for _ in groups:
            count = sum(next(steps) for _ in range(model.TILE_SIZE + 1))
            merged.append(sorted(scan.decisions[position:position + count]))
            position += count
        require(merged == groups, 'merged scan and three whole passes give different contexts')
        previous = scan.codes


# Stream cases

def decode_segment(records, rng):
    packets = model.interleave_packets(records, rng)
    tiles = decoder.tiles_from_packets(packets)
    return decoder.decode_tiles(tiles)


def check_decoded(records, expected, rng):
    require(len(expected) == len(records), 'band tile count differs from the input')
    for segment in sorted({record.segment for record in expected}):
        chosen = [index for index, record in enumerate(expected) if record.segment == segment]
        decoded = decode_segment([expected[i] for i in chosen], rng)
        require(len(decoded) == len(chosen), 'decoder lost a band tile')
        for index in chosen:
            record = records[index]
            result = decoded[(record.tile, record.band, record.seq)]
            require(result['samples'] == record.samples,
                    f'band tile {index} (tile {record.tile} band {record.band}) does not decode to its input')
            require(result['decisions'] == record.decisions, f'band tile {index}: decoder reads another decision count')


def check_stream_case(folder, summary):
    for name in STREAM_FILES:
        require(os.path.isfile(os.path.join(folder, name)), f'missing {name}')
    beats = [model.beat_from_word(word) for word in model.read_hex(os.path.join(folder, 'input.hex'))]
    require(beats and beats[-1].kind == model.KIND_END, 'input does not end with an end-of-input word')
    require(all(beat.kind in (model.KIND_BEAT, model.KIND_RESET, model.KIND_END) for beat in beats),
            'unknown word kind in the input')

    # Decode the expected output packet by packet and compare with the accepted input tiles
    records, counters = model.run_stream(beats)
    expected_words = model.read_hex(os.path.join(folder, 'expect.hex'))
    expected = model.records_from_expect_words(expected_words)
    problems = []
    try:
        check_decoded(records, expected, random.Random(len(expected_words)))
    except (Failure, AssertionError) as error:
        problems.append(f'decoder: {error}')

    # Compare with the model's own output
    try:
        require(len(expected) == len(records), f'{len(expected)} band tiles expected, model gives {len(records)}')
        for index, (want, have) in enumerate(zip(expected, records)):
            require(want.data[:2] == model.code_bytes(have.weight, b''), f'band tile {index}: weight bytes differ')
            check_codeword(have.data[2:], f'band tile {index}')
            require(want.header_word() == have.header_word(), f'band tile {index}: header differs')
            require(want.data == have.data, f'band tile {index}: code bytes differ')
        require(expected_words == model.expect_words(records), 'expect.hex differs from the model')
        require(tuple(model.read_hex(os.path.join(folder, 'counters.hex'))) == tuple(counters),
                f'counters differ from the model {tuple(counters)}')
    except Failure as error:
        problems.append(f'encoder: {error}')
    require(not problems, '; '.join(problems))

    for index, record in enumerate(records):
        print(f'    {index:3d} segment {record.segment} tile {record.tile:3d} band {record.band:3d} '
              f'seq {record.seq} planes {record.planes:2d} flag {record.flag} predict {record.predict} '
              f'bytes {len(record.data):5d} decisions {record.decisions:6d} cycles {record.cycles:6d}')
    summary['tiles'] = len(records)
    summary['bytes'] = sum(len(record.data) for record in records)
    summary['decisions'] = sum(record.decisions for record in records)
    summary['cycles'] = max((record.cycles for record in records), default=0)
    summary['records'] = records


# Unit cases

def read_byte_list(path):
    words = model.read_hex(path)
    require(words and len(words) == words[0] + 1, f'{os.path.basename(path)}: length word disagrees')
    require(all(word < 256 for word in words[1:]), f'{os.path.basename(path)}: value above a byte')
    return bytes(words[1:])


def read_decisions(folder):
    words = model.read_hex(os.path.join(folder, 'decisions.hex'))
    require(model.read_hex(os.path.join(folder, 'count.hex')) == [len(words)], 'count.hex disagrees')
    require(all(word < 2 * model.CONTEXTS for word in words), 'decision context out of range')
    return [(word >> 1, word & 1) for word in words]


def check_lane_case(folder, summary):
    words = model.read_hex(os.path.join(folder, 'planes.hex'))
    image = bytes(model.read_hex(os.path.join(folder, 'prev.hex')))
    descriptor = model.read_hex(os.path.join(folder, 'desc.hex'))
    require(len(words) == 512 and len(image) == 512 and len(descriptor) == 1, 'lane case file sizes')
    planes = descriptor[0] & 0xF
    predict = (descriptor[0] >> 4) & 1
    require(descriptor[0] >> 16 != 0, 'lane case without a weight')
    data, codes, planes_found, decisions = model.encode_planes(words, planes, image, predict)
    require(read_byte_list(os.path.join(folder, 'expect.hex')) == data, 'code bytes differ from the model')
    require(read_decisions(folder) == decisions, 'decisions differ from the model')
    check_codeword(data, 'lane codeword')
    previous_codes = model.codes_from_slot_image(image) if predict else None
    coefficients, decoded_codes, count = decoder.decode_tile(data, planes, previous_codes)
    require(coefficients == model.coefficients_from_planes(words), 'codeword does not decode to the planes')
    require(decoded_codes == codes and count == len(decisions), 'decoder state differs from the encoder')
    scan = model.scan_tile(coefficients, previous_codes)
    summary.update(tiles=1, bytes=len(data), decisions=len(decisions), cycles=model.cycle_estimate(scan.step_decisions))


def check_mq_case(folder, summary):
    decisions = read_decisions(folder)
    data = model.mq_encode(decisions)
    check_codeword(data, 'MQ codeword')
    require(read_byte_list(os.path.join(folder, 'expect.hex')) == data, 'code bytes differ from the model')
    mq = decoder.MqDecoder(data)
    require(all(mq.decode(context) == bit for context, bit in decisions), 'codeword does not decode')
    summary.update(tiles=1, bytes=len(data), decisions=len(decisions), cycles=len(decisions))


# Throughput

def report_throughput(records):
    decisions = [record.decisions for record in records]
    cycles = [record.cycles for record in records]
    print('throughput over the workload band tiles')
    print(f'  decisions a tile: mean {sum(decisions) / len(decisions):.0f}, '
          f'min {min(decisions)}, max {max(decisions)}')
    print(f'  cycle estimate a tile (load {model.LOAD_CYCLES} and max(2, decisions) a column step): '
          f'mean {sum(cycles) / len(cycles):.0f}, min {min(cycles)}, max {max(cycles)}')
    print(f'  code bytes a tile: mean {sum(len(r.data) for r in records) / len(records):.0f}')


def run_case(root, folder, checker):
    name = os.path.relpath(folder, root)
    print(f'case {name}')
    summary = {}
    try:
        checker(folder, summary)
    except (Failure, AssertionError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'  FAIL {name}: {error}')
        return False, summary
    print(f'  PASS {name}: band tiles {summary["tiles"]}, bytes {summary["bytes"]}, '
          f'decisions {summary["decisions"]}, largest cycle estimate {summary["cycles"]}')
    return True, summary


def subfolders(path):
    if not os.path.isdir(path):
        return []
    return sorted(os.path.join(path, name) for name in os.listdir(path) if os.path.isdir(os.path.join(path, name)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', default=CASES_ROOT)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.cases)
    failures = []

    print('coder self-test (ITU-T T.88, Annex H.2)')
    try:
        check_t88()
        print('  PASS')
    except Failure as error:
        print(f'  FAIL {error}')
        failures.append('t88')

    print('merged scan against three whole passes (four tiles)')
    try:
        check_pass_order()
        print('  PASS')
    except Failure as error:
        print(f'  FAIL {error}')
        failures.append('pass order')

    # Take the generator's cases and any other folder with an input stream
    stream_folders = sorted(set(os.path.join(root, name) for name in STREAM_CASES) | set(
        folder for folder in subfolders(root) if os.path.isfile(os.path.join(folder, 'input.hex'))))
    lane_folders = subfolders(os.path.join(root, 'lane'))
    mq_folders = subfolders(os.path.join(root, 'mq'))
    if not stream_folders or not lane_folders or not mq_folders:
        print(f'FAIL: no stream, lane or mq cases under {root}')
        return 1

    workload = None
    for kind, folders, checker in (('stream', stream_folders, check_stream_case),
                                   ('lane', lane_folders, check_lane_case),
                                   ('mq', mq_folders, check_mq_case)):
        for folder in folders:
            passed, summary = run_case(root, folder, checker)
            if not passed:
                failures.append(os.path.relpath(folder, root))
            elif kind == 'stream' and os.path.basename(folder) == 'workload':
                workload = summary['records']

    if workload is None:
        print('FAIL: no workload case to count throughput on')
        failures.append('throughput')
    else:
        report_throughput(workload)

    checked = len(stream_folders) + len(lane_folders) + len(mq_folders)
    if failures:
        print(f'FAIL: {len(failures)} of {checked} cases: {" ".join(failures)}')
        return 1
    print(f'PASS: {checked} cases')
    return 0


if __name__ == '__main__':
    sys.exit(main())
