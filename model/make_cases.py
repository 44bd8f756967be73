# Test case generator

import argparse
import os
import random
import shutil
import sys

import hsc_model as model

CASES_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
UNITY = 1 << 14


# Sample tiles

def clamp12(value):
    return min(max(value, 0), 4095)


def random_tile(rng, low, high):
    return [rng.randint(low, high) for _ in range(model.TILE_PIXELS)]


def predicted_tile(rng, previous, weight, low, high):
    # Clamping moves x toward the prediction, so the residual stays within [low, high]
    return [clamp12(model.predict_sample(weight, p) + rng.randint(low, high)) for p in previous]


def workload_cube(rng, tile, bands):
    beats = []
    samples = random_tile(rng, 0, 63)
    beats += model.tile_beats(tile, 0, UNITY, samples)
    for band in range(1, bands):
        weight = UNITY + rng.randint(-400, 400)
        samples = predicted_tile(rng, samples, weight, -32, 31)
        beats += model.tile_beats(tile, band, weight, samples)
    return beats, samples


# Worst-case sign pattern

def level2_high_pass():
    low = [-1, 2, 6, 2, -1]
    high = [-1, 0, 2, 0, -1]
    taps = [0] * 9
    for i, a in enumerate(low):
        for j, b in enumerate(high):
            taps[i + j] += a * b
    return taps


def worst_signs(rng, centres):
    taps = level2_high_pass()
    signs = [rng.choice((-1, 1)) for _ in range(model.TILE_PIXELS)]
    for centre_row in centres:
        for centre_column in centres:
            for i in range(9):
                for j in range(9):
                    product = taps[i] * taps[j]
                    index = model.TILE_SIZE * (centre_row - 4 + i) + centre_column - 4 + j
                    signs[index] = 1 if product > 0 else -1
    return signs


def worstcase_beats(rng):
    centres = (6, 18)
    taps = level2_high_pass()
    print(f'  level-2 high-pass taps x16: {taps}, absolute sum {sum(abs(t) for t in taps) / 16}')
    signs = worst_signs(rng, centres)
    reference = [4095 if sign < 0 else 0 for sign in signs]
    positive = [4095 if sign > 0 else 0 for sign in signs]
    residuals = [x - p for x, p in zip(positive, reference)]
    peaks = {'sum': 0, 'stored': 0}
    coefficients = model.lift_tile(residuals, peaks=peaks)
    reached = [coefficients[model.TILE_SIZE * r + c] for r in centres for c in centres]
    bound = 2.5 * 2.5 * 4095
    print(f'  HH2 coefficients reached: {reached} (bound 2.5 x 2.5 x 4095 = {bound:.0f})')
    print(f'  largest stored value {peaks["stored"]}, largest lifting sum {peaks["sum"]}')
    assert all(abs(value - bound) < 16 for value in reached), 'worst-case pattern misses the HH2 bound'
    assert peaks['stored'] < (1 << 15) and peaks['sum'] < (1 << 16)
    beats = []
    beats += model.tile_beats(3, 0, UNITY, reference)
    beats += model.tile_beats(3, 1, UNITY, positive)
    beats += model.tile_beats(3, 2, UNITY, reference)
    return beats


# Stream cases

def case_workload(rng):
    beats = []
    for tile in (0, 1, 2):
        cube, _ = workload_cube(rng, tile, 6)
        beats += cube
    return beats


def case_random(rng):
    beats = []
    for tile in (10, 11):
        samples = random_tile(rng, 0, 4095)
        beats += model.tile_beats(tile, 0, rng.randint(-32768, 32767), samples)
        for band, weight in ((1, rng.randint(-32768, 32767)), (2, rng.randint(0, 32767))):
            samples = random_tile(rng, 0, 4095)
            beats += model.tile_beats(tile, band, weight, samples)

    # Fill the ignored bits of every sample beat
    for index, beat in enumerate(beats):
        if not beat.user:
            beats[index] = beat._replace(data=beat.data | (rng.getrandbits(32) & 0xF000F000))
    return beats


def small_tile(rng):
    return random_tile(rng, 0, 63)


def partial_beats(tile, band, samples, count, last_at=None):
    beats = [model.header_beat(tile, band, UNITY)]
    for index in range(count):
        beats.append(model.sample_beat(samples, index, 1 if index == last_at else 0))
    return beats


def stray_beats(rng, count):
    samples = small_tile(rng)
    return [model.sample_beat(samples, index, 0) for index in range(count)]


def case_framing(rng):
    beats = stray_beats(rng, 3)
    beats += model.tile_beats(0, 0, UNITY, small_tile(rng))

    # Add early tlast on beat 300, then the rest of that tile
    beats += partial_beats(0, 1, small_tile(rng), 512, last_at=300)
    beats += model.tile_beats(0, 1, UNITY, small_tile(rng))
    beats += model.tile_beats(0, 2, UNITY, small_tile(rng))

    # Add tlast on beat 0
    beats += partial_beats(0, 3, small_tile(rng), 1, last_at=0)
    beats += model.tile_beats(0, 3, UNITY, small_tile(rng))

    # Add a missing tlast on beat 511
    beats += partial_beats(0, 4, small_tile(rng), 512)
    beats += stray_beats(rng, 2)
    beats += model.tile_beats(0, 4, UNITY, small_tile(rng))
    beats += model.tile_beats(0, 5, UNITY, small_tile(rng))

    # Add headers before beat 511: after 100 beats, after 511 beats and at once
    beats += partial_beats(0, 6, small_tile(rng), 100)
    beats += partial_beats(0, 6, small_tile(rng), 511)
    beats += partial_beats(0, 6, small_tile(rng), 0)
    beats += model.tile_beats(0, 6, UNITY, small_tile(rng))
    beats += model.tile_beats(0, 7, UNITY, small_tile(rng))

    # Add a band skip and a tile change
    beats += model.tile_beats(0, 9, UNITY, small_tile(rng))
    beats += model.tile_beats(0, 10, UNITY, small_tile(rng))
    beats += model.tile_beats(1, 11, UNITY, small_tile(rng))
    beats += model.tile_beats(1, 12, UNITY, small_tile(rng))
    beats += model.tile_beats(2, 0, UNITY, small_tile(rng))
    return beats


def case_core_reset(rng):
    cube, last = workload_cube(rng, 0, 3)
    beats = list(cube)
    beats += partial_beats(0, 3, predicted_tile(rng, last, UNITY, -32, 31), 200)
    beats.append(model.reset_point(3))
    cube, last = workload_cube(rng, 1, 2)
    beats += cube
    beats += model.tile_beats(0, 3, UNITY, predicted_tile(rng, last, UNITY, -32, 31))
    beats += model.tile_beats(0, 4, UNITY, predicted_tile(rng, last, UNITY, -32, 31))
    return beats


def case_owner_idle(rng):
    cube, last = workload_cube(rng, 9, 3)
    beats = list(cube)
    beats += model.tile_beats(9, 3, UNITY, random_tile(rng, 0, 4095))
    return beats


def case_deadlock(rng):
    beats = []
    samples = random_tile(rng, 0, 4095)
    beats += model.tile_beats(4, 0, UNITY, samples)
    for band in range(1, 6):
        if band % 2:
            samples = predicted_tile(rng, samples, UNITY, -2, 1)
        else:
            samples = random_tile(rng, 0, 4095)
        beats += model.tile_beats(4, band, UNITY, samples)
    return beats


STREAM_CASES = {
    'workload': (case_workload, 1001),
    'random': (case_random, 1002),
    'worstcase': (worstcase_beats, 1003),
    'framing': (case_framing, 1004),
    'core_reset': (case_core_reset, 1005),
    'owner_idle': (case_owner_idle, 1006),
    'deadlock': (case_deadlock, 1007),
}


def write_stream_case(folder, beats):
    beats = beats + [model.end_of_input()]
    records, counters = model.run_stream(beats)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, 'input.hex'), [model.input_word(beat) for beat in beats], 9)
    model.write_hex(os.path.join(folder, 'expect.hex'), model.expect_words(records), 8)
    model.write_hex(os.path.join(folder, 'counters.hex'), list(counters), 8)
    return records, counters


# Lane cases

def write_byte_list(path, data):
    with open(path, 'w') as handle:
        handle.write(f'{len(data):08x}\n')
        for byte in data:
            handle.write(f'{byte:02x}\n')



def write_lane_case(folder, coefficients, previous_image, predict, weight):
    words, planes = model.plane_words(coefficients)
    data, codes, planes, decisions = model.encode_planes(words, planes, previous_image, predict)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, 'planes.hex'), words, 8)
    model.write_hex(os.path.join(folder, 'prev.hex'), previous_image, 2)
    model.write_hex(os.path.join(folder, 'desc.hex'), [(weight << 16) | (predict << 4) | planes], 8)
    write_byte_list(os.path.join(folder, 'expect.hex'), data)
    model.write_hex(os.path.join(folder, 'decisions.hex'), [(context << 1) | bit for context, bit in decisions], 2)
    model.write_hex(os.path.join(folder, 'count.hex'), [len(decisions)], 8)
    return planes, len(data), len(decisions), codes


def run_mode_coefficients(rng):
    coefficients = [0] * model.TILE_PIXELS
    for stripe in range(8):
        for column in range(0, model.TILE_SIZE, 3):
            rows = rng.sample(range(4), rng.choice((1, 1, 1, 2)))
            for row in rows:
                value = rng.choice((1, 2, 3, 5, 9, 17, 40, 100))
                coefficients[model.TILE_SIZE * (4 * stripe + row) + column] = value * rng.choice((-1, 1))
    return coefficients


def run_mode_counts(coefficients):
    scan = model.scan_tile(coefficients)
    hits = [0] * 4
    for k, (context, bit) in enumerate(scan.decisions):
        if context == model.RUN_CONTEXT and bit:
            row = 2 * scan.decisions[k + 1][1] + scan.decisions[k + 2][1]
            hits[row] += 1
    return hits


def make_lane_cases(root, rng):
    zero_image = bytes(512)
    residuals = random_tile(rng, 0, 63)
    band0 = model.lift_tile(residuals)
    _, codes0, _, _ = model.encode_tile(band0)
    band1 = model.lift_tile([rng.randint(-32, 31) for _ in range(model.TILE_PIXELS)])
    full = model.lift_tile([rng.randint(-4095, 4095) for _ in range(model.TILE_PIXELS)])
    signs = worst_signs(rng, (6, 18))
    worst = model.lift_tile([4095 * sign for sign in signs])
    sparse = run_mode_coefficients(rng)
    print(f'  run interruptions by row in run_mode: {run_mode_counts(sparse)}')
    # Give each case its own weight, with two different bytes, so the bench sees their order
    cases = [
        ('workload_intra', band0, zero_image, 0, 0x3E81),
        ('workload_inter', band1, model.slot_image(codes0), 1, 0x4123),
        ('full_range', full, model.slot_image(codes0), 0, 0xC5A7),
        ('worst_case', worst, zero_image, 0, 0x7FFF),
        ('all_zero', [0] * model.TILE_PIXELS, zero_image, 0, 0x8001),
        ('run_mode', sparse, zero_image, 0, 0x0102),
    ]
    for name, coefficients, image, predict, weight in cases:
        planes, size, decisions, _ = write_lane_case(os.path.join(root, name), coefficients, image, predict, weight)
        print(f'  lane/{name}: planes {planes}, predict {predict}, weight {weight:04x}, bytes {size}, decisions {decisions}')


# MQ cases

def skewed_decisions(rng, count):
    chance = [rng.choice((0.002, 0.01, 0.05, 0.2, 0.5)) for _ in range(model.CONTEXTS)]
    decisions = []
    while len(decisions) < count:
        context = rng.randrange(model.CONTEXTS)
        for _ in range(rng.choice((1, 1, 2, 8, 40))):
            decisions.append((context, 1 if rng.random() < chance[context] else 0))
    return decisions[:count]


def state_decisions(rng):
    # Start with an MPS run in context 0, which takes it from state 4 to 5, add rounds of short patterns
    # with an early LPS in every context until the fast-attack states are reached, then a
    # 15,000-decision MPS run in one context to climb to the last state; half of the contexts prefer 1
    # so that their MPS switches
    majority = [context % 2 for context in range(model.CONTEXTS)]
    patterns = ((0, 1), (0, 0, 1), (0, 0, 0, 1), (1, 0, 1), (0, 1, 1))
    climb = [(5, majority[5])] * 15000
    decisions = [(0, majority[0])] * 100
    for _ in range(20):
        if states_visited(decisions + climb) == len(model.QE):
            break
        for context in range(model.CONTEXTS):
            pattern = rng.choice(patterns) + (0,) * rng.randint(2, 60)
            decisions += [(context, majority[context] ^ rare) for rare in pattern]
    assert states_visited(decisions + climb) == len(model.QE), 'state case misses a state'
    decisions += climb
    for _ in range(3000):
        context = rng.choice((5, 5, 5, rng.randrange(model.CONTEXTS)))
        decisions.append((context, majority[context] ^ int(rng.random() < 0.01)))
    return decisions


def states_visited(decisions):
    encoder = model.MqEncoder()
    seen = set(encoder.index)
    for context, bit in decisions:
        encoder.encode(context, bit)
        seen.add(encoder.index[context])
    return len(seen)


def uniform_decisions(rng, count):
    return [(rng.randrange(model.CONTEXTS), rng.randrange(2)) for _ in range(count)]


def write_mq_case(folder, decisions):
    encoder = model.MqEncoder()
    for context, bit in decisions:
        encoder.encode(context, bit)
    data = encoder.flush()
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, 'decisions.hex'), [(context << 1) | bit for context, bit in decisions], 2)
    model.write_hex(os.path.join(folder, 'count.hex'), [len(decisions)], 8)
    write_byte_list(os.path.join(folder, 'expect.hex'), data)
    stuffed = sum(1 for byte in data if byte == 0xFF)
    return len(data), encoder.carries, stuffed


def make_mq_cases(root, rng):
    cases = [
        ('skewed', skewed_decisions(rng, 5000)),
        ('uniform', uniform_decisions(rng, 5000)),
        ('states', state_decisions(rng)),
        ('empty', []),
    ]
    for name, decisions in cases:
        size, carries, stuffed = write_mq_case(os.path.join(root, name), decisions)
        print(f'  mq/{name}: decisions {len(decisions)}, bytes {size}, carries {carries}, 0xFF bytes {stuffed}, '
              f'states visited {states_visited(decisions)} of {len(model.QE)}')


README = '''Test cases
==========

These folders are generated by ``model/make_cases.py`` (``make cases``). Do not edit them; change the
generator and run it again.

The stream cases (``workload``, ``random``, ``worstcase``, ``framing``, ``core_reset``, ``owner_idle``,
``deadlock``) hold ``input.hex``, ``expect.hex`` and ``counters.hex`` in the format of the verification
plan, section Test cases.

``lane/NAME/`` holds the cases of the coding lane's unit bench:

================= ==========================================================================================
File              Content
================= ==========================================================================================
``planes.hex``    512 lane buffer words, one per line, at the addresses of the specification
``prev.hex``      512 bytes of the previous band tile's state slot, or zeros
``desc.hex``      One word: ``NP`` in bits [3:0], ``predict`` in bit [4], the weight in bits [31:16]
``expect.hex``    The number of codeword bytes ``N``, then the ``N`` bytes of the codeword, one per line
``decisions.hex`` One line per decision fed to the MQ coder: ``{context[4:0], bit}``
``count.hex``     One word: the number of decisions (``decisions.hex`` is empty when it is 0)
================= ==========================================================================================

The lane's code bytes are the weight, low byte first, and then the codeword of ``expect.hex``.

``mq/NAME/`` holds the cases of the MQ coder's unit bench: ``decisions.hex``, ``count.hex`` and
``expect.hex`` as above, for one band tile's codeword from the start states.
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=CASES_ROOT)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.out)
    os.makedirs(root, exist_ok=True)

    # Remove earlier output
    for name in list(STREAM_CASES) + ['lane', 'mq']:
        shutil.rmtree(os.path.join(root, name), ignore_errors=True)

    for name, (generator, seed) in STREAM_CASES.items():
        print(f'case {name}')
        records, counters = write_stream_case(os.path.join(root, name), generator(random.Random(seed)))
        size = sum(len(record.data) for record in records)
        print(f'  band tiles {len(records)}, code bytes {size}, counters {tuple(counters)}')

    print('lane cases')
    make_lane_cases(os.path.join(root, 'lane'), random.Random(2001))
    print('mq cases')
    make_mq_cases(os.path.join(root, 'mq'), random.Random(3001))

    with open(os.path.join(root, 'README.rst'), 'w') as handle:
        handle.write(README)
    print(f'cases written to {root}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
