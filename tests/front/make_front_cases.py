#!/usr/bin/env python3
# Front end unit cases

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))

import hsc_model as model  # noqa: E402

UNITY = 1 << 14


# Tiles and beats

def random_tile(rng, low, high):
    return [rng.randint(low, high) for _ in range(model.TILE_PIXELS)]


def near_tile(rng, previous, spread):
    return [min(max(p + rng.randint(-spread, spread), 0), 4095) for p in previous]


def partial_beats(tile, band, samples, count, last_at=None):
    beats = [model.header_beat(tile, band, UNITY)]
    for index in range(count):
        beats.append(model.sample_beat(samples, index, 1 if index == last_at else 0))
    return beats


def stray_beats(rng, count, last=0):
    samples = random_tile(rng, 0, 4095)
    return [model.sample_beat(samples, index, last if index == count - 1 else 0) for index in range(count)]


# Sign pattern that drives one level-2 high-pass output to its peak

def level2_signs():
    size = model.TILE_SIZE
    centre = 18
    taps = []
    for position in range(size):
        line = [0] * size
        line[position] = 1 << 20
        first = model.forward_line(line)
        second = model.forward_line(first[0::2])
        taps.append(second[2 * (centre // 4) + 1])
    return [1 if tap > 0 else -1 if tap < 0 else 0 for tap in taps]


def worstcase_tiles(rng):
    signs = level2_signs()
    size = model.TILE_SIZE
    reference = []
    positive = []
    for row in range(size):
        for column in range(size):
            sign = signs[row] * signs[column]
            if sign == 0:
                sign = rng.choice((-1, 1))
            reference.append(4095 if sign < 0 else 0)
            positive.append(4095 if sign > 0 else 0)
    return reference, positive


# Cases

def case_random(rng):
    beats = []
    for tile in (5, 6):
        samples = random_tile(rng, 0, 4095)
        beats += model.tile_beats(tile, 0, rng.randint(-32768, 32767), samples)
        for band in range(1, 4):
            weight = rng.choice((rng.randint(-32768, 32767), 32767, -32768, UNITY + rng.randint(-2000, 2000)))
            samples = random_tile(rng, 0, 4095) if band == 2 else near_tile(rng, samples, 300)
            beats += model.tile_beats(tile, band, weight, samples)
    return beats


def case_lanes(rng):
    beats = []
    for tile in (0, 1, 2):
        samples = random_tile(rng, 0, 63)
        beats += model.tile_beats(tile, 0, UNITY, samples)
        for band in range(1, 5):
            samples = near_tile(rng, samples, 20)
            beats += model.tile_beats(tile, band, UNITY + rng.randint(-400, 400), samples)
    return beats


def case_edges(rng):
    beats = []
    flat = [1000] * model.TILE_PIXELS
    beats += model.tile_beats(7, 0, UNITY, [0] * model.TILE_PIXELS)
    beats += model.tile_beats(7, 1, UNITY, [0] * model.TILE_PIXELS)
    beats += model.tile_beats(7, 2, UNITY, flat)
    beats += model.tile_beats(7, 3, UNITY, flat)
    beats += model.tile_beats(7, 4, 32767, [4095] * model.TILE_PIXELS)
    beats += model.tile_beats(7, 5, -32768, [0] * model.TILE_PIXELS)
    reference, positive = worstcase_tiles(rng)
    beats += model.tile_beats(8, 0, UNITY, reference)
    beats += model.tile_beats(8, 1, UNITY, positive)
    beats += model.tile_beats(8, 2, UNITY, reference)
    return beats


def case_framing(rng):
    beats = stray_beats(rng, 4)
    beats += model.tile_beats(0, 0, UNITY, random_tile(rng, 0, 4095))

    # Add early tlast on beats 0, 1 and 510
    for last_at in (0, 1, 510):
        beats += partial_beats(0, 1, random_tile(rng, 0, 4095), last_at + 1, last_at=last_at)
        beats += stray_beats(rng, 3)
    beats += model.tile_beats(0, 1, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(0, 2, UNITY, random_tile(rng, 0, 4095))

    # Add a missing tlast on beat 511, then 512 stray beats that end with tlast
    beats += partial_beats(0, 3, random_tile(rng, 0, 4095), 512)
    beats += stray_beats(rng, 512, last=1)
    beats += model.tile_beats(0, 3, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(0, 4, UNITY, random_tile(rng, 0, 4095))

    # Add headers after 0, 1, 255 and 511 beats
    for count in (0, 1, 255, 511):
        beats += partial_beats(0, 5, random_tile(rng, 0, 4095), count)
    beats += model.tile_beats(0, 5, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(0, 6, UNITY, random_tile(rng, 0, 4095))

    # Add a band skip, a tile change and a repeated band
    beats += model.tile_beats(0, 8, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(0, 9, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(1, 10, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(1, 10, UNITY, random_tile(rng, 0, 4095))
    beats += model.tile_beats(1, 11, UNITY, random_tile(rng, 0, 4095))
    beats += stray_beats(rng, 2)
    return beats


def case_reset(rng):
    beats = []
    samples = random_tile(rng, 0, 255)
    for band in range(3):
        samples = near_tile(rng, samples, 30)
        beats += model.tile_beats(0, band, UNITY, samples)

    # Reset in the middle of a tile's input
    beats += partial_beats(0, 3, near_tile(rng, samples, 30), 200)
    beats.append(model.reset_point(3))

    # Reset while the last tile is lifted, then while it is loaded, then while the lanes code
    for band, wait in ((0, 300), (2, 1700), (4, 4000)):
        for offset in range(2):
            samples = near_tile(rng, samples, 30)
            beats += model.tile_beats(1, band + offset, UNITY, samples)
        beats.append(model.reset_point(wait))
    for band in range(4):
        samples = near_tile(rng, samples, 30)
        beats += model.tile_beats(2, band, UNITY, samples)
    return beats


CASES = {
    'random': (case_random, 2001),
    'lanes': (case_lanes, 2002),
    'edges': (case_edges, 2003),
    'framing': (case_framing, 2004),
    'reset': (case_reset, 2005),
}


# Expected lane buffer words

def tile_words(records):
    result = []
    previous = None
    for record in records:
        if record.predict:
            assert previous is not None and (previous.tile, previous.band) == (record.tile, record.band - 1)
            residuals = model.predict_tile(record.samples, previous.samples, record.weight)
        else:
            residuals = list(record.samples)
        words, planes = model.plane_words(model.lift_tile(residuals))
        assert planes == record.planes
        descriptor = ((record.tile << 24) | (record.band << 16) | (record.segment << 8) | (planes << 4)
                      | (record.flag << 3) | (record.predict << 2) | record.seq)
        result.append((descriptor, record.weight & 0xFFFF, words))
        previous = record
    return result


def write_case(folder, beats):
    beats = beats + [model.end_of_input()]
    records, counters = model.run_stream(beats)
    tiles = tile_words(records)
    expect = [len(tiles)]
    for descriptor, weight, words in tiles:
        expect.append(descriptor)
        expect.append(weight)
        expect.extend(words)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, 'input.hex'), [model.input_word(beat) for beat in beats], 9)
    model.write_hex(os.path.join(folder, 'expect.hex'), expect, 8)
    model.write_hex(os.path.join(folder, 'counters.hex'),
                    [counters.tiles_in, counters.framing_errors, counters.flagged_tiles], 8)
    largest = max((descriptor >> 4) & 0xF for descriptor, _, _ in tiles)
    print(f'  {len(beats) - 1} beats, {len(tiles)} tiles, top plane count {largest}, '
          f'{counters.framing_errors} framing errors, {counters.flagged_tiles} flagged, {len(set(r.segment for r in records))} segments')


def main():
    parser = argparse.ArgumentParser(description='Write the front end unit cases')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', 'front'))
    arguments = parser.parse_args()
    for name, (function, seed) in CASES.items():
        print(f'make_front_cases: {name}')
        write_case(os.path.join(arguments.out, name), function(random.Random(seed)))
    print(f'make_front_cases: {len(CASES)} cases written to {arguments.out}')


if __name__ == '__main__':
    main()
