import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

LABEL = "IR REPORT"
RAILS = [("VDD", False), ("VSS", True)]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TILE_UM = 5.0
SPOTS = 5
SPACING_UM = 30.0
RADIUS_UM = 10.0
MAX_PNG_BYTES = 150 * 1024


class ReportError(Exception):
    pass


def fail(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    return path


# SIGN-OFF RUN
def solver_log(path):
    with open(require(path)) as handle:
        text = handle.read()
    values = {}
    for key, title, unit in (("supply", "Supply voltage", "V"), ("worst", "Worstcase IR drop", "V"),
                             ("power", "Total power", "W")):
        match = re.search(rf"^{title}\s*:\s*(\S+)\s*{unit}$", text, re.M)
        if match is None:
            raise ReportError(f"no '{title}' line in {path}")
        try:
            values[key] = float(match.group(1))
        except ValueError:
            raise ReportError(f"unparsed line in {path}: {match.group(0)}") from None
    return values


# instances.tsv holds each macro's Liberty power, and the run adds the
# configuration's power.macro_mw to every instance of that macro, so the same
# is added here.
def macro_additions(config):
    try:
        with open(require(config), "rb") as handle:
            settings = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{config}: {error}") from None
    additions = settings.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in additions.values()):
        raise ReportError(f"{config}: power.macro_mw holds a value that is not a number")
    return {cell: 1e-3 * value for cell, value in additions.items()}


def instance_power(path, additions):
    power = {}
    with open(require(path), newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            raise ReportError(f"{path} has the columns {header}, not {POWER_COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(POWER_COLUMNS):
                raise ReportError(f"{path} line {number} has {len(row)} fields, not {len(POWER_COLUMNS)}")
            try:
                watts = [float(value) for value in row[2:]]
            except ValueError:
                raise ReportError(f"unparsed line {number} of {path}: {' '.join(row)}") from None
            if not all(map(math.isfinite, watts)):
                raise ReportError(f"unparsed line {number} of {path}: {' '.join(row)}")
            power[row[0]] = (row[1], watts[3] + additions.get(row[1], 0.0))
    if not power:
        raise ReportError(f"no instance in {path}")
    return power


def run_record(folder, odb):
    path = require(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        die_um2 = float(figures["die_area_um2"]) if "die_area_um2" in figures else None
        notes = report["checks"]["power"].get("notes", [])
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path} holds no power figure or inputs ({error})") from None
    window = next((note for note in notes if note.startswith("activity is counted")), None)
    if window is None:
        raise ReportError(f"{path} does not say over which window the power was counted")
    digest = None
    if odb:
        with open(require(odb), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:12]
        if not any(name.endswith(".odb") and value.startswith(digest) for name, value in inputs.items()):
            raise ReportError(f"the run in {folder} was not made on {odb} (sha256 {digest})")
    return power_mw, die_um2, window, report.get("verdict"), digest


# HOT SPOTS
def kind(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM " + re.sub(r"\.u_sram\.u_ram$", "", name)
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(clkbuf|clkload|delaybuf)", name) or "clock_buffer" in name:
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^_\d+_$", name):
        return "logic gates"
    if re.match(r"^(DFF|SDF|ASYNC_DFF)", cell):
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"\[\d+\]$", "", group)
        return f"{group} registers"
    if re.match(r"^(place|wire|load_slew|rebuffer|split|max_)", name):
        return "repair buffers"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    return "other cells"


def hot_spots(nodes):
    tiles = {}
    for node in nodes:
        key = (int(node[1] // TILE_UM), int(node[2] // TILE_UM))
        if key not in tiles or node[3] > tiles[key][3]:
            tiles[key] = node
    spots = []
    for node in sorted(tiles.values(), key=lambda item: -item[3]):
        if all(math.hypot(node[1] - spot[1], node[2] - spot[2]) >= SPACING_UM for spot in spots):
            spots.append(node)
        if len(spots) == SPOTS:
            break
    return spots


def around(spot, nodes, power):
    groups = {}
    total = 0.0
    count = 0
    for name, x, y, _ in nodes:
        if math.hypot(x - spot[1], y - spot[2]) > RADIUS_UM:
            continue
        cell, watts = power[name]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or watts <= 0.0:
            continue
        count += 1
        total += watts
        label = kind(name, cell)
        entry = groups.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += watts
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    return count, total, ranked


# TABLES
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="static IR drop at a multiple of the virus load")
    parser.add_argument("--signoff", default="build/signoff/full", help="folder of a full sign-off run")
    parser.add_argument("--odb", help="database that the run must have been made on")
    parser.add_argument("--config", default="signoff/acl_slice.toml", help="the run's sign-off configuration")
    parser.add_argument("--out", default="build/handoff/ir")
    parser.add_argument("--png", help="path of each map, with {net} for the rail; default OUT/ir_virus125_{net}.png")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--die-um2", type=float, help="die area, for a run without the placement check")
    arguments = parser.parse_args()
    png_pattern = arguments.png or os.path.join(arguments.out, "ir_virus125_{net}.png")
    if "{net}" not in png_pattern:
        fail(f"the map path {png_pattern} has no {{net}}")

    # INPUTS
    try:
        power_mw, die_um2, window, verdict, digest = run_record(arguments.signoff, arguments.odb)
        additions = macro_additions(arguments.config)
        power = instance_power(os.path.join(arguments.signoff, "power", "instances.tsv"), additions)
        rails = {}
        for net, ground in RAILS:
            log = solver_log(os.path.join(arguments.signoff, "ir", f"{net}.log"))
            csv_path = os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv")
            nodes = ir_map.read_nodes(require(csv_path), log["supply"], ground)
            rails[net] = (log, nodes, csv_path)
    except (ReportError, ir_map.MapError, OSError) as error:
        fail(str(error))

    # The map must agree with the solver's own worst drop, to within its
    # three printed digits.
    for net, (log, nodes, csv_path) in rails.items():
        worst = max(node[3] for node in nodes)
        if abs(worst - log["worst"]) > 0.006 * log["worst"] + 1e-6:
            fail(f"{net}: worst drop {worst * 1e3:.3f} mV in {csv_path}, {log['worst'] * 1e3:.3f} mV in its log")
        missing = [node[0] for node in nodes if node[0] not in power]
        if missing:
            fail(f"{len(missing)} instances of {csv_path} are not in instances.tsv, first {missing[0]}")
    supply = rails["VDD"][0]["supply"]
    if supply <= 0.0:
        fail(f"VDD was solved at {supply} V")
    limit_mv = supply * arguments.limit_pct * 10.0
    factor = arguments.factor
    os.makedirs(arguments.out, exist_ok=True)
    if os.path.dirname(png_pattern):
        os.makedirs(os.path.dirname(png_pattern), exist_ok=True)
    total_w = sum(watts for _, watts in power.values())
    if abs(total_w * 1e3 - power_mw) > 0.001 * power_mw:
        fail(f"the instances add up to {total_w * 1e3:.2f} mW with power.macro_mw, the run gives {power_mw:.2f} mW")
    die_um2 = arguments.die_um2 or die_um2
    if not die_um2:
        fail("the run gives no die_area_um2, so give --die-um2")
    mean_density = total_w / die_um2

    # WORST DROP
    lines = [f"Sign-off run {arguments.signoff} (verdict {verdict})"
             + (f" on the database with sha256 {digest}" if digest else "") + ".",
             f"Virus power {power_mw:.1f} mW, {window}.",
             f"The drops at {factor:g} times are the run's static drops multiplied by {factor:g}. The grid is a "
             "linear resistive network fed from fixed bump voltages, so every drop scales exactly with the load "
             "current.",
             ""]
    rows = []
    worst_scaled = {}
    for net, (log, nodes, _) in rails.items():
        place = max(nodes, key=lambda node: node[3])
        drop = place[3] * 1e3
        worst_scaled[net] = drop * factor
        rows.append([net, f"{drop:.2f}", f"{drop / (10 * supply):.2f}", f"{drop * factor:.2f}",
                     f"{drop * factor / (10 * supply):.2f}", f"{limit_mv:.1f}", f"{limit_mv - drop * factor:.2f}",
                     f"({place[1]:.1f}, {place[2]:.1f})", f"``{place[0]}``"])
    lines += simple_table(["rail", "1x mV", "1x %", f"{factor:g}x mV", f"{factor:g}x %", "limit mV", "margin mV",
                           "place (um)", "instance"], rows)

    # MAPS
    lines.append("")
    for net, (log, nodes, _) in rails.items():
        png = png_pattern.replace("{net}", net.lower())
        top = ir_map.draw(nodes, png, limit_mv, f"{arguments.limit_pct:g}%", f"{net} {factor:g}x", factor=factor)[1]
        size = os.path.getsize(png)
        if size > MAX_PNG_BYTES:
            fail(f"{png} takes {size // 1024} kB, more than {MAX_PNG_BYTES // 1024} kB")
        lines.append(f"Map {png}: {size // 1024} kB, scale 0 to {top:g} mV, limit {limit_mv:g} mV marked.")

    # HOT SPOTS
    lines += ["", f"Hot spots are the worst nodes of {TILE_UM:g} um tiles, at least {SPACING_UM:g} um apart. "
              f"The cells within {RADIUS_UM:g} um of each are listed with their power from instances.tsv, and "
              f"density is that power per area over the die's mean ({mean_density * 1e6:.3f} W/mm2). "
              "SRAM power includes power.macro_mw, and the voltage file lists each SRAM as a single node.", ""]
    rows = []
    for net, (log, nodes, _) in rails.items():
        for rank, spot in enumerate(hot_spots(nodes), start=1):
            count, watts, ranked = around(spot, nodes, power)
            density = watts / (math.pi * RADIUS_UM ** 2) / mean_density
            leading = ", ".join(f"{label} {100 * entry[1] / watts:.0f}% ({entry[0]})"
                                for label, entry in ranked[:3]) if watts > 0 else "none"
            if density < 0.5:
                leading += ", little load of its own"
            rows.append([net, rank, f"({spot[1]:.1f}, {spot[2]:.1f})", f"{spot[3] * 1e3:.2f}",
                         f"{spot[3] * 1e3 * factor:.2f}", count, f"{watts * 1e3:.3f}", f"{density:.1f}", leading])
    lines += simple_table(["rail", "spot", "place (um)", "1x mV", f"{factor:g}x mV", "cells", "mW", "density",
                           "leading groups by power (cells)"], rows)

    # VERDICT
    over = [net for net, drop in worst_scaled.items() if drop > limit_mv]
    summary = ", ".join(f"{net} {drop:.2f} mV" for net, drop in worst_scaled.items())
    report = os.path.join(arguments.out, "ir_report.rst")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report {report}")
    if over:
        fail(f"{summary} at {factor:g} times the virus load, over {limit_mv:g} mV on {', '.join(over)}")
    print(f"{LABEL} PASS: {summary} at {factor:g} times the virus load (at most {limit_mv:g} mV)")


if __name__ == "__main__":
    main()
