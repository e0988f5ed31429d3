import argparse
import os
import pathlib
import re
import subprocess
import sys

# Each port's clock, from the integration notes. Inputs need setup and hold,
# outputs clock to output, rise and fall, at every corner.
PORT_CLOCKS = [
    (r"key_(valid|tuple\[\d+\]|profile\[\d+\]|ready)", "core_clk"),
    (r"result_\w+(\[\d+\])?", "core_clk"),
    (r"ring_(in|out)_\w+(\[\d+\])?", "ring_clk"),
    (r"scan_(in|out)\[[0-6]\]", "core_clk"),
    (r"scan_(in|out)\[7\]", "ring_clk"),
]
INPUT_ARCS = ["setup", "hold"]
OUTPUT_ARCS = ["clock_to_output", "clock_to_output_early"]
COMPARED = INPUT_ARCS + OUTPUT_ARCS
OUTPUT_TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition"]

# Pin sides, from the integration notes; the supply pins are the bump pins on M9.
SIDES = [
    (r"core_clk|core_rst_n|key_\w+(\[\d+\])?", "west"),
    (r"result_\w+(\[\d+\])?", "east"),
    (r"ring_\w+(\[\d+\])?", "north"),
    (r"scan_\w+(\[\d+\])?", "south"),
]
CLOCK_PORTS = {"core_clk", "ring_clk"}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
BUMP_PINS = 12
PIN_REACH_UM = 0.1

RUN_TEXT = re.compile(r"/(work|var|tmp|opt|home|root)/|\*DATE|\d{4}-\d\d-\d\d|\d\d:\d\d:\d\d")


class Problems:
    def __init__(self):
        self.count = 0
        self.shown = {}

    def fail(self, group, text, limit=20):
        self.count += 1
        shown = self.shown.get(group, 0)
        if shown < limit:
            print(f"FAIL {text}")
        elif shown == limit:
            print(f"FAIL {group}: further failures not shown")
        self.shown[group] = shown + 1


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+)')
    position = 0
    tokens = []
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable text at character {position}")
            break
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def liberty_group(tokens, position):
    """Reads the statements of a group body up to its closing brace."""
    body = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            body.append(("attribute", name, " ".join(tokens[position + 2:end]).strip('"')))
            position = end + 1
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if tokens[close + 1] == "{":
                inner, position = liberty_group(tokens, close + 2)
                body.append(("group", name, arguments, inner))
                position += 1
            elif tokens[close + 1] == ";":
                body.append(("complex", name, arguments))
                position = close + 2
            else:
                raise ValueError(f"unexpected {tokens[close + 1]!r} after {name}(...)")
        else:
            raise ValueError(f"unexpected {tokens[position + 1]!r} after {name}")
    return body, position


def read_liberty(path):
    tokens = liberty_tokens(pathlib.Path(path).read_text())
    body, position = liberty_group(tokens, 0)
    if position != len(tokens) or len(body) != 1 or body[0][1] != "library":
        raise ValueError("no single library group")
    return body[0]


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def model_pins(library):
    """Pins of the model's one cell: name, direction and its timing groups."""
    cells = groups(library[3], "cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    cell_body = cells[0][3]
    members = []
    for pin in groups(cell_body, "pin"):
        members.append(pin)
    for bus in groups(cell_body, "bus"):
        members.extend(groups(bus[3], "pin"))
    pins = {}
    for pin in members:
        arcs = set()
        for timing in groups(pin[3], "timing"):
            arcs.add((attribute(timing[3], "related_pin"), attribute(timing[3], "timing_type")))
        pins[pin[2][0]] = (attribute(pin[3], "direction"), arcs)
    return cells[0][2][0], pins


def without_outputs(body):
    """A group body with its clock to output timing groups left out."""
    kept = []
    for item in body:
        if item[0] == "group" and item[1] == "timing" and attribute(item[3], "timing_type") == "rising_edge":
            continue
        if item[0] == "group":
            item = (*item[:3], without_outputs(item[3]))
        kept.append(item)
    return kept


def output_tables(library):
    """Clock to output and slew tables of the model: (pin, clock, table) to loads and values."""
    cell_body = groups(library[3], "cell")[0][3]
    members = groups(cell_body, "pin") + [pin for bus in groups(cell_body, "bus") for pin in groups(bus[3], "pin")]
    tables = {}
    for pin in members:
        for timing in groups(pin[3], "timing"):
            if attribute(timing[3], "timing_type") != "rising_edge":
                continue
            for table in timing[3]:
                if table[0] != "group" or table[1] not in OUTPUT_TABLES:
                    continue
                loads = [float(value) for item in table[3] if item[1] == "index_1" for value in item[2][0].split(",")]
                values = [float(value) for item in table[3] if item[1] == "values" for value in item[2][0].split(",")]
                tables[(pin[2][0], attribute(timing[3], "related_pin"), table[1])] = (loads, values)
    return tables


def input_tables(library):
    """Setup and hold tables of the model's inputs: (pin, arc, clock, transition) to index and value count.
    The index is None where a table is not one against the transition at the input pin."""
    def index_of(body):
        return [float(value) for item in body if item[1] == "index_1" for value in item[2][0].split(",")]

    templates = {}
    for template in groups(library[3], "lu_table_template"):
        body = template[3]
        if (attribute(body, "variable_1"), attribute(body, "variable_2")) == ("constrained_pin_transition", None):
            templates[template[2][0]] = index_of(body)
    cell_body = groups(library[3], "cell")[0][3]
    members = groups(cell_body, "pin") + [pin for bus in groups(cell_body, "bus") for pin in groups(bus[3], "pin")]
    tables = {}
    for pin in members:
        for timing in groups(pin[3], "timing"):
            arc = {"setup_rising": "setup", "hold_rising": "hold"}.get(attribute(timing[3], "timing_type"))
            if arc is None:
                continue
            for table in timing[3]:
                if table[0] != "group" or table[1] not in ("rise_constraint", "fall_constraint"):
                    continue
                index = templates.get(table[2][0] if table[2] else None)
                if index is not None and index_of(table[3]):
                    index = index_of(table[3])
                if index is not None and (len(index) < 2 or index != sorted(set(index))):
                    index = None
                values = [value for item in table[3] if item[1] == "values" for value in item[2][0].split(",")]
                key = (pin[2][0], arc, attribute(timing[3], "related_pin"), table[1].split("_")[0])
                tables[key] = (index, len(values))
    return tables


def check_early_model(corner, late, early, problems):
    """The early model differs from the late one only in its clock to output and slew, and is never later."""
    group = f"{corner} early model"
    late_cell, early_cell = groups(late[3], "cell")[0], groups(early[3], "cell")[0]
    if early_cell[2] != late_cell[2]:
        problems.fail(group, f"{corner} early model has cell {early_cell[2]}, not {late_cell[2]}")
    if early[2] == late[2]:
        problems.fail(group, f"{corner} early model has the late model's library name {late[2][0]}")
    late_rest, early_rest = without_outputs(late_cell[3]), without_outputs(early_cell[3])
    if late_rest != early_rest:
        late_items = {repr(item) for item in late_rest}
        differing = [item for item in early_rest if repr(item) not in late_items]
        names = sorted({item[2][0] if item[0] == "group" and item[2] else item[1] for item in differing})
        problems.fail(group, f"{corner} early model differs from the late one apart from clock to output, "
                      f"at {', '.join(names[:5]) or 'items the late model has alone'}")
    late_tables, early_tables = output_tables(late), output_tables(early)
    if set(late_tables) != set(early_tables):
        problems.fail(group, f"{corner} early model has other clock to output tables than the late one")
    for key in sorted(set(late_tables) & set(early_tables)):
        (late_loads, late_values), (early_loads, early_values) = late_tables[key], early_tables[key]
        if late_loads != early_loads or len(late_values) != len(early_values):
            problems.fail(group, f"{corner} early model {key[0]} {key[2]} has other loads than the late model")
            continue
        # A cell's output slew need not grow with its input slew, so the earliest
        # path's slew can end slightly above the late one.
        if key[2] not in ("cell_rise", "cell_fall"):
            continue
        for load, late_value, early_value in zip(late_loads, late_values, early_values):
            if early_value > late_value + 0.001:
                problems.fail(group, f"{corner} early model {key[0]} {key[2]} at {load:g} fF: {early_value:.1f} ps "
                              f"above the late model's {late_value:.1f} ps")


def wrapper_verilog(cell, pins, top):
    ports = {}
    for name, (direction, _) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    declarations = []
    for base, (direction, indices) in sorted(ports.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(ports))
    return (
        f"module {top} ({', '.join(sorted(ports))});\n"
        + "\n".join(declarations)
        + f"\n  {cell} u_block (\n    {connections}\n  );\nendmodule\n"
    )


def read_arcs(path, problems, side):
    """Arcs by port, arc, clock, transition and input slew (None for outputs)."""
    arcs = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        problems.fail("arcs", f"{side} arcs: {error}")
        return None
    if not lines or lines[0].split("\t") != ["port", "arc", "clock", "transition", "slew", "ps"]:
        problems.fail("arcs", f"{side} arcs: {path} has no arc table header")
        return None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            port, arc, clock, transition, slew, value = fields
            slew = None if slew == "-" else float(slew)
            arcs[(port, arc, clock, transition, slew)] = None if value == "none" else float(value)
        except ValueError:
            problems.fail("arcs", f"{side} arcs: {path}:{number} cannot be parsed: {line}")
    return arcs


def read_driver(path, problems):
    """The port driver of the flat session and the transitions on its input."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        problems.fail("arcs", f"driver: {error}")
        return None
    name, slews = None, {"table": set(), "between": set()}
    if not lines or lines[0].split("\t") != ["kind", "value"]:
        problems.fail("arcs", f"driver: {path} has no kind and value header")
        return None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            kind, value = fields
            if kind == "driver":
                name = value
            else:
                slews[kind].add(float(value))
        except (ValueError, KeyError):
            problems.fail("arcs", f"driver: {path}:{number} cannot be parsed: {line}")
            return None
    if name is None or len(slews["table"]) < 2 or not slews["between"]:
        problems.fail("arcs", f"driver: {path} names no driver or too few transitions")
        return None
    return name, slews["table"], slews["between"]


def port_clock(port):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, port):
            return clock
    return None


def port_group(port):
    match = re.match(r"(key|result|ring_in|ring_out|scan_in|scan_out|scan_en|core_rst_n|ring_rst_n)", port)
    group = match.group(1) if match else port
    return group if group in ("scan_en", "core_rst_n", "ring_rst_n") else group + "_*"


def run_model_session(args, environment, log):
    command = ["sta", "-no_splash", "-exit", str(args.root / "scripts/check_views_model.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=600)
    return result.returncode


def check_liberty(args, corner, problems):
    lib = args.views / f"acl_slice_{corner}.lib"
    early_lib = args.views / f"acl_slice_{corner}_early.lib"
    out = args.out
    models = {}
    for name, path in (("late", lib), ("early", early_lib)):
        try:
            library = read_liberty(path)
            cell, pins = model_pins(library)
            text = path.read_text()
        except (OSError, ValueError, IndexError) as error:
            problems.fail("liberty", f"{corner} {name} model {path} cannot be parsed: {error}")
            return
        if "written by make views" not in text.splitlines()[0]:
            problems.fail("liberty", f"{corner} {name} model {path} does not name its generator on its first line")
        if RUN_TEXT.search(text):
            problems.fail("liberty", f"{corner} {name} model {path} names a run path or a date")

        # The model's own arcs, before any timing.
        for port, (direction, arcs) in sorted(pins.items()):
            clock = port_clock(port)
            if clock is None:
                continue
            wanted = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
            for kind in wanted:
                if (clock, kind) not in arcs:
                    problems.fail(f"{corner} {name} model",
                                  f"{corner} {name} model has no {kind} arc {port} against {clock}")
        models[name] = (library, cell, pins)
    library, cell, pins = models["late"]
    check_early_model(corner, library, models["early"][0], problems)

    top = "slice_wrapper"
    wrapper = out / f"wrapper_{corner}.v"
    wrapper.write_text(wrapper_verilog(cell, pins, top))
    model_arcs = out / f"model_{corner}.tsv"
    libs = args.flat / f"libs_{corner}.txt"
    if not libs.is_file():
        problems.fail("liberty", f"no cell library list {libs} from the flat session")
        return
    environment = {
        "MODEL_LIB": str(lib.resolve()),
        "EARLY_LIB": str(early_lib.resolve()),
        "MACRO_LIB": args.macro_lib,
        "CELL_LIBS": " ".join(libs.read_text().split()),
        "WRAPPER": str(wrapper.resolve()),
        "WRAPPER_TOP": top,
        "VIEWS_SDC": " ".join(str(pathlib.Path(sdc).resolve()) for sdc in args.sdc),
        "ARCS": str(model_arcs.resolve()),
    }
    status = run_model_session(args, environment, out / f"model_{corner}.log")
    if status != 0:
        problems.fail("liberty", f"{corner} model session failed (see {out}/model_{corner}.log)")
        return

    flat = read_arcs(args.flat / f"flat_{corner}.tsv", problems, f"{corner} flat")
    model = read_arcs(model_arcs, problems, f"{corner} model")
    if flat is None or model is None:
        return

    # INPUT TABLES
    # Every measured input arc is a table against the transition at the pin,
    # and both sides are measured behind the port driver at the transitions
    # on its input that the tables were made from and between them.
    driver = read_driver(args.flat / f"driver_{corner}.tsv", problems)
    if driver is None:
        return
    name, table_slews, between_slews = driver
    tables = input_tables(library)
    measured = {}
    for (port, arc, clock, transition, slew), value in flat.items():
        if arc in INPUT_ARCS and value is not None:
            measured.setdefault((port, arc, clock, transition), set()).add(slew)
    for key, slews in sorted(measured.items()):
        port, arc, clock, transition = key
        group = f"{corner} {arc} tables"
        index, count = tables.get(key, (None, 0))
        if index is None or count != len(index):
            problems.fail(group, f"{corner} {arc} {port} {transition} against {clock} is no table against "
                          "the input transition in the model")
            continue
        if slews != table_slews | between_slews:
            problems.fail(group, f"{corner} {arc} {port} {transition} against {clock}: the flat block is "
                          f"measured at {sorted(slews)} ps, not at {sorted(table_slews | between_slews)} ps")

    # ARC BY ARC
    # Late arcs come from the late model and early arcs from the early model,
    # each against the flat block's paths of the same side.
    worst = {}
    compared = 0
    for key in sorted(set(flat) | set(model), key=lambda key: (*key[:4], key[4] or 0)):
        port, arc, clock, transition, slew = key
        flat_value, model_value = flat.get(key), model.get(key)
        group = f"{corner} {arc} {port_group(port)}"
        where = f"{transition} against {clock}"
        if slew is not None:
            group += " at table points" if slew in table_slews else " between them" if slew in between_slews \
                else " elsewhere"
            where += f" at {slew:g} ps"
        if arc not in COMPARED:
            problems.fail("arcs", f"{corner} unknown arc {arc} at {port}")
            continue
        required = port_clock(port) == clock and (
            (arc in INPUT_ARCS and not port.startswith(("key_ready", "result_", "ring_out_", "scan_out")))
            or (arc in OUTPUT_ARCS and port.startswith(("key_ready", "result_", "ring_out_", "scan_out"))))
        if flat_value is None and model_value is None:
            if required:
                problems.fail(group, f"{corner} {arc} {port} {where} missing on both sides")
            continue
        if key not in flat or flat_value is None:
            problems.fail(group, f"{corner} {arc} {port} {where} missing in the flat block")
            continue
        if key not in model or model_value is None:
            problems.fail(group, f"{corner} {arc} {port} {where} missing in the model")
            continue
        compared += 1
        difference = model_value - flat_value
        limit = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(flat_value))
        if group not in worst or abs(difference) / limit > worst[group][0]:
            worst[group] = (abs(difference) / limit, difference, limit, port, transition, slew, flat_value, model_value)
        if abs(difference) > limit:
            problems.fail(group, f"{corner} {arc} {port} {where}: model {model_value:.1f} ps, "
                          f"flat {flat_value:.1f} ps, off by {difference:+.1f} ps against {limit:.1f} ps")

    print(f"VIEWS CHECK {corner}: {compared} arcs compared, inputs behind {name} with "
          f"{', '.join(f'{slew:g}' for slew in sorted(table_slews))} ps at its input for the tables and "
          f"{', '.join(f'{slew:g}' for slew in sorted(between_slews))} ps between them")
    for group, (_, difference, limit, port, transition, slew, flat_value, model_value) in sorted(worst.items()):
        edge = "" if slew is None else f" {slew:g} ps"
        print(f"  {group:62s} worst {difference:+7.2f} ps (limit {limit:5.2f}) at {port} {transition}{edge}: "
              f"flat {flat_value:8.2f}, model {model_value:8.2f}")


# PIN CAPACITANCE
# Every data and scan input drives one buffer at its pin, so a model pin above
# this figure carries a port wire. The clock pins are reported alone.
PIN_CAP_LIMIT_FF = 5.0
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_RANGES = ("capacitance_range", "rise_capacitance_range", "fall_capacitance_range")
CAPACITANCE_UNITS_FF = {"ff": 1.0, "pf": 1000.0}


def capacitance_unit(library):
    for item in library[3]:
        if item[0] == "complex" and item[1] == "capacitive_load_unit":
            if len(item[2]) != 2 or item[2][1].lower() not in CAPACITANCE_UNITS_FF:
                raise ValueError(f"capacitive_load_unit {', '.join(item[2])} is in neither fF nor pF")
            return float(item[2][0]) * CAPACITANCE_UNITS_FF[item[2][1].lower()]
    raise ValueError("no capacitive_load_unit")


def largest_capacitance(body, unit):
    """The largest of the capacitances that a pin or bus group states, in fF, or None."""
    values = []
    for item in body:
        if item[0] == "attribute" and item[1] in CAPACITANCES:
            values.append(float(item[2]))
        elif item[0] == "complex" and item[1] in CAPACITANCE_RANGES:
            values.extend(float(value) for value in item[2])
    return max(values) * unit if values else None


def pin_capacitances(library):
    """Pins of the model's one cell: direction and largest capacitance in fF, None where Liberty gives none.
    A bus member takes the bus's direction and capacitance unless it states its own."""
    unit = capacitance_unit(library)
    default = attribute(library[3], "default_input_pin_cap")
    default = None if default is None else float(default) * unit
    cells = groups(library[3], "cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    pins = {}

    def add(group, direction, capacitance):
        own = largest_capacitance(group[3], unit)
        for name in group[2]:
            pins[name] = (attribute(group[3], "direction") or direction,
                          own if own is not None else capacitance if capacitance is not None else default)

    for pin in groups(cells[0][3], "pin"):
        add(pin, None, None)
    for bus in groups(cells[0][3], "bus") + groups(cells[0][3], "bundle"):
        members = groups(bus[3], "pin")
        if not members:
            add(bus, None, None)
        for pin in members:
            add(pin, attribute(bus[3], "direction"), largest_capacitance(bus[3], unit))
    return pins


def check_pin_capacitance(args, problems):
    group = "pin capacitance"
    figures = {}
    models = []
    for corner in args.corners:
        for ending, kind in (("", corner), ("_early", f"{corner} early")):
            path = args.views / f"acl_slice_{corner}{ending}.lib"
            try:
                pins = pin_capacitances(read_liberty(path))
            except (OSError, ValueError, IndexError) as error:
                problems.fail(group, f"pin capacitance: {kind} model {path} cannot be parsed: {error}")
                continue
            models.append(kind)
            for name, (direction, capacitance) in sorted(pins.items()):
                if direction is None:
                    problems.fail(group, f"pin capacitance: {name} has no direction in the {kind} model")
                elif direction not in ("input", "inout"):
                    continue
                elif capacitance is None:
                    problems.fail(group, f"pin capacitance: {name} has no capacitance in the {kind} model")
                else:
                    figures.setdefault(name, []).append((capacitance, kind))
    if not figures:
        problems.fail(group, "pin capacitance: no input pin in any model")
        return

    worst = {}
    def bit_order(item):
        match = re.fullmatch(r"(.*)\[(\d+)\]", item[0])
        return (match.group(1), int(match.group(2))) if match else (item[0], -1)

    for name, values in sorted(figures.items(), key=bit_order):
        missing = [kind for kind in models if kind not in {model for _, model in values}]
        if missing:
            problems.fail(group, f"pin capacitance: {name} is no input of the {' and '.join(missing)} model")
        capacitance, kind = max(values, key=lambda value: value[0])
        over = [model for value, model in values if value > PIN_CAP_LIMIT_FF]
        if name not in CLOCK_PORTS and over:
            problems.fail(group, f"pin capacitance {name}: {capacitance:.2f} fF in the {kind} model, "
                          f"over {PIN_CAP_LIMIT_FF:g} fF in {len(over)} of {len(models)} models", limit=1000)
        base = re.sub(r"\[\d+\]$", "", name)
        entry = worst.setdefault(base, {"pins": 0, "over": 0, "worst": None})
        entry["pins"] += 1
        entry["over"] += bool(over)
        if entry["worst"] is None or capacitance > entry["worst"][0]:
            entry["worst"] = (capacitance, name, kind)

    print(f"VIEWS CHECK pin capacitance: at most {PIN_CAP_LIMIT_FF:g} fF on every input but "
          f"{' and '.join(sorted(CLOCK_PORTS))}, worst of the {', '.join(models)} models")
    for base, entry in sorted(worst.items(), key=lambda item: (item[0] in CLOCK_PORTS, item[0])):
        capacitance, name, kind = entry["worst"]
        verdict = "clock, not judged" if base in CLOCK_PORTS else f"{entry['over']} of {entry['pins']} pins over"
        print(f"  {base:16s} {capacitance:7.2f} fF at {name:18s} ({kind}), {verdict}")


# ABSTRACT
def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None, "class": None}
    pin = port = layer = None
    section = None
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "CLASS" and section is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "ports": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            port = []
            pin["ports"].append(port)
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obs"].setdefault(layer, [])
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if len(rect) != 4 or rect[0] >= rect[2] or rect[1] >= rect[3]:
                raise ValueError(f"line {number}: bad rectangle {line}")
            if section == "obs":
                macro["obs"][layer].append(rect)
            elif port is not None:
                port.append((layer, rect))
            else:
                raise ValueError(f"line {number}: rectangle outside a port")
        elif words[0] == "END" and len(words) > 1 and pin is not None and section == "pin":
            section = None
            pin = port = None
    return macro


def union_area(rects):
    """Area of the union of rectangles, slab by slab."""
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for low, high in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] < high and rect[3] > low)
        covered, reach = 0, None
        for start, end in spans:
            if reach is None or start > reach:
                covered += end - start
                reach = end
            elif end > reach:
                covered += end - reach
                reach = end
        area += covered * (high - low)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_abstract(args, problems):
    lef = args.views / "acl_slice.lef"
    try:
        text = lef.read_text()
        macro = read_lef(lef)
    except (OSError, ValueError, IndexError) as error:
        problems.fail("abstract", f"abstract {lef} cannot be parsed: {error}")
        return
    if not text.startswith("# ") or "write_views.tcl" not in text.splitlines()[0]:
        problems.fail("abstract", "abstract does not name its generator on its first line")
    if RUN_TEXT.search(text):
        problems.fail("abstract", "abstract names a run path or a date")

    # Database pins, as the flat session wrote them.
    die = None
    database = {}
    for line in (args.flat / "pins.tsv").read_text().splitlines()[1:]:
        name, direction, use, shape, layer, *corners = line.split("\t")
        rect = tuple(round(float(value) * 1000) for value in corners)
        if name == "die":
            die = rect
            continue
        entry = database.setdefault(name, {"direction": direction, "use": use, "shapes": {}})
        entry["shapes"].setdefault(shape, set()).add((layer, rect))
    if die is None or die[:2] != (0, 0):
        problems.fail("abstract", "the database dump has no die at the origin")
        return

    if macro.get("name") != "acl_slice" or macro["class"] != "BLOCK":
        problems.fail("abstract", f"abstract is {macro.get('name')} of class {macro['class']}, not block acl_slice")
    if macro["size"] is None or tuple(round(value * 1000) for value in macro["size"]) != die[2:]:
        problems.fail("abstract", f"abstract size {macro['size']} is not the die {die}")

    sides = {}
    for name, entry in sorted(database.items()):
        pin = macro["pins"].get(name)
        if pin is None:
            problems.fail("abstract", f"abstract has no pin {name}")
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}[entry["direction"]]
        use = {"POWER": "POWER", "GROUND": "GROUND"}.get(entry["use"], "CLOCK" if name in CLOCK_PORTS else "SIGNAL")
        if pin["direction"] != direction or pin["use"] != use:
            problems.fail("abstract", f"pin {name} is {pin['direction']} {pin['use']}, not {direction} {use}")
        wanted = sorted(sorted(shape) for shape in entry["shapes"].values())
        written = sorted(sorted(port) for port in pin["ports"])
        if entry["use"] in ("POWER", "GROUND"):
            if written != wanted:
                problems.fail("abstract", f"supply pin {name}: {len(written)} ports, not the {len(wanted)} bump pins "
                              "of the database with their shapes")
            layers = {layer for port in pin["ports"] for layer, _ in port}
            if len(pin["ports"]) != BUMP_PINS or layers != {"M9"}:
                problems.fail("abstract", f"supply pin {name} has {len(pin['ports'])} ports on {sorted(layers)}, "
                              f"not {BUMP_PINS} on M9")
            sides.setdefault(f"{name} bumps on M9", 0)
            sides[f"{name} bumps on M9"] += len(pin["ports"])
            continue
        if sorted(set().union(*map(set, written))) != sorted(set().union(*map(set, wanted))):
            problems.fail("abstract", f"pin {name} has other shapes than in the database")
        for pattern, side in SIDES:
            if re.fullmatch(pattern, name):
                break
        else:
            side = None
        edges = set()
        for port in pin["ports"]:
            for layer, (x1, y1, x2, y2) in port:
                if x1 == 0:
                    edges.add("west")
                if x2 == die[2]:
                    edges.add("east")
                if y1 == 0:
                    edges.add("south")
                if y2 == die[3]:
                    edges.add("north")
        if side is None or edges != {side}:
            problems.fail("abstract", f"pin {name} lies on {sorted(edges) or 'no edge'}, not on the {side} edge")
        key = f"{side} " + " ".join(sorted({layer for port in pin["ports"] for layer, _ in port}))
        sides[key] = sides.get(key, 0) + 1
    for name in sorted(set(macro["pins"]) - set(database)):
        problems.fail("abstract", f"abstract pin {name} is not in the database")

    # Obstructions keep the chip off every routing layer but at the pins.
    die_area = die[2] * die[3]
    for layer in ROUTING_LAYERS:
        rects = macro["obs"].get(layer)
        if not rects:
            problems.fail("abstract", f"abstract has no obstruction on {layer}")
            continue
        pin_rects = [rect for pin in macro["pins"].values() for port in pin["ports"]
                     for pin_layer, rect in port if pin_layer == layer]
        for rect in rects:
            if not (0 <= rect[0] and 0 <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]):
                problems.fail("abstract", f"obstruction {rect} on {layer} leaves the die")
            if any(overlaps(rect, pin_rect) for pin_rect in pin_rects):
                problems.fail("abstract", f"obstruction {rect} on {layer} covers a pin")
        reach = round(PIN_REACH_UM * 1000)
        near_pins = [(max(0, x1 - reach), max(0, y1 - reach), min(die[2], x2 + reach), min(die[3], y2 + reach))
                     for x1, y1, x2, y2 in pin_rects]
        if union_area(rects + near_pins) != die_area:
            problems.fail("abstract", f"obstructions on {layer} leave the die open away from the pins")
        sides[f"obstruction {layer}"] = len(rects)
    for layer in sorted(set(macro["obs"]) - set(ROUTING_LAYERS)):
        problems.fail("abstract", f"abstract obstructs {layer}, which is no routing layer of the block")

    print("VIEWS CHECK abstract: " + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))


# HAND-OFF CONSTRAINTS
def check_constraints(args, problems):
    netlist = args.views / "acl_slice.v"
    for corner in args.corners:
        for mode in args.modes:
            sdc = args.views / f"acl_slice_{mode}_{corner}.sdc"
            before = problems.count
            if not sdc.is_file():
                problems.fail("constraints", f"no hand-off constraints {sdc}")
                continue
            text = sdc.read_text()
            if not text.startswith("# ") or "write_handoff_sdc.py" not in text.splitlines()[0]:
                problems.fail("constraints", f"{sdc} does not name its generator on its first line")
            if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$", text):
                problems.fail("constraints", f"{sdc} still needs the sign-off helper")
            libs = args.flat / f"libs_{corner}.txt"
            if not libs.is_file():
                problems.fail("constraints", f"no cell library list {libs} from the flat session")
                continue
            if not netlist.is_file():
                problems.fail("constraints", f"no hand-off netlist {netlist}")
                continue
            # The constraints name the block's scan flops and SRAM pins, so
            # they are read on the hand-off netlist.
            environment = {
                "NETLIST": str(netlist.resolve()),
                "MACRO_LIB": args.macro_lib,
                "CELL_LIBS": " ".join(libs.read_text().split()),
                "HANDOFF_SDC": str(sdc.resolve()),
            }
            log = args.out / f"constraints_{mode}_{corner}.log"
            status = run_model_session(args, environment, log)
            # Only what the constraints bring counts, not the libraries' own warnings.
            text = log.read_text()
            start = text.find("VIEWS CHECK reading")
            messages = [line for line in text[max(start, 0):].splitlines()
                        if re.match(r"\s*\[?(Warning|Error|WARNING|ERROR)", line)]
            if start < 0:
                messages.append("the session stopped before the constraints")
            if status != 0 or messages:
                problems.fail("constraints", f"{sdc} does not read cleanly: {messages[:1] or 'exit ' + str(status)}")
            if problems.count == before:
                print(f"VIEWS CHECK constraints {mode} {corner}: read without the sign-off helper")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--flat", type=pathlib.Path, help="folder of the flat sessions' tables")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", nargs="+", help="the constraints the views were written from")
    parser.add_argument("--macro-lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--parts", nargs="+", default=["pin_capacitance", "liberty", "abstract", "constraints"],
                        choices=["pin_capacitance", "liberty", "abstract", "constraints"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    args = parser.parse_args()
    if set(args.parts) - {"pin_capacitance"} and not (args.flat and args.sdc and args.macro_lib):
        parser.error("the liberty, abstract and constraints parts need --flat, --sdc and --macro-lib")
    args.root = pathlib.Path(__file__).resolve().parent.parent
    args.out.mkdir(parents=True, exist_ok=True)

    problems = Problems()
    if "pin_capacitance" in args.parts:
        check_pin_capacitance(args, problems)
    if "liberty" in args.parts:
        for corner in args.corners:
            check_liberty(args, corner, problems)
    if "abstract" in args.parts:
        check_abstract(args, problems)
    if "constraints" in args.parts:
        check_constraints(args, problems)

    if problems.count:
        print(f"VIEWS CHECK FAIL: {problems.count} problems in {' '.join(args.parts)} at {' '.join(args.corners)}")
        sys.exit(1)
    print(f"VIEWS CHECK PASS: {' '.join(args.parts)} at {' '.join(args.corners)}")


if __name__ == "__main__":
    main()
