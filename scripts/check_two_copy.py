import argparse
import pathlib
import re
import sys

from two_copy_netlist import HOPS

HEADER = ["group", "port", "check", "slack_ps", "startpoint", "endpoint", "pin_slew_ps"]
GROUPS = {
    "ring_hop": ("ring_clk", r"u_slice_b/ring_in_\w+(\[\d+\])?"),
    "key_ready": ("core_clk", r"u_slice_[ab]/key_ready"),
    "result": ("core_clk", r"u_slice_[ab]/result_\w+(\[\d+\])?"),
}
CHECKS = ("setup", "hold")
VIEWS = ("flat", "model")
# The chip's early and late derates, which the top registers' annotated clock
# buffer must take like any cell arc.
DERATES = {"min": 0.95, "max": 1.05}


class Problems:
    def __init__(self):
        self.count = 0

    def fail(self, text):
        self.count += 1
        print(f"FAIL {text}")


def read_meta(path, problems):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        problems.fail(f"{path}: {error}")
        return None
    if not lines or lines[0] != "key\tvalue":
        problems.fail(f"{path} has no key and value header")
        return None
    meta = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            problems.fail(f"{path}:{number} cannot be parsed: {line}")
            continue
        meta[fields[0]] = fields[1]
    return meta


def read_slacks(path, view, problems, slews):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        problems.fail(f"{path}: {error}")
        return None
    if not lines or lines[0].split("\t") != HEADER:
        problems.fail(f"{path} has no slack table header")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            problems.fail(f"{path}:{number} cannot be parsed: {line}")
            continue
        group, port, check, slack, start, end, slew = fields
        if group not in GROUPS or check not in CHECKS or not re.fullmatch(GROUPS[group][1], port):
            problems.fail(f"{path}:{number} is no port of the two-copy top: {line}")
            continue
        if (group, port, check) in rows:
            problems.fail(f"{path}:{number} repeats {port} {check}")
            continue
        if slack == "none":
            rows[(group, port, check)] = None
            continue
        try:
            value = float(slack)
            edge = None if slew == "-" else float(slew)
        except ValueError:
            problems.fail(f"{path}:{number} cannot be parsed: {line}")
            continue
        # A path must leave the launching copy and end past the port. In the
        # model session it starts at the copy's clock pin.
        clock = GROUPS[group][0]
        if group == "ring_hop":
            crosses = start.startswith("u_slice_a/") and end.startswith("u_slice_b/")
            if view == "model":
                crosses = crosses and start == f"u_slice_a/{clock}" and end == port
        else:
            copy = port.split("/")[0]
            capture = "capture_" + copy[-1] + "_"
            crosses = start.startswith(copy + "/") and end.startswith(capture) and end.endswith("/D")
            if view == "model":
                crosses = crosses and start == f"{copy}/{clock}"
        if not crosses:
            problems.fail(f"{path}:{number} {port} {check} runs from {start} to {end}, not across the copy's port")
            continue
        rows[(group, port, check)] = value
        if edge is not None:
            slews[(group, port, check)] = edge
    return rows


HOP_HEADER = ["port", "driver", "pin_cap_ff", "wire_cap_ff", "total_cap_ff", "driver_slew_ps", "load", "load_slew_ps",
              "a_driver", "a_pin_cap_ff", "a_wire_cap_ff", "a_total_cap_ff", "a_driver_slew_ps"]
NUMERIC = [key for key in HOP_HEADER if key.endswith(("_ff", "_ps"))]


def read_hop(path, problems):
    """Ring hop nets by B's port: capacitance and slews, as floats where numeric."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        problems.fail(f"{path}: {error}")
        return None
    if not lines or lines[0].split("\t") != HOP_HEADER:
        problems.fail(f"{path} has no ring hop header")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        fields = dict(zip(HOP_HEADER, values))
        try:
            if len(values) != len(HOP_HEADER):
                raise ValueError
            for key in NUMERIC:
                fields[key] = float(fields[key])
        except (KeyError, ValueError):
            problems.fail(f"{path}:{number} cannot be parsed: {line}")
            continue
        rows[fields["port"]] = fields
    if len(rows) != 34:
        problems.fail(f"{path} has {len(rows)} ring hop nets, not 34")
        return None
    return rows


def report_hop(args, corner, problems):
    """The load and edges at the ring hop, for the record."""
    flat = read_hop(args.dir / f"flat_{corner}.hop.tsv", problems)
    model = read_hop(args.dir / f"model_{corner}.hop.tsv", problems)
    if flat is None or model is None:
        return
    if set(flat) != set(model):
        problems.fail(f"{corner}: the sessions list different ring hop nets")
        return

    # The model's ring outputs carry no capacitance, so the model session's
    # load on them is all outside copy A.
    slew = max(flat.values(), key=lambda row: row["load_slew_ps"])
    edge = max(model.values(), key=lambda row: row["load_slew_ps"])
    total = max(flat.values(), key=lambda row: row["a_total_cap_ff"])
    outside = max(model.values(), key=lambda row: row["a_total_cap_ff"])
    pin = max(model.values(), key=lambda row: row["pin_cap_ff"])
    own = max(flat, key=lambda port: flat[port]["a_total_cap_ff"] - model[port]["a_total_cap_ff"])
    print(f"TWO COPY CHECK {corner}: ring hop, worst slew at B's first gates (flat) {slew['load_slew_ps']:.1f} ps "
          f"at {slew['load']} ({slew['port']}), driven by {slew['driver']} with {slew['driver_slew_ps']:.1f} ps, "
          f"at B's model pins {edge['load_slew_ps']:.1f} ps ({edge['port']}); "
          f"A's drivers see up to {total['a_total_cap_ff']:.2f} fF ({total['port']}), of which outside A "
          f"{model[total['port']]['a_total_cap_ff']:.2f} fF, and up to {outside['a_total_cap_ff']:.2f} fF outside A "
          f"({outside['port']}); B's pins up to {pin['pin_cap_ff']:.2f} fF ({pin['port']}), "
          f"A's own port wire up to {flat[own]['a_total_cap_ff'] - model[own]['a_total_cap_ff']:.2f} fF ({own}) "
          "(not compared)")


def check_top(args, problems):
    """The top netlist in the folder has the ring hop that the check is asked for."""
    path = args.dir / "two_copy_top.v"
    try:
        text = path.read_text()
    except OSError as error:
        problems.fail(f"{path}: {error}")
        return
    cell = HOPS[args.hop]
    buffers = {name: len(re.findall(rf"^\s*{name} u_ring_buffer_", text, re.M)) for name in HOPS.values() if name}
    wanted = {name: 34 if name == cell else 0 for name in buffers}
    if buffers != wanted:
        found = ", ".join(f"{count} {name}" for name, count in buffers.items()) or "none"
        problems.fail(f"{path} has ring hop buffers {found}, not those of the {args.hop} hop")
        return
    print(f"TWO COPY CHECK {args.hop} hop: " + (f"a {cell} at each of B's 34 ring inputs" if cell
                                                 else "A's ring_out_* wired straight to B's ring_in_*"))


def check_corner(args, corner, problems, summary):
    tables = {}
    metas = {}
    slews = {}
    for view in VIEWS:
        metas[view] = read_meta(args.dir / f"{view}_{corner}.meta.tsv", problems)
        tables[view] = read_slacks(args.dir / f"{view}_{corner}.tsv", view, problems, slews)
    if any(value is None for value in list(tables.values()) + list(metas.values())):
        return

    # SESSIONS
    for view in VIEWS:
        meta = metas[view]
        if meta.get("view") != view or meta.get("corner") != corner:
            problems.fail(f"{corner} {view}: the session was run as {meta.get('view')} at {meta.get('corner')}")
        for key in ("unannotated_drivers", "partially_unannotated_drivers"):
            if meta.get(key) != "0":
                problems.fail(f"{corner} {view}: {meta.get(key, 'no count of')} {key.replace('_', ' ')}")
    for view in VIEWS:
        meta = metas[view]
        try:
            leaf = float(meta["top_clock_leaf_ps"])
            for side, derate in DERATES.items():
                arrival = float(meta[f"top_clock_arrival_{side}_ps"])
                if abs(arrival - derate * leaf) > 1.0:
                    problems.fail(f"{corner} {view}: the top registers' clock arrives at {arrival:.2f} ps ({side}), "
                                  f"not {derate} x {leaf:.1f} ps")
        except (KeyError, ValueError) as error:
            problems.fail(f"{corner} {view}: no top register clock figures ({error})")
    if metas["flat"].get("top_clock_leaf_ps") != metas["model"].get("top_clock_leaf_ps"):
        problems.fail(f"{corner}: the top registers' clock differs between the sessions")
    try:
        inside = {check: float(metas["flat"][f"inside_a_{check}_ps"]) for check in CHECKS}
        print(f"TWO COPY CHECK {corner}: inside copy A, flat, worst setup {inside['setup']:.2f} ps "
              f"and hold {inside['hold']:.2f} ps (not compared)")
    except (KeyError, ValueError) as error:
        problems.fail(f"{corner} flat: no worst checks inside copy A ({error})")

    report_hop(args, corner, problems)

    # PORTS
    flat, model = tables["flat"], tables["model"]
    for key in sorted(set(flat) | set(model)):
        for view in VIEWS:
            if key not in tables[view]:
                problems.fail(f"{corner} {key[2]} {key[1]}: no row in the {view} session")
    for group in GROUPS:
        for check in CHECKS:
            if not any(key[0] == group and key[2] == check for key in flat):
                problems.fail(f"{corner} {check} {group}: no port in the flat session")
    for group, port in sorted({key[:2] for key in set(flat) | set(model)}):
        for check in CHECKS:
            if (group, port, check) not in flat and (group, port, check) not in model:
                problems.fail(f"{corner} {check} {port}: no row in either session")

    compared = 0
    for key in sorted(set(flat) & set(model)):
        group, port, check = key
        flat_value, model_value = flat[key], model[key]
        missing = [view for view in VIEWS if tables[view][key] is None]
        if missing:
            problems.fail(f"{corner} {check} {group} {port}: no path in the {' and '.join(missing)} session")
            continue
        compared += 1
        difference = model_value - flat_value
        limit = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(flat_value))
        line = (f"{corner} {check} {group} {port}: flat {flat_value:.2f} ps, model {model_value:.2f} ps, "
                f"off by {difference:+.2f} ps against {limit:.2f}")
        if key in slews:
            line += f", {slews[key]:.0f} ps edge at the model's pin"
        if abs(difference) > limit:
            problems.fail(line)
        else:
            print(f"PASS {line}")
        entry = summary.setdefault((corner, group, check), {"flat": None, "model": None, "worst": None})
        for view, value in (("flat", flat_value), ("model", model_value)):
            if entry[view] is None or value < entry[view][0]:
                entry[view] = (value, port)
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
            entry["worst"] = (difference, port, limit)
    print(f"TWO COPY CHECK {corner}: {compared} port checks compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--hop", choices=HOPS, required=True, help="ring hop of the top in the folder")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    args = parser.parse_args()

    problems = Problems()
    summary = {}
    check_top(args, problems)
    for corner in args.corners:
        check_corner(args, corner, problems, summary)

    # WORST PER GROUP
    print(f"{'corner':7s} {'check':6s} {'group':10s} {'flat ps':>9s} {'model ps':>9s} {'worst difference':>17s}  port")
    for (corner, group, check), entry in summary.items():
        difference, port, limit = entry["worst"]
        print(f"{corner:7s} {check:6s} {group:10s} {entry['flat'][0]:9.2f} {entry['model'][0]:9.2f} "
              f"{difference:+10.2f} ({limit:4.1f})  {port}")
    for corner in args.corners:
        worst = [entry["worst"] for (entry_corner, _, _), entry in summary.items() if entry_corner == corner]
        if worst:
            difference, port, _ = max(worst, key=lambda item: abs(item[0]))
            print(f"TWO COPY CHECK {corner}: worst difference {difference:+.2f} ps at {port}")

    if problems.count:
        print(f"TWO COPY CHECK FAIL: {args.hop} hop, {problems.count} problems at {' '.join(args.corners)}")
        sys.exit(1)
    print(f"TWO COPY CHECK PASS: {args.hop} hop, flat and model agree at every port at {' '.join(args.corners)}")


if __name__ == "__main__":
    main()
