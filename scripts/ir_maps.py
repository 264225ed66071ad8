#!/usr/bin/env python3
# Static drop maps
import argparse
import csv
import math
import os
import struct
import sys
import zlib
from array import array

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = (("rex_tile", "tile"), ("rex_top", "top"))
RAILS = ("VDD", "VSS")
PROGRESS_ROWS = 500000

# viridis at ten even steps, dark for the lowest drop and yellow for the highest
PALETTE = np.array([
    (68, 1, 84), (72, 40, 120), (62, 74, 137), (49, 104, 142), (38, 130, 142),
    (31, 158, 137), (53, 183, 121), (109, 205, 89), (180, 222, 44), (253, 231, 37)], dtype=float)
EMPTY = (48, 48, 48)
BACKGROUND = (255, 255, 255)
MARK = (230, 20, 20)
MARK_EDGE = (255, 255, 255)
BAR_GAP = 8
BAR_HEIGHT = 20


class MapError(Exception):
    pass


def say(text):
    print(f"ir_maps: {text}", flush=True)


def read_points(path, rail, supply):
    """Each terminal's place and drop in mV, with the worst one, from a sign-off voltage file."""
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")

    # A file cut short ends inside a line, and its last number could still be read.
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        if handle.tell() == 0:
            raise MapError(f"{path} is empty")
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise MapError(f"{path} ends inside a line, so the file is cut short")

    xs, ys, drops = array("d"), array("d"), array("d")
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise MapError(f"{path}:1: header {header}, expected {','.join(HEADER)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(HEADER):
                raise MapError(f"{where}: {len(row)} fields, expected {len(HEADER)}: {','.join(row)!r}")
            if row[1] != rail:
                raise MapError(f"{where}: terminal {row[1]} in the {rail} file")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{where}: can't read the place or voltage in {','.join(row)!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{where}: a value is not a number in {','.join(row)!r}")
            drop = 1000.0 * ((supply - volts) if rail == "VDD" else volts)
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
            if len(drops) % PROGRESS_ROWS == 0:
                say(f"  {len(drops)} points")
    if not drops:
        raise MapError(f"{path} holds no point, so the map would be empty")
    say(f"  {len(drops)} points, worst {worst[0]:.2f} mV at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
    return np.frombuffer(xs), np.frombuffer(ys), np.frombuffer(drops), worst


def bin_worst(xs, ys, drops, size, columns, rows):
    """Worst drop in each square bin from the origin, NaN where no point lies."""
    column = np.clip((xs / size).astype(int), 0, columns - 1)
    row = np.clip((ys / size).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drops)
    grid = grid.reshape(rows, columns)
    grid[np.isinf(grid)] = np.nan
    return grid


def colours(values, low, high):
    share = np.clip((values - low) / (high - low), 0.0, 1.0) * (len(PALETTE) - 1)
    below = np.floor(share).astype(int).clip(0, len(PALETTE) - 2)
    part = (share - below)[..., None]
    return (PALETTE[below] * (1 - part) + PALETTE[below + 1] * part).round().astype(np.uint8)


def draw(grid, size, worst, pixels):
    """The map with north up, a cross on the worst point and the colour bar beneath."""
    rows, columns = grid.shape
    filled = grid[~np.isnan(grid)]
    low, high = float(filled.min()), float(filled.max())
    if high - low < 1e-9:
        high = low + 1e-3

    # paint the bins, north up
    cells = np.zeros((rows, columns, 3), dtype=np.uint8)
    cells[:] = EMPTY
    cells[~np.isnan(grid)] = colours(grid[~np.isnan(grid)], low, high)
    picture = np.repeat(np.repeat(cells[::-1], pixels, axis=0), pixels, axis=1)
    height, width = picture.shape[:2]

    # mark the worst point
    _, _, x, y = worst
    centre_x = min(width - 1, int(x / size * pixels))
    centre_y = min(height - 1, height - 1 - int(y / size * pixels))
    arm = max(6, 2 * pixels)
    for colour, half, reach in ((MARK_EDGE, 2, arm + 1), (MARK, 1, arm)):
        picture[max(0, centre_y - half):centre_y + half + 1, max(0, centre_x - reach):centre_x + reach + 1] = colour
        picture[max(0, centre_y - reach):centre_y + reach + 1, max(0, centre_x - half):centre_x + half + 1] = colour

    # add the colour bar, lowest drop at the left
    bar = colours(np.linspace(low, high, width), low, high)
    strip = np.repeat(bar[None], BAR_HEIGHT, axis=0)
    gap = np.zeros((BAR_GAP, width, 3), dtype=np.uint8)
    gap[:] = BACKGROUND
    return np.concatenate([picture, gap, strip]), low, high


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each level and rail as a PNG map.")
    parser.add_argument("--signoff", required=True, help="the sign-off output folder, holding rex_tile/ and rex_top/")
    parser.add_argument("--out", required=True, help="folder for ir_tile_vdd.png and the other three maps")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V (0.7)")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels (600)")
    parser.add_argument("--bins", type=int, default=120, help="bins across each map (120)")
    args = parser.parse_args()

    pixels = max(1, args.width // args.bins)
    os.makedirs(args.out, exist_ok=True)
    written = 0
    try:
        for level, short in LEVELS:
            rails = {}
            for rail in RAILS:
                path = os.path.join(args.signoff, level, "ir", f"{rail}.voltage.csv")
                rails[rail] = read_points(path, rail, args.supply)

            # frame both rails of a level alike, from the origin to the farthest point
            far_x = max(float(points[0].max()) for points in rails.values())
            far_y = max(float(points[1].max()) for points in rails.values())
            size = max(far_x, 1.0) / args.bins
            rows = max(1, math.ceil(far_y / size))

            for rail, (xs, ys, drops, worst) in rails.items():
                grid = bin_worst(xs, ys, drops, size, args.bins, rows)
                image, low, high = draw(grid, size, worst, pixels)
                target = os.path.join(args.out, f"ir_{short}_{rail.lower()}.png")
                write_png(target, image)
                written += 1
                say(f"wrote {target}: {image.shape[1]} x {image.shape[0]} px, {args.bins} x {rows} bins of "
                    f"{size:.2f} um over 0-{args.bins * size:.1f} x 0-{rows * size:.1f} um, "
                    f"{int((~np.isnan(grid)).sum())} filled, scale {low:.2f} to {high:.2f} mV")
    except MapError as error:
        say(f"FAIL, {error}")
        return 1
    say(f"PASS, {written} maps written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
