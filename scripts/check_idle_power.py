import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

LABEL = "IDLE POWER CHECK"
SRAM_LABEL = "IDLE SRAM CHECK"
SRAM_MASTER = "fakeram7_256x256"
SRAM_PINS = ["clk", "ce_in"]
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x256.lef",
]
BENCH = ["tb/acl_check_pkg.sv", "tb/acl_slice_tb.sv"]
WRAPPER = "tests/power/acl_power_tb.sv"
SCOPE = "acl_power_tb/bench/dut"
THREADS = 4
BUILD_SECONDS = 3600
RUN_SECONDS = 600
POWER_SECONDS = 1800
MIN_ANNOTATED_PCT = 95.0
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


sram_verdict = None


def fail(message):
    if sram_verdict is None:
        print(f"{SRAM_LABEL} FAIL: not run, {message}")
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


def grep_dump(vcd, codes, patterns, scalars):
    # A virus dump runs to about a gigabyte, so only the time stamps and the
    # lines of the given variables are read back, through grep.
    special = set(".[]()*+?{}|^$\\")
    alternatives = "|".join("".join("\\" + c if c in special else c for c in code) for code in codes)
    with open(patterns, "w") as handle:
        handle.write("#[0-9]+\n")
        if scalars:
            handle.write(f"[01xzXZ]({alternatives})\n")
        handle.write(f"[bB][01xzXZ]+ ({alternatives})\n")
    try:
        grep = subprocess.run(["grep", "-a", "-x", "-E", "-f", patterns, vcd], stdout=subprocess.PIPE, text=True,
                              timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"grep on {vcd}: {error}")
    if grep.returncode not in (0, 1):
        fail(f"grep on {vcd} exited with status {grep.returncode}")
    return grep


def run(command, log, seconds, env=None):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, env=env)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {seconds} s, see {log}")
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    if done.returncode != 0:
        fail(f"{os.path.basename(command[0])} exited with status {done.returncode}, see {log}")
    with open(log) as handle:
        return handle.read()


def require_file(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


# KIT VIEWS
def liberty_files(folder, kit_sram=False):
    os.makedirs(folder, exist_ok=True)
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")
            if len(found) != 1:
                fail(f"{len(found)} typical Liberty files for {group} {flavour} in {PLATFORM}/lib/NLDM")
            source = found[0]
            target = os.path.join(folder, os.path.basename(source).removesuffix(".gz"))
            if source.endswith(".gz"):
                with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            else:
                shutil.copyfile(source, target)
            files.append(target)

    # OpenSTA propagates activity across no clock-to-output arc, and the SRAM
    # has no function or state in Liberty, so with the kit's view report_power
    # takes rd_out and the read-data registers' D pins as idle, although
    # report_activity_annotation counts them as annotated. The copy read here
    # makes the clk to rd_out arc combinational, with the same tables. These
    # sessions time nothing.
    sram = require_file(f"{PLATFORM}/lib/NLDM/{SRAM_MASTER}.lib")
    if kit_sram:
        files.append(sram)
        return files
    with open(sram) as handle:
        text = handle.read()
    bus = re.search(r"^\s*bus\s*\(\s*rd_out\s*\)\s*\{", text, re.M)
    if bus is None:
        fail(f"no rd_out bus in {sram}")
    end = text.find("pin(", bus.end())
    end = len(text) if end < 0 else end
    body = text[bus.end():end]
    if re.findall(r"timing_type\s*:\s*(\w+)", body) != ["rising_edge"]:
        fail(f"rd_out of {sram} has not exactly one arc, from the clock")
    body = re.sub(r"timing_type\s*:\s*rising_edge", "timing_type : combinational", body)
    target = os.path.join(folder, f"{SRAM_MASTER}.lib")
    with open(target, "w") as handle:
        handle.write(text[:bus.end()] + body + text[end:])
    files.append(target)
    return files


def cell_models(folder, libraries):
    os.makedirs(folder, exist_ok=True)

    # Standard cells from their Liberty functions. The clock gate is described
    # by a state table, which Yosys skips, so it comes from the kit's model.
    script = os.path.join(folder, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            if "fakeram" not in library:
                handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
        handle.write(f"write_verilog -noattr {folder}/cells.v\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "cells.log"), 600)

    # The kit ships clock-gate models for RVT only, and the flow sizes gates up
    # (the SRAM gates are ICGx4), so each RVT gate model is also copied under
    # the LVT and SLVT names.
    sequential = require_file(f"{PLATFORM}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    with open(sequential) as handle:
        text = handle.read()
    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.M | re.S)
    gates = re.findall(r"^module (ICG\w+)_ASAP7_75t_R .*?^endmodule", text, re.M | re.S)
    bodies = [m.group(0) for m in re.finditer(r"^module ICG\w+_ASAP7_75t_R .*?^endmodule", text, re.M | re.S)]
    if primitive is None or "ICGx1" not in gates or "ICGx4" not in gates:
        fail(f"no ICGx1 or ICGx4 model in {sequential}")
    with open(os.path.join(folder, "cells.v")) as handle:
        known = set(re.findall(r"^module (\S+)", handle.read(), re.M))
    with open(os.path.join(folder, "icg.v"), "w") as handle:
        handle.write(primitive.group(0) + "\n")
        for name, body in zip(gates, bodies):
            for flavour in ("R", "L", "SL"):
                cell = f"{name}_ASAP7_75t_{flavour}"
                if cell not in known:
                    handle.write(re.sub(rf"\b{name}_ASAP7_75t_R\b", cell, body) + "\n")

    # The kit's SRAM model ORs a write into the old row. The copy writes the
    # row, as the macro does.
    with open(require_file(f"{PLATFORM}/verilog/fakeram7_256x256.v")) as handle:
        text = handle.read()
    fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if fixed == text:
        fail("write fix did not apply to the kit's fakeram7_256x256 model")
    with open(os.path.join(folder, "fakeram7_256x256.v"), "w") as handle:
        handle.write(fixed)

    return [os.path.join(folder, name) for name in ("cells.v", "icg.v", "fakeram7_256x256.v")]


# SIMULATION
def build(folder, netlist, models, threads):
    # Yosys names most cells and nets with a leading underscore, which
    # Verilator leaves out of the dump unless told otherwise.
    command = [
        "verilator", "--binary", "--timing", "--trace", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "acl_power_tb", "--build-jobs", str(threads), "-j", str(threads),
        "-CFLAGS", "-O0", "--Mdir", os.path.join(folder, "obj"), "-o", "power_tb",
        WRAPPER, *BENCH, netlist, *models,
    ]
    run(command, os.path.join(folder, "build.log"), BUILD_SECONDS)
    binary = os.path.join(folder, "obj", "power_tb")
    return require_file(binary)


def figures(text, log):
    lines = text.splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        fail(f"the bench did not pass, see {log}")
    values = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"unparsed line in {log}: {line.strip()}")
    return values


def simulate(binary, folder, test, window_name):
    arguments = [f"+test={test}", "+period_ns=1.0"]
    log = os.path.join(folder, f"{test}_plain.log")
    plain = figures(run([binary, *arguments], log, RUN_SECONDS), log)
    start = plain.get(f"{window_name}_start_ns")
    end = plain.get(f"{window_name}_end_ns")
    if start is None or end is None or end <= start:
        fail(f"run {test} printed no {window_name}_start_ns and {window_name}_end_ns window, see {log}")

    # Second run with the dump limited to the window found in the first.
    raw = os.path.join(folder, f"{test}_raw.vcd")
    log = os.path.join(folder, f"{test}_dump.log")
    dumped = figures(run([binary, *arguments, f"+dump_from_ns={start}", f"+dump_file={raw}"], log, RUN_SECONDS), log)
    if dumped.get(f"{window_name}_start_ns") != start or dumped.get(f"{window_name}_end_ns") != end:
        fail(f"run {test} moved its window between the two simulations, see {log}")

    vcd = os.path.join(folder, f"{test}.vcd")
    filter_vcd(require_file(raw), vcd, start, end)
    os.remove(raw)
    return vcd, start, end


# Verilator dumps the whole hierarchy whatever scope it is given, and the
# reader misreads the bench's real variables, so only the design's variables
# are kept. The reader also takes its time span from the first and last times
# in the file, and the simulation goes on after the window, so the dump is cut
# at the window end and closed with that time.
def filter_vcd(source, target, start_ns, end_ns):
    dut = SCOPE.split("/")
    scale = None
    scopes = []
    kept = set()
    first = None
    header = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if not words:
                continue

            # HEADER
            if header:
                if words[0] == "$timescale":
                    match = re.match(r"^\$timescale\s+(\d+)\s*(fs|ps|ns)\s*\$end$", line.strip())
                    if match is None:
                        fail(f"unparsed line in {source}: {line.strip()}")
                    scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
                    writer.write(line)
                elif words[0] == "$scope":
                    scopes.append(words[2])
                    if scopes[:len(dut)] == dut[:len(scopes)]:
                        writer.write(line)
                elif words[0] == "$upscope":
                    if scopes[:len(dut)] == dut[:len(scopes)]:
                        writer.write(line)
                    scopes.pop()
                elif words[0] == "$var":
                    if scopes[:len(dut)] == dut:
                        kept.add(words[3])
                        writer.write(line)
                elif words[0] == "$enddefinitions":
                    header = False
                    writer.write(line)
                elif words[0] in ("$version", "$date", "$comment"):
                    writer.write(line)
                else:
                    fail(f"unparsed line in {source}: {line.strip()}")
                continue

            # VALUE CHANGES
            if words[0].startswith("#"):
                if scale is None:
                    fail(f"no timescale before the first time in {source}")
                try:
                    time = int(words[0][1:])
                except ValueError:
                    fail(f"unparsed line in {source}: {line.strip()}")
                if first is None:
                    first = time
                    if first != round(start_ns / scale):
                        fail(f"{source} starts at {first * scale} ns, not at the window start {start_ns} ns")
                if time > round(end_ns / scale):
                    break
                writer.write(line)
            elif words[0][0] in "01xzXZ" and len(words) == 1:
                if words[0][1:] in kept:
                    writer.write(line)
            elif words[0][0] in "bBrR" and len(words) == 2:
                if words[1] in kept:
                    writer.write(line)
            elif words[0].startswith("$"):
                writer.write(line)
            else:
                fail(f"unparsed line in {source}: {line.strip()}")
        if first is None:
            fail(f"{source} holds no value changes")
        if not kept:
            fail(f"{source} holds no variable under {SCOPE}")
        writer.write(f"#{round(end_ns / scale)}\n")


# NETLIST FROM A DATABASE
# Fill, tap and decap cells have no function and no model, so they are left
# out of the simulated netlist.
WRITE_NETLIST = """read_db $::env(POWER_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
"""


def netlist_from_db(folder, odb):
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST)
    netlist = os.path.abspath(os.path.join(folder, "netlist.v"))
    env = dict(os.environ, POWER_ODB=odb, POWER_NETLIST=netlist)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
        os.path.join(folder, "write_netlist.log"), 600, env)
    return require_file(netlist)


# SRAM PINS IN THE NETLIST
# Verilator dumps an escaped name without its backslash, so a net is kept as
# that name and an optional bit index.
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)")


def tokens_from(text, position):
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            return
        position = match.end()
        yield match.group(1)


def net_reference(words):
    if not words or not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", words[0]):
        return None
    name = words[0].removeprefix("\\")
    if len(words) == 1:
        return (name, None)
    if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
        return (name, int(words[2]))
    return None


def sram_nets(netlist):
    with open(netlist) as handle:
        text = handle.read()
    srams = []
    for match in re.finditer(rf"^\s*{SRAM_MASTER}\s+(?=[\\A-Za-z_])", text, re.M):
        words = tokens_from(text, match.end())
        instance = next(words, "").removeprefix("\\")
        if next(words, None) != "(":
            fail(f"unparsed {SRAM_MASTER} instance {instance} in {netlist}")
        pins = {}
        while True:
            word = next(words, None)
            if word == ")":
                break
            if word == ",":
                continue
            pin = next(words, None)
            if word != "." or pin is None or next(words, None) != "(":
                fail(f"unparsed pin list of {instance} in {netlist}")
            expression = []
            depth = 1
            for word in words:
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
                expression.append(word)
            if depth != 0:
                fail(f"unparsed pin list of {instance} in {netlist}")
            pins[pin] = expression
        if next(words, None) != ";":
            fail(f"unparsed {SRAM_MASTER} instance {instance} in {netlist}")
        nets = {}
        for pin in SRAM_PINS:
            if pin not in pins:
                nets[pin] = "unconnected"
            else:
                nets[pin] = net_reference(pins[pin]) or " ".join(pins[pin])
        srams.append((instance, nets))
    return srams


# SRAM PINS IN THE DUMP
# Reads a dump's header up to $enddefinitions and gives each variable of the
# design's own scope as name: (code, width, (high, low) or None).
def dump_variables(reader, vcd):
    dut = SCOPE.split("/")
    scopes = []
    variables = {}
    for line in reader:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and scopes == dut:
            bits = None
            if words[5] != "$end":
                match = re.match(r"^\[(\d+)(?::(\d+))?\]$", words[5])
                if match is None:
                    fail(f"unparsed line in {vcd}: {line.strip()}")
                bits = (int(match.group(1)), int(match.group(2) or match.group(1)))
            variables[words[4]] = (words[3], int(words[2]), bits)
        elif words[0] == "$enddefinitions":
            return variables
    fail(f"{vcd} ends inside its header")


# The values at the first time in the dump are its initial values, so only
# changes after that time are counted. The level is kept as well, because a
# stale enable can sit high without a single transition. A net that is not in
# the dump maps to None.
def transitions(vcd, references):
    with open(vcd) as reader:
        variables = dump_variables(reader, vcd)

        # bit of each net within its dump variable
        watched = {}
        found = {}
        for reference in references:
            name, index = reference
            variable = variables.get(name)
            if variable is None:
                continue
            code, width, bits = variable
            if index is None and width == 1:
                position = 0
            elif index is not None and bits is not None and min(bits) <= index <= max(bits):
                position = abs(bits[0] - index)
            else:
                continue
            watched.setdefault(code, []).append((reference, position, width))
            found[reference] = {"count": 0, "unknown": False, "high": False, "value": None}

        first = None
        time = None
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                time = words[0]
                first = first or time
                continue
            if words[0][0] in "01xzXZ" and len(words) == 1:
                code, value = words[0][1:], words[0][0]
            elif words[0][0] in "bB" and len(words) == 2:
                code, value = words[1], words[0][1:]
            else:
                continue
            for reference, position, width in watched.get(code, []):
                padded = value.rjust(width, "0" if value[0] == "1" else value[0])
                bit = padded[position].lower()
                state = found[reference]
                if bit not in "01" or (state["value"] is None and time != first):
                    state["unknown"] = True
                if bit == "1":
                    state["high"] = True
                if state["value"] is not None and bit != state["value"] and time != first:
                    state["count"] += 1
                state["value"] = bit
    for state in found.values():
        if state["value"] is None:
            state["unknown"] = True
    return {reference: found.get(reference) for reference in references}


def check_srams(netlist, dumps):
    global sram_verdict
    srams = sram_nets(netlist)
    problems = []
    if not srams:
        problems.append(f"no {SRAM_MASTER} instance in {netlist}")
    references = [net for _, nets in srams for net in nets.values() if isinstance(net, tuple)]
    counts = {test: transitions(vcd, references) for test, vcd in dumps.items()}

    # COUNTS
    # A net that never toggles under the workload either is not the one that
    # clocks or enables the SRAM in the simulation, so its zero in the idle
    # window is not taken as a pass.
    toggling = []
    for instance, nets in srams:
        fields = []
        for pin in SRAM_PINS:
            net = nets[pin]
            if not isinstance(net, tuple):
                problems.append(f"{pin} of {instance} is {net}, not a net")
                fields.append(f"{pin} -")
                continue
            name = net[0] if net[1] is None else f"{net[0]}[{net[1]}]"
            idle = counts["idle"][net]
            workload = counts["workload"][net]
            if idle is None or workload is None:
                problems.append(f"net {name} at {pin} of {instance} is not in the dump")
                fields.append(f"{pin} -")
                continue
            if idle["unknown"]:
                problems.append(f"net {name} at {pin} of {instance} is unknown in the idle window")
            if idle["high"] and idle["count"] == 0:
                problems.append(f"net {name} at {pin} of {instance} is high in the idle window")
            if workload["count"] == 0:
                problems.append(f"net {name} at {pin} of {instance} never toggles in the workload either, "
                                f"so its idle count shows nothing")
            if idle["count"] > 0:
                toggling.append(f"{pin} of {instance} {idle['count']}")
            fields.append(f"{pin} {idle['count']:5d} ({workload['count']:5d} in workload)")
        print(f"sram {instance:44s} {'  '.join(fields)}")

    # VERDICT
    if toggling:
        problems.insert(0, f"{len(toggling)} SRAM pins toggle in the idle window: {', '.join(toggling)}")
    if problems:
        sram_verdict = False
        print(f"{SRAM_LABEL} FAIL: {'; '.join(problems)}")
    else:
        sram_verdict = True
        print(f"{SRAM_LABEL} PASS: clk and ce_in low without a transition at {len(srams)} SRAMs in the idle window")


# POWER
def power(folder, name, vcd, arguments, libraries):
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(libraries),
        "POWER_LEFS": " ".join(os.path.join(PLATFORM, lef) for lef in LEFS),
        "POWER_NETLIST": arguments.netlist,
        "POWER_ODB": arguments.odb or "",
        "POWER_SPEF": arguments.spef or "",
        "POWER_SDC": arguments.sdc,
        "POWER_SCOPE": SCOPE,
        "POWER_VCD": vcd,
        "PLATFORM_DIR": PLATFORM,
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), "scripts/idle_power.tcl"]
    log = os.path.join(folder, f"{name}_power.log")
    text = run(command, log, POWER_SECONDS, env)

    match = re.search(r"^POWER cells (\d+) without_liberty (\d+)(.*)$", text, re.M)
    if match is None:
        fail(f"no cell count in {log}")
    if int(match.group(2)) > 0:
        fail(f"{match.group(2)} cells without a Liberty view ({match.group(3).strip()}), see {log}")
    if re.search(r"STA-1452|vcd period .* differs", text):
        fail(f"the simulated clock period differs from the SDC's, see {log}")

    parasitics = re.search(r"^POWER parasitics (\w+)$", text, re.M)
    if parasitics is None:
        fail(f"no parasitics line in {log}")

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if annotated is None or unannotated is None:
        fail(f"no annotation count in {log}")
    share = 100.0 * int(annotated.group(1)) / max(int(annotated.group(1)) + int(unannotated.group(1)), 1)

    # APPLIED ACTIVITY
    origins = {origin: int(count) for origin, count in re.findall(r"^POWER origin (\S+) (\d+)$", text, re.M)}
    examples = re.search(r"^POWER without_vcd(.*)$", text, re.M)
    if not origins.get("vcd") or examples is None:
        fail(f"no count of pins with activity from the VCD in {log}")
    without = sum(count for origin, count in origins.items() if origin not in ("vcd", "clock"))
    if without > 0:
        fail(f"{without} pins take no activity from the VCD in report_power ("
             + ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items()) if origin not in ("vcd", "clock"))
             + f"), e.g. {examples.group(1).strip()}, see {log}")

    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            try:
                groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                fail(f"unparsed power line in {log}: {line}")
    missing = [group for group in CELL_GROUPS + ["Macro", "Total"] if group not in groups]
    if missing:
        fail(f"report_power gave no {', '.join(missing)} row, see {log}")
    cells = sum(groups[group][3] for group in CELL_GROUPS)
    return {"cells": cells, "macro": groups["Macro"][3], "total": groups["Total"][3],
            "annotated": share, "origins": origins, "parasitics": parasitics.group(1), "log": log}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="Verilog netlist to simulate, else written from the database")
    parser.add_argument("--odb", help="database for the power analysis, else the netlist is used")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--kit-sram-liberty", action="store_true",
                        help="analyse with the kit's SRAM Liberty as it stands, whose read data takes no VCD activity")
    arguments = parser.parse_args()

    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if arguments.netlist is None and arguments.odb is None:
        fail("give a netlist, a database or both")
    for path in [arguments.sdc, WRAPPER, *BENCH, "scripts/idle_power.tcl"]:
        require_file(path)
    for path in (arguments.netlist, arguments.odb, arguments.spef):
        if path:
            require_file(path)

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    if arguments.netlist is None:
        arguments.netlist = netlist_from_db(arguments.out, arguments.odb)
    arguments.netlist = os.path.abspath(arguments.netlist)

    # MODELS AND BUILD
    libraries = liberty_files(os.path.join(arguments.out, "lib"), arguments.kit_sram_liberty)
    models = cell_models(os.path.join(arguments.out, "models"), libraries)
    binary = build(arguments.out, arguments.netlist, models, arguments.threads)

    # RUNS
    dumps = {}
    windows = {}
    for test, window in (("idle", "idle"), ("workload", "workload")):
        vcd, start, end = simulate(binary, arguments.out, test, window)
        dumps[test] = vcd
        windows[test] = (start, end)

    # SRAM CLOCKS AND ENABLES
    check_srams(arguments.netlist, dumps)

    # POWER
    results = {}
    for test, vcd in dumps.items():
        start, end = windows[test]
        results[test] = power(arguments.out, test, vcd, arguments, libraries)
        result = results[test]
        print(f"{test:8s} {start:9.1f} to {end:9.1f} ns  standard cells {result['cells'] * 1e3:8.3f} mW  "
              f"macros {result['macro'] * 1e3:8.3f} mW  total {result['total'] * 1e3:8.3f} mW  "
              f"pins annotated {result['annotated']:5.1f}%, {result['origins']['vcd']} with VCD activity  "
              f"parasitics {result['parasitics']}")

    for test, result in results.items():
        if result["annotated"] < MIN_ANNOTATED_PCT:
            fail(f"run {test} annotated {result['annotated']:.1f}% of pins (at least {MIN_ANNOTATED_PCT:g}%), "
                 f"see {result['log']}")
    if results["workload"]["cells"] <= 0.0:
        fail("the workload gave no standard-cell power")

    # VERDICT
    share = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
    message = f"idle standard-cell power {share:.2f}% of the workload's (at most {arguments.max_pct:g}%)"
    if share > arguments.max_pct:
        fail(message)
    print(f"{LABEL} PASS: {message}")
    if not sram_verdict:
        sys.exit(1)


if __name__ == "__main__":
    main()
