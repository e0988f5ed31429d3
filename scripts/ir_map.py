import argparse
import csv
import math
import struct
import sys
import zlib

# Columns of OpenROAD's analyze_power_grid -voltage_file
COLUMNS = {
    "instance": ("instance",),
    "layer": ("layer",),
    "x": ("x location", "x", "x_um"),
    "y": ("y location", "y", "y_um"),
    "voltage": ("voltage", "v"),
}

# 5 by 7 glyphs for the scale labels
GLYPHS = {
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    " ": ".....|.....|.....|.....|.....|.....|.....",
}
TEXT = 2                    # pixels per glyph dot
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


class MapError(Exception):
    pass


def column(header, key):
    lowered = [name.strip().lower() for name in header]
    for name in COLUMNS[key]:
        if name in lowered:
            return lowered.index(name)
    raise MapError(f"no {key} column ({' or '.join(COLUMNS[key])}) in the header {','.join(header)}")


# Nodes as (instance, x, y, drop in V), the drop taken from the supply for a
# power net and from 0 V for a ground net.
def read_nodes(path, supply, ground, layer="M1"):
    nodes = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None:
                raise MapError(f"{path} is empty")
            index = {key: column(header, key) for key in ("layer", "x", "y", "voltage")}
            if "instance" in [name.strip().lower() for name in header]:
                index["instance"] = column(header, "instance")
            for number, row in enumerate(rows, start=2):
                if not row:
                    continue
                if len(row) != len(header):
                    raise MapError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
                if row[index["layer"]].strip() != layer:
                    continue
                try:
                    x = float(row[index["x"]])
                    y = float(row[index["y"]])
                    voltage = float(row[index["voltage"]])
                except ValueError:
                    raise MapError(f"unparsed line {number} of {path}: {','.join(row)}") from None
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise MapError(f"unparsed line {number} of {path}: {','.join(row)}")
                name = row[index["instance"]].replace("\\", "") if "instance" in index else ""
                nodes.append((name, x, y, voltage if ground else supply - voltage))
    except OSError as error:
        raise MapError(str(error)) from None
    if not nodes:
        raise MapError(f"no node on {layer} in {path}")
    return nodes


def colour(drop, limit, top):
    # Blue to orange up to the limit, red to magenta above it.
    below = [(0.0, (40, 40, 200)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
             (0.75, (230, 220, 0)), (1.0, (250, 140, 0))]
    above = [(0.0, (230, 20, 20)), (1.0, (230, 0, 230))]
    if drop <= limit:
        stops, fraction = below, drop / limit
    else:
        stops, fraction = above, (drop - limit) / max(top - limit, 1e-12)
    fraction = min(1.0, max(0.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def text(pixels, x, y, string, rgb=WHITE):
    for character in string:
        rows = GLYPHS[character].split("|")
        for row_index, row in enumerate(rows):
            for column_index, dot in enumerate(row):
                if dot != "#":
                    continue
                for dy in range(TEXT):
                    for dx in range(TEXT):
                        py = y + row_index * TEXT + dy
                        px = x + column_index * TEXT + dx
                        if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                            pixels[py][px] = rgb
        x += 6 * TEXT


def scale_top(worst_mv, limit_mv):
    return 5.0 * math.ceil(1.1 * max(worst_mv, limit_mv) / 5.0)


# Each tile takes the largest drop of its nodes. Tiles without a node (SRAM
# bodies, the die margin) stay black.
def draw(nodes, png, limit_mv, limit_label, title="", tile_um=2.0, zoom=3, factor=1.0):
    x0 = min(n[1] for n in nodes)
    x1 = max(n[1] for n in nodes)
    y0 = min(n[2] for n in nodes)
    y1 = max(n[2] for n in nodes)
    columns = int((x1 - x0) / tile_um) + 1
    rows = int((y1 - y0) / tile_um) + 1
    tiles = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in nodes:
        column_index = int((x - x0) / tile_um)
        row_index = rows - 1 - int((y - y0) / tile_um)
        value = drop * factor * 1000.0
        if tiles[row_index][column_index] is None or value > tiles[row_index][column_index]:
            tiles[row_index][column_index] = value
    worst = max(value for row in tiles for value in row if value is not None)
    top = scale_top(worst, limit_mv)

    # MAP
    margin = 8
    header = 7 * TEXT + 2 * margin
    map_width = columns * zoom
    map_height = rows * zoom
    bar_x = margin + map_width + 2 * margin
    bar_width = 16
    label_x = bar_x + bar_width + 6
    width = label_x + 6 * TEXT * 7 + margin
    height = header + map_height + margin
    pixels = [[BLACK] * width for _ in range(height)]
    for row_index, row in enumerate(tiles):
        for column_index, value in enumerate(row):
            if value is None:
                continue
            rgb = colour(value, limit_mv, top)
            for dy in range(zoom):
                line = pixels[header + row_index * zoom + dy]
                for dx in range(zoom):
                    line[margin + column_index * zoom + dx] = rgb
    text(pixels, margin, margin, title)

    # SCALE IN MV
    def bar_row(value):
        return header + int(round((1.0 - value / top) * (map_height - 1)))

    for py in range(header, header + map_height):
        value = top * (1.0 - (py - header) / (map_height - 1))
        rgb = colour(value, limit_mv, top)
        for px in range(bar_x, bar_x + bar_width):
            pixels[py][px] = rgb
    text(pixels, label_x, margin, "mV")
    glyph_half = 7 * TEXT // 2
    for value in range(0, int(top) + 1, 5):
        if abs(value - limit_mv) < 0.15 * top:
            continue
        row = bar_row(value)
        for px in range(bar_x - 4, bar_x):
            pixels[row][px] = WHITE
        text(pixels, label_x, min(max(row - glyph_half, header), height - 7 * TEXT), f"{value}")

    # limit line across the bar and its label
    row = bar_row(limit_mv)
    for offset in (0, 1):
        for px in range(bar_x - 6, bar_x + bar_width + 3):
            pixels[min(row + offset, height - 1)][px] = WHITE
    text(pixels, label_x, max(row - glyph_half, header), f"{limit_mv:g} {limit_label}")
    write_png(png, pixels)
    return worst, top


def main():
    parser = argparse.ArgumentParser(description="static IR drop map of one supply net")
    parser.add_argument("csv", help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--layer", default="M1")
    parser.add_argument("--factor", type=float, default=1.0, help="load factor applied to the drop")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit marked on the scale, in %% of the supply")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        nodes = read_nodes(arguments.csv, arguments.supply, arguments.ground, arguments.layer)
    except MapError as error:
        print(f"IR MAP FAIL: {error}")
        return 1
    limit_mv = arguments.supply * arguments.limit_pct * 10.0
    unknown = set(arguments.title) - set(GLYPHS)
    if unknown:
        print(f"IR MAP FAIL: no glyph for {''.join(sorted(unknown))} in the title")
        return 1
    worst, top = draw(nodes, arguments.png, limit_mv, f"{arguments.limit_pct:g}%", arguments.title,
                      factor=arguments.factor)
    place = max(nodes, key=lambda node: node[3])
    print(f"IR MAP {arguments.png}: {len(nodes)} nodes on {arguments.layer}, largest drop {worst:.2f} mV "
          f"({worst / (10.0 * arguments.supply):.2f}%) at ({place[1]:.1f}, {place[2]:.1f}) times {arguments.factor:g}, "
          f"scale 0 to {top:g} mV, limit {limit_mv:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
