#!/usr/bin/env python3
"""Wall time and peak memory of each flow step, from the flow's logs.

Each step's log ends with the line that the flow's timer writes:

    Elapsed time: 1:46:02[h:]min:sec. CPU time: user ... Peak memory: 27583000KB.

The table lists the steps in the order in which they ran (by the log's
modification time), with the make stage that runs each one. A log without
that line, or with one that does not parse, is an error: a step that crashed
or is still running has no figures to give.

The flow's 'run' target, which runs our own scripts (the hold repair after
global routing, the ECO's extraction and repair, the views), has no timer.
Those steps are named with --untimed: their wall time is the gap between
their log's last write and the one before it, marked as such, and their peak
memory is not known.

Usage: stage_times.py LOG_DIR [--rst] [--untimed NAME ...]
"""
import argparse
import os
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. "
                     r"CPU time: user ([0-9.]+) sys ([0-9.]+) \((\d+)%\)\. Peak memory: (\d+)KB\.")

# The make stage that runs each step, by the start of the log's name.
STAGES = [
    ("1_", "synth"), ("2_", "floorplan"), ("3_", "place"), ("4_", "cts"),
    ("5_1_grt_hold", "route"), ("5_1_grt", "route"), ("5_2_", "route"), ("5_3_", "route"),
    ("5_4_eco", "eco"), ("6_views", "views"), ("6_final_", "reports"), ("6_", "finish"),
]


def stage_of(name):
    for prefix, stage in STAGES:
        if name.startswith(prefix):
            return stage
    return "other"


def parse(path):
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("Elapsed time:"):
                match = ELAPSED.search(line)
                if not match:
                    raise ValueError(f"{path}: timer line does not parse: {line.strip()}")
                found = match
    if found is None:
        return None
    hours, minutes, seconds = found.group(1), found.group(2), found.group(3)
    wall = (int(hours) if hours else 0) * 3600 + int(minutes) * 60 + float(seconds)
    return wall, int(found.group(7)) / 1024 / 1024


def clock(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs")
    parser.add_argument("--rst", action="store_true", help="write an RST list-table")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="logs of steps without the timer line (named, never silently)")
    args = parser.parse_args()
    if not os.path.isdir(args.logs):
        sys.exit(f"stage_times: no log folder {args.logs}")
    logs = sorted((os.path.getmtime(os.path.join(args.logs, name)), name)
                  for name in os.listdir(args.logs) if name.endswith(".log"))
    if not logs:
        sys.exit(f"stage_times: no logs in {args.logs}")
    rows, errors = [], []
    previous = None
    for mtime, name in logs:
        gap = mtime - previous if previous is not None else None
        previous = mtime
        try:
            figures = parse(os.path.join(args.logs, name))
        except ValueError as error:
            errors.append(str(error))
            continue
        if figures is None:
            if name[:-4] in args.untimed:
                if gap is None:
                    errors.append(f"{name}: untimed and first, so no gap to measure")
                    continue
                rows.append((stage_of(name), name[:-4] + " (from log times)", gap, None))
            else:
                errors.append(f"{name}: no timer line (crashed or still running)")
            continue
        rows.append((stage_of(name), name[:-4], *figures))
    if errors:
        sys.exit("stage_times: " + "; ".join(errors))
    totals = {}
    for stage, _, wall, _ in rows:
        totals[stage] = totals.get(stage, 0.0) + wall
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - stage\n     - step\n     - wall time\n     - peak memory")
        for stage, step, wall, memory in rows:
            print(f"   * - {stage}\n     - {step}\n     - {clock(wall)}"
                  f"\n     - {f'{memory:.1f} GB' if memory is not None else 'not recorded'}")
    else:
        for stage, step, wall, memory in rows:
            print(f"{stage:10s} {step:50s} {clock(wall):>8s} "
                  f"{f'{memory:5.1f} GB' if memory is not None else 'not recorded'}")
    print()
    for stage, total in totals.items():
        print(f"TOTAL {stage} {clock(total)}")
    print(f"TOTAL all {clock(sum(totals.values()))}")


if __name__ == "__main__":
    main()
