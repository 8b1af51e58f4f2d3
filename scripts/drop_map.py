"""Static drop map from the voltage files of scripts/ir_estimate.tcl.

Usage: python3 scripts/drop_map.py VDD.csv VSS.csv IMAGE.png [--limit PERCENT] [--bin UM]

Each rail gets a panel, side by side, with the worst drop of the instances in each bin of the
die. White is no instance, green no drop, yellow half the limit and red the limit or more.
"""
import argparse
import csv
import struct
import sys
import zlib

SUPPLY = 0.7


def read_drops(path, rail):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if rail == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / SUPPLY))
    if not drops:
        raise ValueError(f"{path} has no rows")
    return drops


def colour(percent, limit):
    if percent is None:
        return (255, 255, 255)
    level = max(0.0, min(1.0, percent / limit))
    if level < 0.5:
        return (int(510 * level), 170, 60)
    return (255, int(170 * (2.0 - 2.0 * level)), 60)


def panel(drops, width_um, height_um, bin_um):
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, percent in drops:
        column, row = int(x / bin_um), int(y / bin_um)
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or percent > grid[row][column]:
                grid[row][column] = percent
    return grid


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vdd")
    parser.add_argument("vss")
    parser.add_argument("image")
    parser.add_argument("--limit", type=float, default=3.0, help="drop in %% drawn red")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--die", type=float, nargs=2, default=(259.2, 274.32), help="die width and height in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    arguments = parser.parse_args()

    try:
        grids = [panel(read_drops(path, rail), *arguments.die, arguments.bin)
                 for path, rail in ((arguments.vdd, "VDD"), (arguments.vss, "VSS"))]
    except (OSError, KeyError, ValueError) as error:
        print(f"drop_map: FAIL, {error}")
        return 1

    gap = 4
    lines = []
    for row in reversed(range(len(grids[0]))):
        line = []
        for index, grid in enumerate(grids):
            if index:
                line.extend([(0, 0, 0)] * gap)
            for value in grid[row]:
                line.extend([colour(value, arguments.limit)] * arguments.scale)
        lines.extend([line] * arguments.scale)
    write_png(arguments.image, lines)
    for rail, grid in zip(("VDD", "VSS"), grids):
        worst = max(value for line in grid for value in line if value is not None)
        print(f"drop_map: {rail} worst {worst:.2f}% in {arguments.bin:g} um bins, red at {arguments.limit:g}%")
    print(f"drop_map: wrote {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
