#!/usr/bin/env python3
"""Congestion picture from the global-route guides.

Reads the file that scripts/congestion_dump.tcl writes and draws, for each
global-route tile, the ratio of the guide runs on Metal2 to Metal5 that
cross the tile to the tracks that the router may use there (each layer's
tracks less its global-route adjustment, summed). Guides are wider than the
router's own use, since it adds tiles for the detailed router, so the ratio
overstates use; the router's own overflow is in its log. A guide of one tile is a pin's via
stack rather than a wire run, and is not counted. Black is unused, then blue, green,
yellow and red at 100% and above; macros are outlined in white. Prints the
share of tiles above 80% and 100% for each layer and for all. Writes a PNG with Python's
standard library only.
"""

import argparse
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path


def read_dump(path):
    """Die, macros, layers and guides from the dump."""
    die = None
    macros, layers, guides = [], {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "die":
            die = tuple(int(value) for value in fields[1:5])
        elif fields[0] == "macro":
            macros.append(tuple(int(value) for value in fields[1:5]))
        elif fields[0] == "layer":
            layers[fields[1]] = (int(fields[2]), fields[3])
        elif fields[0] == "guide":
            guides.append((fields[1],) + tuple(int(value) for value in fields[2:6]))
        else:
            raise ValueError(f"{path}:{number}: unknown line {line!r}")
    if die is None or not layers or not guides:
        raise ValueError(f"{path}: no die, layers or guides")
    return die, macros, layers, guides


def colour(ratio):
    """Black through blue, green and yellow to red at 100% and above."""
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 180, 0)), (0.8, (230, 230, 0)),
             (1.0, (255, 0, 0))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows as a PNG."""
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("picture")
    parser.add_argument("--adjustments", default="", help="LAYER VALUE pairs, as ROUTING_LAYER_ADJUSTMENTS")
    parser.add_argument("--scale", type=int, default=3, help="pixels per tile")
    args = parser.parse_args()

    die, macros, layers, guides = read_dump(args.dump)
    words = args.adjustments.split()
    adjustments = {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    tile = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides)
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile

    # Count the guides in each tile of each layer
    counts = {layer: defaultdict(int) for layer in layers}
    for layer, x0, y0, x1, y1 in guides:
        if x1 - x0 <= tile and y1 - y0 <= tile:
            continue
        for column in range((x0 - die[0]) // tile, (x1 - die[0] - 1) // tile + 1):
            for row in range((y0 - die[1]) // tile, (y1 - die[1] - 1) // tile + 1):
                counts[layer][(column, row)] += 1

    # Ratio of guide runs to usable tracks, each layer and all together
    used = defaultdict(int)
    total = 0.0
    for layer, (pitch, _) in layers.items():
        capacity = tile / pitch * (1.0 - adjustments.get(layer, 0.0))
        total += capacity
        over_80 = over_100 = 0
        for key, count in counts[layer].items():
            used[key] += count
            ratio = count / capacity if capacity > 0 else float("inf")
            over_80 += ratio > 0.8
            over_100 += ratio > 1.0
        print(f"congestion_picture: {layer} {capacity:.1f} tracks a tile, "
              f"{100.0 * over_80 / (columns * rows):.2f}% of tiles over 80%, "
              f"{100.0 * over_100 / (columns * rows):.2f}% over 100%")
    worst = {key: count / total for key, count in used.items()}
    print(f"congestion_picture: all layers {total:.1f} tracks a tile, "
          f"{100.0 * sum(ratio > 0.8 for ratio in worst.values()) / (columns * rows):.2f}% of tiles over 80%, "
          f"{100.0 * sum(ratio > 1.0 for ratio in worst.values()) / (columns * rows):.2f}% over 100%")

    # Draw north up, with the macros outlined
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[0] * (width * 3) for _ in range(height)]
    for (column, row), ratio in worst.items():
        red, green, blue = colour(ratio)
        for y in range((rows - 1 - row) * scale, (rows - row) * scale):
            for x in range(column * scale, (column + 1) * scale):
                pixels[y][3 * x:3 * x + 3] = [red, green, blue]
    for x0, y0, x1, y1 in macros:
        left, right = (x0 - die[0]) * scale // tile, min(width - 1, (x1 - die[0]) * scale // tile)
        top, bottom = height - 1 - min(height - 1, (y1 - die[1]) * scale // tile), height - 1 - (y0 - die[1]) * scale // tile
        for x in range(left, right + 1):
            pixels[top][3 * x:3 * x + 3] = [255, 255, 255]
            pixels[bottom][3 * x:3 * x + 3] = [255, 255, 255]
        for y in range(top, bottom + 1):
            pixels[y][3 * left:3 * left + 3] = [255, 255, 255]
            pixels[y][3 * right:3 * right + 3] = [255, 255, 255]
    write_png(args.picture, width, height, pixels)
    print(f"congestion_picture: wrote {args.picture}, {columns} x {rows} tiles of {tile / 1000:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
