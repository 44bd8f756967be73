#!/usr/bin/env python3
"""Congestion picture of a global route."""
import re
import struct
import sys
import zlib

ADJUSTMENT = {"met1": 0.25, "met2": 0.25, "met3": 0.1, "met4": 0.1}


def read_data(path):
    data = {"macros": [], "layers": {}, "guides": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                data["die"] = [int(word) for word in words[1:5]]
                data["dbu"] = int(words[5])
            elif kind == "grid_x":
                data["grid_x"] = [int(word) for word in words[1:]]
            elif kind == "grid_y":
                data["grid_y"] = [int(word) for word in words[1:]]
            elif kind == "macro":
                data["macros"].append([int(word) for word in words[1:5]])
            elif kind == "layer":
                data["layers"][words[1]] = (words[2], int(words[3]))
            elif kind == "guide":
                data["guides"].append((words[1], *[int(word) for word in words[2:6]]))
            else:
                sys.exit(f"congestion map: unread line in {path}: {line.strip()}")
    for key in ("die", "grid_x", "grid_y"):
        if key not in data:
            sys.exit(f"congestion map: {path} has no {key}")
    return data


def read_overflow(path, dbu):
    edges = []
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        edges.append([round(float(value) * dbu) for value in match.groups()])
    if "violation type" in text and not edges:
        sys.exit(f"congestion map: no box read in {path}")
    return edges


def cell_index(lines, value):
    low, high = 0, len(lines) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle
    return low


def usage_ratio(data):
    # Count, as the global router does, one track on each gcell edge that a guide crosses along its layer's
    # direction, and compare it with the edge's tracks after the layer adjustment
    xs, ys = data["grid_x"], data["grid_y"]
    columns, rows = len(xs) - 1, len(ys) - 1
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in ADJUSTMENT}
    for layer, x0, y0, x1, y1 in data["guides"]:
        if layer not in usage:
            continue
        first_column = cell_index(xs, x0)
        last_column = min(cell_index(xs, max(x0, x1 - 1)), columns - 1)
        first_row = cell_index(ys, y0)
        last_row = min(cell_index(ys, max(y0, y1 - 1)), rows - 1)
        if data["layers"][layer][0] == "HORIZONTAL":
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column):
                    usage[layer][row][column] += 1
        else:
            for row in range(first_row, last_row):
                for column in range(first_column, last_column + 1):
                    usage[layer][row][column] += 1
    blocked = [[False] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in data["macros"]:
        for row in range(cell_index(ys, y0), min(cell_index(ys, y1 - 1), rows - 1) + 1):
            for column in range(cell_index(xs, x0), min(cell_index(xs, x1 - 1), columns - 1) + 1):
                blocked[row][column] = True
    ratio = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        height = ys[row + 1] - ys[row]
        for column in range(columns):
            if blocked[row][column]:
                ratio[row][column] = -1.0
                continue
            width = xs[column + 1] - xs[column]
            worst = 0.0
            for layer, (direction, pitch) in data["layers"].items():
                span = height if direction == "HORIZONTAL" else width
                capacity = int(span / pitch) * (1.0 - ADJUSTMENT[layer])
                if capacity > 0:
                    worst = max(worst, usage[layer][row][column] / capacity)
            ratio[row][column] = worst
    return ratio


def colour(value):
    if value < 0:
        return (70, 70, 70)
    stops = [(0.0, (10, 10, 60)), (0.5, (20, 120, 60)), (0.8, (230, 210, 40)), (1.0, (230, 40, 30))]
    if value >= 1.0:
        return (255, 0, 255)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py DATA OVERFLOW_REPORT IMAGE [X0 Y0 X1 Y1 in um] [SCALE]")
    data = read_data(sys.argv[1])
    dbu = data["dbu"]
    overflow = read_overflow(sys.argv[2], dbu)
    ratio = usage_ratio(data)
    xs, ys = data["grid_x"], data["grid_y"]
    window = [float(value) for value in sys.argv[4:8]] if len(sys.argv) >= 8 else None
    scale = int(sys.argv[8]) if len(sys.argv) >= 9 else (4 if window else 2)
    columns = range(len(xs) - 1)
    rows = range(len(ys) - 1)
    if window:
        x0, y0, x1, y1 = [round(value * dbu) for value in window]
        columns = [c for c in columns if xs[c + 1] > x0 and xs[c] < x1]
        rows = [r for r in rows if ys[r + 1] > y0 and ys[r] < y1]
    print(f"congestion map: {len(data['guides'])} guides, {len(overflow)} edges over their adjusted capacity")

    # Draw the cells' colours, north up, and mark the gcells at edges over capacity in white
    marked = set()
    for x0, y0, x1, y1 in overflow:
        marked.add((cell_index(ys, (y0 + y1) // 2), cell_index(xs, (x0 + x1) // 2)))
    pixels = []
    for row in reversed(list(rows)):
        line = []
        for column in columns:
            value = colour(ratio[row][column])
            if (row, column) in marked:
                value = (255, 255, 255)
            line.extend([value] * scale)
        for _ in range(scale):
            pixels.append(line)
    hot = sum(1 for row in rows for column in columns if ratio[row][column] >= 0.9)
    print(f"congestion map: {hot} gcells at 90% of their estimated capacity or more in the window")
    write_png(sys.argv[3], pixels)
    print(f"congestion map: wrote {sys.argv[3]}")


if __name__ == "__main__":
    main()
