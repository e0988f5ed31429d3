import argparse
import pathlib
import re
import sys

from model_checks import CORNERS


INCLUDE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]$")
HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:(-max|-min) )?(-?[0-9.]+) (.+)$")
PORT_CASE = re.compile(r"^set_case_analysis 1 \[get_ports scan_en\]$")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$|\bsource\b")


def read_arrivals(path, mode):
    arrivals = {}
    with open(path) as handle:
        if handle.readline().split() != ["mode", "clock", "ps"]:
            sys.exit(f"write_handoff_sdc: {path} has no arrival table header")
        for line in handle:
            row_mode, clock, value = line.split()
            if row_mode == mode:
                arrivals[clock] = float(value)
    if not arrivals:
        sys.exit(f"write_handoff_sdc: {path} has no arrival for mode {mode}")
    return arrivals


def number(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text


def convert(path, arrivals, references, lines, pin_case=None, found=None):
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if pin_case and PORT_CASE.match(stripped):
            # OpenSTA stops the clock at a clock gate whose SE is held at 1.
            convert(pin_case, arrivals, references, lines)
            found.append(stripped)
            continue
        if match := INCLUDE.match(stripped):
            convert(path.parent / match.group(1), arrivals, references, lines, pin_case, found)
            continue
        if HELPER.match(stripped):
            continue
        if match := REFERENCE.match(stripped):
            variable, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"write_handoff_sdc: no mean arrival for {clock}")
            references[variable] = clock
            lines.append(f"# {clock} reaches its registers {number(arrivals[clock])} ps after its port on average.")
            continue
        if match := DELAY.match(stripped):
            command, variable, side, value, targets = match.groups()
            if variable not in references:
                sys.exit(f"write_handoff_sdc: {path}: ${variable} is not set from at_mean_arrival")
            clock = references[variable]
            # An input arrives later, and an output is sampled later, by the
            # clock's own latency to the registers that the budget counts from.
            if command == "set_input_delay":
                moved = float(value) + arrivals[clock]
            else:
                moved = float(value) - arrivals[clock]
            words = [command, "-clock", clock] + ([side] if side else []) + [number(moved), targets]
            lines.append(" ".join(words))
            continue
        if LEFTOVER.search(stripped) and not stripped.startswith("#"):
            sys.exit(f"write_handoff_sdc: {path}: cannot convert: {stripped}")
        lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--pin-case", type=pathlib.Path,
                        help="constraints that replace the case on the scan_en port")
    parser.add_argument("sdc")
    parser.add_argument("output")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals, args.mode)
    lines = [
        f"# Hand-off constraints of acl_slice, {args.mode} mode, {args.corner} corner "
        f"({CORNERS[args.corner]}), written by make views (flow/scripts/write_handoff_sdc.py) "
        f"from {args.sdc}.",
        "# The sign-off constraints count each port budget from the mean arrival of its clock at",
        "# the registers. Here the budgets count from the clock ports, moved by that arrival as",
        "# measured at this corner without port drivers, like the timing model of the corner.",
        "",
    ]
    found = []
    convert(pathlib.Path(args.sdc), arrivals, {}, lines, args.pin_case, found)
    if args.pin_case and not found:
        sys.exit(f"write_handoff_sdc: {args.sdc} holds no case on the scan_en port to replace")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
