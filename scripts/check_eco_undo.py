import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_db  # noqa: E402

LABEL = "ECO UNDO"
UNDO = re.compile(r"\[WARNING FLW-0974\] ECO undid (\d+) hold margin swaps \(setup (\S+) ps, hold (\S+) ps, misses (.*)\)\.$")
SLEW_SWAP = re.compile(r"\[INFO FLW-0979\] ECO swapped (.+): (\S+) (\S+) for (\S+)$")
WRITTEN = re.compile(r"^write_db (\S+/5_route\.odb)$")
FROM_MEMORY = "[INFO FLW-0977]"
# Lines that only a kept hold swap, the file copy or the full repair would log.
OTHER_ENDS = ("[INFO FLW-0973]", "[INFO FLW-0976]", "[INFO FLW-0984]", "[INFO FLW-0980]")
DERATED = re.compile(r"get_lib_cells\s+\{([^}]*)\}")
FIGURES = (("worst slack max", "setup WNS"), ("tns max", "setup TNS"),
           ("worst slack min", "hold WNS"), ("tns min", "hold TNS"))


def fail(message):
    netlist_db.finish(LABEL, False, message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


# ECO LOG
def read_log(path):
    lines = read_text(path).splitlines()
    undo = [(number, UNDO.search(line)) for number, line in enumerate(lines) if "FLW-0974" in line]
    if len(undo) != 1 or undo[0][1] is None:
        fail(f"{path} has {len(undo)} FLW-0974 lines, not one undo of the hold margin swaps")
    undo_line, match = undo[0]
    count = int(match.group(1))
    if count < 1:
        fail(f"{path}: the undo names {count} swaps")
    others = [line for line in lines if line.startswith(OTHER_ENDS)]
    if others:
        fail(f"{path} also logs {others[0]}")
    written = [number for number, line in enumerate(lines) if WRITTEN.match(line)]
    ends = [number for number, line in enumerate(lines) if line.startswith(FROM_MEMORY)]
    if len(written) != 1 or len(ends) != 1 or not undo_line < written[0] < ends[0]:
        fail(f"{path} does not write 5_route.odb from memory after the undo (FLW-0974, write_db, FLW-0977)")
    swaps = {}
    for line in lines[:undo_line]:
        found = SLEW_SWAP.search(line)
        if found:
            swaps[found.group(1)] = (found.group(2), found.group(3))
    if not swaps:
        fail(f"{path} logs no slew swap (FLW-0979) ahead of the undo")
    return lines, lines[undo_line].strip(), count, float(match.group(2)), swaps


# The derate must leave the ECO's view of the database as the flow's own ECO
# run saw it, up to the hold margin swaps.
def before_hold_swaps(lines):
    start = next((number for number, line in enumerate(lines) if line.startswith("ECO before repair:")), None)
    end = next((number for number, line in enumerate(lines)
                if any(code in line for code in ("FLW-0973", "FLW-0974", "FLW-0976"))), None)
    if start is None or end is None:
        return None
    return [line for line in lines[start:end] if line.strip()]


# DATABASES
def instances(path):
    try:
        block = netlist_db.load_block(path)
    except netlist_db.CheckError as error:
        fail(str(error))
    result = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        result[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    if not result:
        fail(f"{path} holds no instances")
    return result


# TIMING REPORTS
def figures(path, stage, corner):
    text = read_text(path)
    if not text.startswith(f"stage {stage}, corner {corner}, parasitics from extracted"):
        fail(f"{path} is not the extracted timing of {stage} at the {corner} corner")
    values = {}
    for key, name in FIGURES:
        found = re.search(rf"^{key} (-?[0-9.]+)$", text, re.M)
        if found is None:
            fail(f"{path} has no '{key}' line")
        values[name] = float(found.group(1))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the ECO run")
    parser.add_argument("--flow-log", required=True, help="log of the flow's own ECO run on the same database")
    parser.add_argument("--case", required=True, help="constraints appended for the run")
    parser.add_argument("--read", required=True, help="database that the ECO read")
    parser.add_argument("--written", required=True, help="database that the ECO wrote")
    parser.add_argument("--written-stage", default="eco_written")
    parser.add_argument("--reference-stage", default="eco_reference")
    parser.add_argument("--reports", required=True, help="folder of the timing reports")
    arguments = parser.parse_args()

    problems = []

    # UNDO IN THE LOG
    lines, undo, count, setup, swaps = read_log(arguments.log)
    print(f"{LABEL} log: {undo}")
    print(f"{LABEL} log: {len(swaps)} slew swaps before it, and 5_route.odb written from memory after it (FLW-0977)")
    if setup >= 0:
        problems.append(f"setup after the hold margin swaps is {setup:.1f} ps, so the undo was not for the setup loss")
    mine = before_hold_swaps(lines)
    flow = before_hold_swaps(read_text(arguments.flow_log).splitlines())
    if mine is None or flow is None:
        fail(f"no report from 'ECO before repair' to the hold margin swaps in {arguments.log} and {arguments.flow_log}")
    if mine != flow:
        problems.append(f"the ECO's reports up to the hold margin swaps differ from those in {arguments.flow_log}")
    else:
        print(f"{LABEL} log: {len(mine)} lines up to the hold margin swaps as in {arguments.flow_log}")

    # DERATED CELLS ABSENT BEFORE THE SWAPS
    patterns = [item.split("/")[-1] for group in DERATED.findall(read_text(arguments.case)) for item in group.split()]
    if not patterns:
        fail(f"{arguments.case} derates no library cell")
    read = instances(arguments.read)
    derated = sorted(name for name, (master, *_) in read.items()
                     if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))
    if derated:
        problems.append(f"{len(derated)} instances of the read database are derated cells ({derated[0]})")

    # MASTERS AND PLACEMENT
    written = instances(arguments.written)
    for name in sorted(read.keys() - written.keys()):
        problems.append(f"{name} is missing from the written database")
    for name in sorted(written.keys() - read.keys()):
        problems.append(f"{name} is new in the written database")
    changed = 0
    for name in sorted(read.keys() & written.keys()):
        before, after = read[name], written[name]
        if before[1:] != after[1:]:
            problems.append(f"{name} moved from {before[1:]} to {after[1:]}")
        if before[0] == after[0]:
            if name in swaps:
                problems.append(f"{name} is still a {before[0]}, though the log swaps it to {swaps[name][1]}")
            continue
        changed += 1
        if swaps.get(name) != (before[0], after[0]):
            problems.append(f"{name} is a {after[0]} in the written database and a {before[0]} in the read one, not a logged slew swap")
    print(f"{LABEL} masters: {len(read)} instances, {changed} differ between the read and the written database, "
          f"{len(swaps)} logged slew swaps")

    # TIMING AGAINST THE REFERENCE
    print(f"{LABEL} timing (ps)    corner  written  reference")
    for corner in ("slow", "fast"):
        values = {}
        for stage in (arguments.written_stage, arguments.reference_stage):
            path = os.path.join(arguments.reports, f"{stage}_timing_{corner}.txt")
            values[stage] = figures(path, stage, corner)
        for _, name in FIGURES:
            mine = values[arguments.written_stage][name]
            other = values[arguments.reference_stage][name]
            print(f"{LABEL} timing {name:9s} {corner:6s} {mine:8.1f} {other:10.1f}")
            if mine != other:
                problems.append(f"{name} at {corner} is {mine:.1f} ps written and {other:.1f} ps in the reference")

    for problem in problems:
        print(f"{LABEL} problem: {problem}")
    if problems:
        fail(f"{len(problems)} differences between the written database and the read one with its logged slew swaps")
    netlist_db.finish(LABEL, True, f"{count} hold margin swaps undone, the written database is the read one "
                      f"with its {len(swaps)} slew swaps, and equal to it in setup and hold at both corners")


if __name__ == "__main__":
    netlist_db.run_under_openroad(LABEL, __file__)
    main()
