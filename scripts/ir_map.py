"""Draw the static IR drop map of one supply net as a PNG.

Reads the node voltages that the sign-off run's drop analysis writes
(ir/NET.voltage.csv, OpenROAD's analyze_power_grid -voltage_file), keeps the
nodes of one layer (default M1, the cell rails), and colours each pixel by the
largest drop of the nodes in it: blue at no drop, through green and yellow,
to red at the largest drop of the map. Pixels without a node stay black.
Prints the largest drop and its place.

Usage: python3 ir_map.py CSV PNG --supply 0.7 [--ground] [--layer M1] [--width 640]
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue, cyan, green, yellow, red.
    stops = [(0.0, (40, 40, 200)), (0.25, (0, 180, 220)), (0.5, (40, 200, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def find(header, *names):
    lowered = [h.strip().lower() for h in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    raise ValueError(f"no column among {names} in the header {header}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--layer", default="M1")
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    nodes = []
    try:
        with open(arguments.csv) as handle:
            rows = csv.reader(handle)
            header = next(rows)
            ix = find(header, "x location", "x", "x_um")
            iy = find(header, "y location", "y", "y_um")
            iv = find(header, "voltage", "v")
            il = find(header, "layer")
            for row in rows:
                if not row:
                    continue
                if row[il].strip() != arguments.layer:
                    continue
                voltage = float(row[iv])
                drop = voltage if arguments.ground else arguments.supply - voltage
                nodes.append((float(row[ix]), float(row[iy]), drop))
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"IR MAP FAIL: {error}")
        return 1
    if not nodes:
        print(f"IR MAP FAIL: no node on {arguments.layer} in {arguments.csv}")
        return 1

    x0 = min(n[0] for n in nodes)
    x1 = max(n[0] for n in nodes)
    y0 = min(n[1] for n in nodes)
    y1 = max(n[1] for n in nodes)
    width = arguments.width
    height = max(1, int(round(width * (y1 - y0) / max(x1 - x0, 1e-9))))
    worst = max(nodes, key=lambda n: n[2])
    scale = worst[2] if worst[2] > 0 else 1.0
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in nodes:
        px = min(width - 1, int((x - x0) / (x1 - x0) * width)) if x1 > x0 else 0
        py = min(height - 1, int((y1 - y) / (y1 - y0) * height)) if y1 > y0 else 0
        if grid[py][px] is None or drop > grid[py][px]:
            grid[py][px] = drop
    pixels = [[(0, 0, 0) if d is None else colour(d / scale) for d in row] for row in grid]
    write_png(arguments.png, width, height, pixels)
    print(f"IR MAP {arguments.png}: {len(nodes)} nodes on {arguments.layer}, "
          f"largest drop {worst[2] * 1000:.2f} mV ({100 * worst[2] / arguments.supply:.2f}%) "
          f"at ({worst[0]:.1f}, {worst[1]:.1f}); red is that drop, blue none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
