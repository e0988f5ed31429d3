import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_idle_power as idle  # noqa: E402

LABEL = "POWER TABLE"
ACTIVITIES = [("virus", "virus"), ("workload", "workload"), ("idle", "idle")]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
DIE_MM2 = 84131.56e-6
LOOKUP_GHZ = 1.0
SRAM_READ_MW = 6.0          # estimate from the specification
SRAM_DESELECTED_MW = 0.4    # estimate from the specification
IDLE_MAX_PCT = 15.0
GATED_MIN_PCT = 95.0


def fail(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


# check_idle_power stops through its own fail(), which prints its own labels.
idle.LABEL = LABEL
idle.sram_verdict = True


# POWER GROUPS
def power_groups(log):
    with open(log) as handle:
        text = handle.read()
    groups = {}
    for line in text.splitlines():
        match = re.match(rf"^({'|'.join(GROUPS)})\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            try:
                groups[match.group(1)] = [1e3 * float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                fail(f"unparsed power line in {log}: {line}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"no {', '.join(missing)} row in {log}")
    cells = [sum(groups[group][column] for group in CELL_GROUPS) for column in range(4)]
    return {"internal": cells[0], "switching": cells[1], "leakage": cells[2], "cells": cells[3],
            "clock": groups["Clock"][3], "liberty_macro": groups["Macro"][3]}


# SRAM READS
# A read is a rising edge of an SRAM's clock with ce_in high just before it.
# Both change at the same time stamp in a simulation without delays, so the
# enable is taken as it stood before that time stamp.
def sram_reads(vcd, srams):
    watched = {}
    with open(vcd) as reader:
        variables = idle.dump_variables(reader, vcd)

        for number, (instance, nets) in enumerate(srams):
            for pin in idle.SRAM_PINS:
                net = nets[pin]
                if not isinstance(net, tuple) or net[0] not in variables:
                    fail(f"{pin} of {instance} ({net}) is not in {vcd}")
                code, width, bits = variables[net[0]]
                if net[1] is None and width == 1:
                    position = 0
                elif net[1] is not None and bits is not None and min(bits) <= net[1] <= max(bits):
                    position = abs(bits[0] - net[1])
                else:
                    fail(f"{pin} of {instance} ({net}) has no bit in {vcd}")
                watched.setdefault(code, []).append((number, pin, position, width))

    grep = idle.grep_dump(vcd, watched, os.path.join(os.path.dirname(vcd), "sram_codes.txt"), scalars=True)

    value = {}
    before = {}
    rising = set()
    reads = [0] * len(srams)

    def close_stamp():
        for number in rising:
            if before.get((number, "ce_in"), value.get((number, "ce_in"))) == "1":
                reads[number] += 1
        rising.clear()
        before.clear()

    for line in grep.stdout.splitlines():
        words = line.split()
        if words[0].startswith("#"):
            close_stamp()
            continue
        if len(words) == 1:
            code, bits = words[0][1:], words[0][0]
        else:
            code, bits = words[1], words[0][1:]
        for number, pin, position, width in watched.get(code, []):
            padded = bits.rjust(width, "0" if bits[0] == "1" else bits[0])
            bit = padded[position].lower()
            key = (number, pin)
            old = value.get(key)
            if pin == "ce_in" and key not in before:
                before[key] = old
            if pin == "clk" and old == "0" and bit == "1":
                rising.add(number)
            value[key] = bit
    close_stamp()
    missing = [srams[number][0] for number in range(len(srams)) if (number, "clk") not in value]
    if missing:
        fail(f"no value for the clock of {missing[0]} in {vcd}")
    return reads


# GATED FLOPS
def gated_share(odb, folder):
    log = os.path.join(folder, "gating.log")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_gating.py"), odb]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"check_gating.py did not finish: {error}")
    with open(log) as handle:
        text = handle.read()
    share = re.search(r"^GATING CHECK (PASS|FAIL): ([\d.]+)% of flops behind clock gates", text, re.M)
    counts = re.search(r"^(\d+) flops, (\d+) behind clock gates", text, re.M)
    if share is None or counts is None:
        fail(f"no share of gated flops in {log}")
    return float(share.group(2)), int(counts.group(1)), int(counts.group(2))


# TABLE
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="power at TT of the routed block under three activities")
    parser.add_argument("--odb", default="build/flow/results/asap7/acl_slice/engines7/6_final.odb")
    parser.add_argument("--spef", default="build/flow/results/asap7/acl_slice/engines7/6_final.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/handoff/power")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    started = time.time()
    sys.stdout.reconfigure(line_buffering=True)

    for tool in ("verilator", "yosys", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (arguments.odb, arguments.spef, arguments.sdc, idle.WRAPPER, *idle.BENCH, "scripts/idle_power.tcl"):
        idle.require_file(path)
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    work = os.path.join(arguments.out, "work")
    os.makedirs(work)

    # MODELS AND BUILD
    # The share of gated flops is taken beside the build, and each power
    # analysis beside the next simulation.
    netlist = os.path.abspath(idle.netlist_from_db(work, arguments.odb))
    libraries = idle.liberty_files(os.path.join(work, "lib"))
    models = idle.cell_models(os.path.join(work, "models"), libraries)
    srams = idle.sram_nets(netlist)
    if not srams:
        fail(f"no {idle.SRAM_MASTER} instance in {netlist}")
    settings = SimpleNamespace(netlist=netlist, odb=arguments.odb, spef=arguments.spef, sdc=arguments.sdc,
                               threads=arguments.threads)

    def analyse(test, vcd, start, end, rate):
        result = idle.power(work, test, vcd, settings, libraries)
        if result["annotated"] < idle.MIN_ANNOTATED_PCT:
            fail(f"run {test} annotated {result['annotated']:.1f}% of pins, see {result['log']}")
        if result["parasitics"] != "spef":
            fail(f"run {test} was analysed without the SPEF, see {result['log']}")
        groups = power_groups(result["log"])
        reads = sram_reads(vcd, srams)
        os.remove(vcd)
        cycles = round(end - start)
        if cycles <= 0 or max(reads) > cycles + 1:
            fail(f"run {test}: {max(reads)} reads in a window of {cycles} cycles")
        shares = [min(count / cycles, 1.0) for count in reads]
        sram_mw = sum(SRAM_READ_MW * share + SRAM_DESELECTED_MW * (1.0 - share) for share in shares)
        print(f"{test:8s} {start:9.1f} to {end:9.1f} ns  standard cells {groups['cells']:8.3f} mW  "
              f"SRAM reads {sum(reads):6d} of {len(srams) * cycles}  SRAMs {sram_mw:7.3f} mW (estimate)  "
              f"total {groups['cells'] + sram_mw:8.3f} mW")
        return dict(groups, start=start, end=end, cycles=cycles, reads=sum(reads), sram=sram_mw,
                    total=groups["cells"] + sram_mw, rate=rate, annotated=result["annotated"])

    with ThreadPoolExecutor(max_workers=1) as pool:
        gating = pool.submit(gated_share, arguments.odb, work)
        binary = idle.build(work, netlist, models, arguments.threads)

        # RUNS
        jobs = {}
        for test, window in ACTIVITIES:
            vcd, start, end = idle.simulate(binary, work, test, window)
            plain = os.path.join(work, f"{test}_plain.log")
            with open(plain) as handle:
                figures = idle.figures(handle.read(), plain)
            rate = figures.get("sustained_lookups_per_cycle", 0.0) if test != "idle" else 0.0
            jobs[test] = pool.submit(analyse, test, vcd, start, end, rate)
        gated, flops, behind = gating.result()
        results = {test: job.result() for test, job in jobs.items()}

    # FIGURES
    if results["workload"]["cells"] <= 0.0:
        fail("the workload gave no standard-cell power")
    idle_pct = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
    names = {"virus": "virus (+test=virus)", "workload": "sustained workload", "idle": "idle, no keys, ring quiet"}
    rows = []
    for test, _ in ACTIVITIES:
        result = results[test]
        energy = f"{result['total'] / (result['rate'] * LOOKUP_GHZ):.1f}" if result["rate"] > 0 else "no lookups"
        rows.append([names[test], f"{result['start']:.1f} to {result['end']:.1f}",
                     f"{result['total']:.2f}", f"{result['cells']:.2f}", f"{result['internal']:.2f}",
                     f"{result['switching']:.2f}", f"{result['leakage']:.3f}", f"{result['clock']:.2f}",
                     f"{result['sram']:.2f} ({100.0 * result['reads'] / (len(srams) * result['cycles']):.1f}% read)",
                     f"{result['total'] / DIE_MM2:.0f}", energy])
    header = ["activity", "window (ns)", "total (mW)", "standard cells (mW)", "internal (mW)", "switching (mW)",
              "leakage (mW)", "clock tree (mW)", "SRAMs, estimate (mW)", "mW/mm2", "pJ per lookup"]
    lines = list_table("Power at TT, routed netlist with extracted parasitics", header, rows)
    lines += [""] + list_table("Idle and gating targets", ["target", "limit", "result"], [
        ["idle standard-cell power over the sustained workload's", f"at most {IDLE_MAX_PCT:g}%",
         f"{idle_pct:.2f}% ({results['idle']['cells']:.3f} of {results['workload']['cells']:.3f} mW)"],
        ["flops behind clock gates", f"at least {GATED_MIN_PCT:g}%", f"{gated:.2f}% ({behind} of {flops})"],
    ])
    lines += ["",
              f"Database {arguments.odb} with {arguments.spef}, constraints {arguments.sdc}, TT Liberty.",
              f"SRAMs count {SRAM_READ_MW:g} mW for each cycle read and {SRAM_DESELECTED_MW:g} mW for each cycle "
              f"deselected, from the specification (estimate). Reads are the rising edges of each SRAM clock with "
              f"ce_in high, over {len(srams)} SRAMs.",
              "The internal, switching and leakage columns add up to the standard cells, and the clock tree "
              "(buffers, inverters and clock gates on clock nets) is part of them.",
              "The VCD leaves the SRAMs' bus pins unannotated, so the switching of the rd_out nets is in neither "
              "column. Sign-off's power check counts it with the SRAMs, on top of their 6 mW.",
              f"The kit's Liberty SRAM figures, left out of the totals: "
              + ", ".join(f"{test} {results[test]['liberty_macro']:.2f} mW" for test, _ in ACTIVITIES) + ".",
              f"Die {DIE_MM2 * 1e6:,.2f} um2, and energy per lookup at {LOOKUP_GHZ:g} G lookups/s times the "
              f"bench's lookups per cycle."]
    table = os.path.join(arguments.out, "power_table.rst")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table {table}, {time.time() - started:.0f} s")

    # VERDICT
    missed = []
    if idle_pct > IDLE_MAX_PCT:
        missed.append(f"idle {idle_pct:.2f}% (at most {IDLE_MAX_PCT:g}%)")
    if gated < GATED_MIN_PCT:
        missed.append(f"gated flops {gated:.2f}% (at least {GATED_MIN_PCT:g}%)")
    if missed:
        fail(", ".join(missed))
    print(f"{LABEL} PASS: virus {results['virus']['total']:.2f} mW, workload {results['workload']['total']:.2f} mW, "
          f"idle {results['idle']['total']:.2f} mW; idle {idle_pct:.2f}% of the workload's standard-cell power, "
          f"{gated:.2f}% of flops gated")


if __name__ == "__main__":
    main()
