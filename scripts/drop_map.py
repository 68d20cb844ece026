#!/usr/bin/env python3
"""Draw the static IR drop of one supply net as a PNG, from the voltages that
sign-off writes for every pin, and print the worst drop."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--scale", type=float, default=2.4, help="drop in percent at the top of the colour scale")
    parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / args.supply))
    if not points:
        sys.exit(f"drop_map.py: no pins in {args.voltages}")

    width = int(max(x for x, _, _ in points) / args.pixel) + 1
    height = int(max(y for _, y, _ in points) / args.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, row = int(x / args.pixel), height - 1 - int(y / args.pixel)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    rows = [[(0, 0, 0) if value is None else colour(min(max(value / args.scale, 0.0), 1.0)) for value in row]
            for row in worst]
    write_png(args.output, width, height, rows)
    peak = max(points, key=lambda point: point[2])
    print(f"{args.voltages}: {len(points)} pins, worst drop {peak[2]:.3f}% at ({peak[0]:.1f}, {peak[1]:.1f}) um, "
          f"colour scale 0 to {args.scale}%")


if __name__ == "__main__":
    main()
