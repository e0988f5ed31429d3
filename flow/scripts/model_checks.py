import argparse
import gzip
import re
import sys

CORNERS = {
    "slow": "SS, 0.63 V, 100 C",
    "fast": "FF, 0.77 V, 0 C",
}

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{')
BUS = re.compile(r'^\s*bus\("([^"]+)"\) \{')
DIRECTION = re.compile(r"^\s*direction : (\w+);")
CAPACITANCE = re.compile(r"^(\s*capacitance : )[0-9.eE+-]+;$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";')
TYPE = re.compile(r"^\s*timing_type : (\w+);")
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)$')
AREA = re.compile(r"^(\s*area : [0-9.]+)\s*$")
LIBRARY = re.compile(r"^library \((\w+)\) \{$")
TEMPLATE = re.compile(r"^(\s*)lu_table_template\(")
SCALAR = re.compile(r"^(\s*(?:rise|fall)_constraint)\(scalar\) \{$")
SLEW_TEMPLATE = "input_transition"
MINIMUM_STEP_PS = 0.5

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


DRIVER_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_driver(paths, cell):
    """The delay and transition tables of the driver cell, from the first library that has it."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
        if not start:
            continue
        following = re.search(r"\n\s*cell\s*\(", text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        tables = {}
        for name in DRIVER_TABLES:
            match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S)
            if not match:
                sys.exit(f"model_checks: {cell} in {path} has no {name} table")
            numbers = {}
            for key in ("index_1", "index_2", "values"):
                found = re.search(rf"\b{key}\s*\((.*?)\)\s*;", match.group(1), re.S)
                if not found:
                    sys.exit(f"model_checks: {cell} {name} in {path} has no {key}")
                listed = found.group(1).replace("\\", " ")
                numbers[key] = [float(value) for value in re.findall(r"[-+0-9.eE]+", listed)]
            rows, columns = numbers["index_1"], numbers["index_2"]
            if len(numbers["values"]) != len(rows) * len(columns):
                sys.exit(f"model_checks: {cell} {name} in {path} is not {len(rows)} by {len(columns)}")
            values = [numbers["values"][row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]
            tables[name] = (rows, columns, values)
        return tables
    sys.exit(f"model_checks: no library of {' '.join(paths)} has {cell}")


def axis_position(axis, value):
    """Lower index and fraction along the axis, extrapolated past either end as the timer does."""
    low = 0
    while low < len(axis) - 2 and value >= axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, slew, load):
    rows, columns, values = table
    row, x = axis_position(rows, slew)
    column, y = axis_position(columns, load)
    return ((1 - x) * (1 - y) * values[row][column] + x * (1 - y) * values[row + 1][column]
            + (1 - x) * y * values[row][column + 1] + x * y * values[row + 1][column + 1])


def driver_table(driver, capacitance, values, arc, transition, derates):
    """Index and entries of one setup or hold table of a pin, from its checks behind the driver.

    The flat arrival carries the driver's delay into the port wire less its delay into no load, while a timer
    reading the model puts the driver's whole delay into the lumped pin capacitance, so each entry moves by the
    derated difference between the delays into that capacitance and into no load, taken off setup and added to
    hold. Each entry is indexed by the edge that the driver gives into the lumped pin, and as the index must
    rise, a point less than MINIMUM_STEP_PS beyond the last kept one is left out."""
    delay = driver[f"cell_{transition}"]
    edge = driver[f"{transition}_transition"]
    sign = -derates["late"] if arc == "setup" else derates["early"]
    index, entries = [], []
    for slew in sorted(values):
        pin_edge = lookup(edge, slew, capacitance)
        if index and pin_edge < index[-1] + MINIMUM_STEP_PS:
            continue
        extra = lookup(delay, slew, capacitance) - lookup(delay, slew, 0.0)
        index.append(pin_edge)
        entries.append(values[slew] + sign * extra)
    return index, entries


def load_key(text):
    return f"{float(text):.5f}"


def read_table(path, header):
    with open(path) as handle:
        if handle.readline().split() != header:
            sys.exit(f"model_checks: {path} has no header {' '.join(header)}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"model_checks: {path}:{number}: {line.strip()}")
            rows.append(fields)
    return rows


def walk(path):
    """Yields each line of the model with the pin, timing group and table it lies in."""
    state = {"pin": None, "direction": None, "related": None, "kind": None, "table": None, "index": None}
    with open(path) as handle:
        for line in handle.read().splitlines():
            if match := PIN.match(line):
                state.update(pin=match.group(1), direction=None)
            elif BUS.match(line):
                state.update(pin=None, direction=None)
            elif (match := DIRECTION.match(line)) and state["pin"]:
                state["direction"] = match.group(1)
            elif line.strip() == "timing() {":
                state.update(related=None, kind=None, table=None, index=None)
            elif match := RELATED.match(line):
                state["related"] = match.group(1)
            elif match := TYPE.match(line):
                state["kind"] = match.group(1)
            elif match := TABLE.match(line):
                state.update(table=match.group(1), index=None)
            elif match := INDEX.match(line):
                state["index"] = [value.strip() for value in match.group(1).split(",")]
            yield line, state


def list_outputs(args):
    """The output arcs of the model and the loads of their tables."""
    rows = {}
    for line, state in walk(args.model):
        if state["kind"] == "rising_edge" and state["table"] == "cell_rise" and state["index"]:
            rows[(state["pin"], state["related"])] = ",".join(load_key(value) for value in state["index"])
    with open(args.output, "w") as handle:
        handle.write("port\tclock\tloads\n")
        for (port, clock), loads in sorted(rows.items()):
            handle.write(f"{port}\t{clock}\t{loads}\n")


def patch(args):
    checks = {}
    for port, arc, clock, transition, slew, value in read_table(
            args.checks, ["port", "arc", "clock", "transition", "slew", "ps"]):
        if value != "none":
            checks.setdefault((port, arc, clock, transition), {})[float(slew)] = float(value)
    slews = sorted({slew for values in checks.values() for slew in values})
    for key, values in checks.items():
        if sorted(values) != slews:
            sys.exit(f"model_checks: {' '.join(key)} is measured at {sorted(values)} ps, not at {slews} ps")
    if len(slews) < 2:
        sys.exit(f"model_checks: {args.checks} holds {len(slews)} input transitions, too few for a table")
    tables = {}
    for port, clock, transition, load, value, slew in read_table(
            args.tables, ["port", "clock", "transition", "load", "ps", "slew"]):
        tables[(port, clock, transition, load_key(load))] = (float(value), float(slew))
    driver = read_driver(args.driver_libs, args.driver) if args.driver else None
    derates = {"early": args.derate_early, "late": args.derate_late}

    used = set()
    capacitance = {}
    smallest_index = None
    kept = []
    renamed = False
    templated = False
    outputs = set()
    lines = []
    for line, state in walk(args.model):
        pin, kind, table = state["pin"], state["kind"], state["table"]

        # write_timing_model ends the area without a semicolon.
        if match := AREA.match(line):
            line = f"{match.group(1)};"

        # The early model gets a library name of its own beside the late one.
        elif (match := LIBRARY.match(line)) and args.early:
            line = f"library ({match.group(1)}_early) {{"
            renamed = True

        # Setup and hold tables against the transition at the input pin, each
        # with the index of its own pin
        elif (match := TEMPLATE.match(line)) and not templated:
            indent = match.group(1)
            index = ", ".join(f"{slew:.5f}" for slew in slews)
            lines += [f"{indent}lu_table_template({SLEW_TEMPLATE}) {{",
                      f"{indent}  variable_1 : constrained_pin_transition;",
                      f'{indent}  index_1("{index}");',
                      f"{indent}}}"]
            templated = True

        elif TABLE.match(line) and kind in CHECKS and table.endswith("constraint"):
            key = (pin, CHECKS[kind], state["related"], table.split("_")[0])
            if key in checks:
                if not (match := SCALAR.match(line)):
                    sys.exit(f"model_checks: {pin} {kind} {table} is no scalar in {args.model}: {line.strip()}")
                if pin not in capacitance:
                    sys.exit(f"model_checks: input {pin} has no capacitance in {args.model}")
                if driver is None:
                    index = sorted(checks[key])
                    entries = [checks[key][slew] for slew in index]
                else:
                    index, entries = driver_table(driver, capacitance[pin], checks[key], key[1], key[3], derates)
                if len(index) < 2:
                    sys.exit(f"model_checks: {pin} {kind} {table} has {len(index)} distinct edges behind "
                             f"{args.driver}, too few for a table")
                smallest_index = min(len(index), smallest_index or len(index))
                lines += [f"{match.group(1)}({SLEW_TEMPLATE}) {{",
                          f'{match.group(1).split(table)[0]}  index_1("{", ".join(f"{edge:.5f}" for edge in index)}");']
                checks[key] = entries
                continue

        elif (match := CAPACITANCE.match(line)) and pin and state["direction"] == "input":
            capacitance[pin] = float(line.split(":")[1].strip(" ;"))

        # The table values stand for the chip's load alone, so the output pin
        # no longer adds the block's own wire to it.
        elif (match := CAPACITANCE.match(line)) and pin and state["direction"] == "output":
            line = f"{match.group(1)}0.0000;"

        elif (match := VALUES.match(line)) and kind in CHECKS and table:
            transition = table.split("_")[0]
            key = (pin, CHECKS[kind], state["related"], transition)
            if key in checks:
                values = ", ".join(f"{value:.5f}" for value in checks[key])
                line = f"{match.group(1)}{values}{match.group(3)}"
                used.add(key)
            else:
                kept.append(key)

        elif (match := VALUES.match(line)) and kind == "rising_edge" and table:
            transition = "rise" if "rise" in table else "fall"
            column = 1 if table.endswith("transition") else 0
            values = []
            for load in state["index"] or []:
                key = (pin, state["related"], transition, load_key(load))
                if key not in tables:
                    sys.exit(f"model_checks: no clock to output for {pin} {transition} at {load} fF")
                values.append(f"{tables[key][column]:.5f}")
            if not values:
                sys.exit(f"model_checks: {pin} has a clock to output table without loads")
            line = f'{match.group(1)}{",".join(values)}{match.group(3)}'
            outputs.add(pin)
        lines.append(line)

    if args.early and not renamed:
        sys.exit(f"model_checks: {args.model} has no library line to rename")
    if not templated:
        sys.exit(f"model_checks: {args.model} has no table template to put the input transitions beside")

    # An arc that the flat block has and the model lacks is an error.
    missing = sorted(set(checks) - used)
    for port, arc, clock, transition in missing:
        print(f"model_checks: the model has no {arc} arc {port} {transition} against {clock}")
    if missing:
        sys.exit(1)

    # Arcs that end on an exception (the resets' set_max_delay) keep their values.
    for port, arc, clock, transition in kept:
        print(f"model_checks: kept {arc} {port} {transition} against {clock} as written")

    if args.driver:
        early_inputs = f"tables for a {args.driver} driving each input"
        inputs = (f"{early_inputs}, indexed by the edge that it gives into the pin capacitance, counted from the "
                  "arrival that the timer gives it at the pin")
    else:
        early_inputs = inputs = "tables against the transition at each input pin, measured with that edge at the pin"
    with open(args.output, "w") as handle:
        if args.early:
            handle.write(
                f"/* Early timing model of acl_slice at the {args.corner} corner ({CORNERS[args.corner]}), "
                "written by make views (flow/scripts/write_views.tcl, flow/scripts/model_checks.py) "
                "from the routed database, for read_liberty -min beside the late "
                f"model acl_slice_{args.corner}.lib. Clock to output and output slew are those of the "
                "earliest paths, nominal, for the chip's load alone, and take the chip's early derate; "
                f"setup and hold are the late model's {early_inputs}. */\n"
            )
        else:
            handle.write(
                f"/* Timing model of acl_slice at the {args.corner} corner ({CORNERS[args.corner]}), "
                "written by make views (flow/scripts/write_views.tcl, flow/scripts/model_checks.py) "
                f"from the routed database. Setup and hold are {inputs}, and include the block's derates; clock to output is "
                "nominal, for the chip's load alone, and takes the chip's derates. */\n"
            )
        handle.write("\n".join(lines) + "\n")
    where = f"behind {args.driver} at" if args.driver else "at the pin at"
    print(f"model_checks: {len(used)} setup and hold tables {where} "
          f"{', '.join(f'{slew:g}' for slew in slews)} ps, with {smallest_index} or more points, "
          f"and {len(outputs)} clock to output tables set, {len(kept)} values kept")


def port_nets(args):
    """The parasitics of the nets on output ports alone, with the full header."""
    kept = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        net = []
        for line in source:
            if net or line.startswith("*D_NET"):
                net.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*P \S+ O\b", entry) for entry in net):
                        target.writelines(net + ["\n"])
                        kept += 1
                    net = []
            elif not kept:
                target.write(line)
    if not kept:
        sys.exit(f"model_checks: {args.spef} has no net on an output port")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("port-nets", help="write the parasitics of the output port nets")
    nets.add_argument("spef")
    nets.add_argument("output")
    outputs = commands.add_parser("outputs", help="list the clock to output tables to measure")
    outputs.add_argument("model")
    outputs.add_argument("output")
    setter = commands.add_parser("patch", help="write the model with the measured values")
    setter.add_argument("--corner", choices=sorted(CORNERS), required=True)
    setter.add_argument("--early", action="store_true", help="the early model, from the earliest paths")
    setter.add_argument("--driver", help="the cell that drove every data input; none for an edge at the pin")
    setter.add_argument("--driver-libs", nargs="+", help="cell libraries, one of which holds it")
    setter.add_argument("--derate-early", type=float, required=True)
    setter.add_argument("--derate-late", type=float, required=True)
    setter.add_argument("model")
    setter.add_argument("checks")
    setter.add_argument("tables")
    setter.add_argument("output")
    args = parser.parse_args()
    if args.command == "patch" and args.driver and not args.driver_libs:
        parser.error("--driver needs --driver-libs")
    if args.command == "outputs":
        list_outputs(args)
    elif args.command == "port-nets":
        port_nets(args)
    else:
        patch(args)


if __name__ == "__main__":
    main()
