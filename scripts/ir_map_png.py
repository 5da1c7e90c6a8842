#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map_png.py : IR drop grid dump to a PNG picture
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

# Colour ramp from no drop (blue) to the limit (red)
RAMP = [(0.00, (20, 30, 140)), (0.25, (0, 140, 220)), (0.50, (40, 190, 60)),
        (0.75, (240, 210, 0)), (1.00, (220, 30, 20))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# A sign-off voltage dump lists each cell's supply pin; the drop of a bin is
# the largest of its pins, against the rail's own voltage (0 for ground).
def pin_bins(table, rail_volts, step=10.0):
    worst = {}
    for line in table:
        fields = line.strip().split(",")
        x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        key = (int(x // step), int(y // step))
        worst[key] = max(worst.get(key, 0.0), abs(rail_volts - volts) * 1000.0)
    return [(i * step, j * step, (i + 1) * step, (j + 1) * step, value) for (i, j), value in worst.items()]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: ir_map_png.py DUMP.csv LIMIT_MV OUT.png [RAIL_V]")
    dump, limit_mv, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]

    bins = []
    with open(dump) as table:
        header = next(table)
        if header.startswith("Instance"):
            bins = pin_bins(table, float(sys.argv[4]) if len(sys.argv) == 5 else 0.0)
        for line in table:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
            bins.append((x0, y0, x1, y1, value))
    if not bins:
        sys.exit(f"ir_map_png: {dump} holds no bins")

    step = min(b[2] - b[0] for b in bins)
    width = round(max(b[2] for b in bins) / step)
    height = round(max(b[3] for b in bins) / step)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in bins:
        rgb = colour(value / limit_mv)
        for row in range(round(y0 / step), round(y1 / step)):
            for column in range(round(x0 / step), round(x1 / step)):
                pixels[height - 1 - row][column] = rgb
    write_png(picture, width, height, pixels)

    worst = max(b[4] for b in bins)
    print(f"ir_map_png: {picture}, {width} x {height} bins of {step:g} um, worst {worst:.2f} mV")


if __name__ == "__main__":
    main()
