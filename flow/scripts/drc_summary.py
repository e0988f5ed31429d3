"""Summarize a detailed router's marker report (5_route_drc.rpt*).

Counts the markers by type and layer, bins them on a square grid (BIN um)
and prints the densest bins, and names the nets and instances that the
markers involve most often, so that the cause of a routing problem can be
read from the report rather than from the GUI.

Usage: python3 drc_summary.py REPORT [--bin 10] [--top 15]
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)")


def read(path):
    markers = []
    kind = None
    sources = []
    with open(path) as handle:
        for line in handle:
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                sources = []
                continue
            match = SRCS.match(line)
            if match:
                sources = match.group(1).split()
                continue
            match = BOX.search(line)
            if match:
                if kind is None:
                    raise ValueError(f"box without a violation type: {line.strip()}")
                x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2, sources))
                kind = None
                continue
            if line.strip() and not line.startswith(" "):
                raise ValueError(f"unparsed line: {line.strip()}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()
    try:
        markers = read(arguments.report)
    except (OSError, ValueError) as error:
        print(f"DRC SUMMARY FAIL: {error}")
        return 1
    print(f"DRC SUMMARY {arguments.report}: {len(markers)} markers")
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _, _ in markers)
    for (kind, layer), count in by_kind.most_common(arguments.top):
        print(f"  {count:7d}  {kind} on {layer}")
    bins = collections.Counter()
    for _, _, x, y, _ in markers:
        bins[(int(x // arguments.bin), int(y // arguments.bin))] += 1
    print(f"densest {arguments.bin:g} um bins (lower left corner, markers):")
    for (ix, iy), count in bins.most_common(arguments.top):
        print(f"  ({ix * arguments.bin:7.1f}, {iy * arguments.bin:7.1f})  {count}")
    sources = collections.Counter()
    for _, _, _, _, names in markers:
        for name in names:
            sources[name] += 1
    print("sources named most often:")
    for name, count in sources.most_common(arguments.top):
        print(f"  {count:7d}  {name}")
    kinds = collections.Counter()
    for _, _, _, _, names in markers:
        for name in names:
            kind, _, rest = name.partition(":")
            if kind == "inst":
                kinds["inst " + re.sub(r"[\d\[\]]+", "#", rest)[:40]] += 1
            elif kind == "net":
                kinds["net " + re.sub(r"[\d\[\]]+", "#", rest)[:40]] += 1
            else:
                kinds[kind] += 1
    print("sources by name pattern:")
    for name, count in kinds.most_common(arguments.top):
        print(f"  {count:7d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
