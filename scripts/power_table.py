import argparse
import csv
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
# The logic and flop columns hold the sequential and combinational groups, the
# clock tree column the whole clock group, so the four add up to the standard
# cells. The SRAMs drive only rd_out, so the macro group's switching is that of
# the read-data nets.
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
    if groups["Pad"][3] != 0.0:
        fail(f"pad power {groups['Pad'][3]} mW in {log}, the block has no pads")
    logic = [groups["Sequential"][column] + groups["Combinational"][column] for column in range(4)]
    return {"internal": logic[0], "switching": logic[1], "leakage": logic[2], "clock": groups["Clock"][3],
            "cells": logic[3] + groups["Clock"][3], "read_bus": groups["Macro"][1],
            "liberty_macro": groups["Macro"][0] + groups["Macro"][2]}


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
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :stub-columns: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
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
        total = groups["cells"] + groups["read_bus"] + sram_mw
        print(f"{test:8s} {start:9.1f} to {end:9.1f} ns  standard cells {groups['cells']:8.3f} mW  "
              f"read-data nets {groups['read_bus']:6.3f} mW  SRAM reads {sum(reads):6d} of {len(srams) * cycles}  "
              f"SRAMs {sram_mw:7.3f} mW (estimate)  total {total:8.3f} mW  "
              f"{result['origins']['vcd']} pins with VCD activity")
        return dict(groups, start=start, end=end, cycles=cycles, reads=sum(reads), sram=sram_mw, total=total,
                    rate=rate, annotated=result["annotated"])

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
    tests = [test for test, _ in ACTIVITIES]

    def row(label, value):
        return [label] + [value(results[test]) for test in tests]

    def per_lookup(result):
        return f"{result['total'] / (result['rate'] * LOOKUP_GHZ):.1f}" if result["rate"] > 0 else "no lookups"

    header = ["TT, 0.7 V, 25 C", "virus", "sustained workload", "idle"]
    rows = [
        row("window (ns)", lambda result: f"{result['start']:.1f} to {result['end']:.1f}"),
        row("lookups per cycle", lambda result: f"{result['rate']:.2f}"),
        row("SRAM cycles with a read", lambda result: f"{100.0 * result['reads'] / (len(srams) * result['cycles']):.1f}%"),
        row("logic and flops, internal (mW)", lambda result: f"{result['internal']:.2f}"),
        row("logic and flops, switching (mW)", lambda result: f"{result['switching']:.2f}"),
        row("logic and flops, leakage (mW)", lambda result: f"{result['leakage']:.3f}"),
        row("clock tree (mW)", lambda result: f"{result['clock']:.2f}"),
        row("standard cells (mW)", lambda result: f"{result['cells']:.2f}"),
        row("SRAM read-data nets, switching (mW)", lambda result: f"{result['read_bus']:.2f}"),
        row("SRAMs, estimate (mW)", lambda result: f"{result['sram']:.2f}"),
        row("total (mW)", lambda result: f"{result['total']:.2f}"),
        row("power density (mW/mm2)", lambda result: f"{result['total'] / DIE_MM2:.0f}"),
        row("energy per lookup (pJ)", per_lookup),
        [f"idle standard cells over the workload's (at most {IDLE_MAX_PCT:g}%)", "", "",
         f"{idle_pct:.2f}% ({results['idle']['cells']:.3f} of {results['workload']['cells']:.3f} mW)"],
        [f"flops behind clock gates (at least {GATED_MIN_PCT:g}%)", "", "", f"{gated:.2f}% ({behind} of {flops})"],
    ]
    lines = list_table("Power of one copy, routed netlist with extracted parasitics", header, rows)
    lines += ["",
              f"Database {arguments.odb} with {arguments.spef}, constraints {arguments.sdc}, propagated clocks, "
              f"TT Liberty.",
              "Activity of every pin from zero-delay simulation of the bench runs on the final netlist, "
              "window as printed by the bench.",
              f"SRAMs count {SRAM_READ_MW:g} mW for each cycle read and {SRAM_DESELECTED_MW:g} mW for each cycle "
              f"deselected (estimate). Reads are the rising edges of each SRAM clock with ce_in high, over "
              f"{len(srams)} SRAMs.",
              "The clock tree holds the buffers, inverters and clock gates on clock nets.",
              "The SRAM read-data nets are the rd_out wires and the read-data registers' D pins, which the SRAMs "
              "drive.",
              "The kit's Liberty SRAM power, left out of the totals: "
              + ", ".join(f"{test} {results[test]['liberty_macro']:.2f} mW" for test in tests) + ".",
              f"Die {DIE_MM2 * 1e6:,.2f} um2. Energy per lookup at {LOOKUP_GHZ:g} G lookups/s times the "
              f"bench's lookups per cycle.",
              f"Flops behind clock gates from scripts/check_gating.py on {arguments.odb}."]
    table = os.path.join(arguments.out, "power_table.rst")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    table_csv = os.path.join(arguments.out, "power_table.csv")
    with open(table_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["quantity", *tests])
        writer.writerow(["window_start_ns", *(results[test]["start"] for test in tests)])
        writer.writerow(["window_end_ns", *(results[test]["end"] for test in tests)])
        writer.writerow(["lookups_per_cycle", *(f"{results[test]['rate']:.4f}" for test in tests)])
        writer.writerow(["sram_read_pct",
                         *(f"{100.0 * results[test]['reads'] / (len(srams) * results[test]['cycles']):.2f}"
                           for test in tests)])
        for key in ("internal", "switching", "leakage", "clock", "cells", "read_bus", "sram", "total"):
            writer.writerow([f"{key}_mw", *(f"{results[test][key]:.4f}" for test in tests)])
        writer.writerow(["mw_per_mm2", *(f"{results[test]['total'] / DIE_MM2:.1f}" for test in tests)])
        writer.writerow(["pj_per_lookup", *(per_lookup(results[test]) if results[test]["rate"] > 0 else ""
                                            for test in tests)])
        writer.writerow(["idle_over_workload_cells_pct", "", "", f"{idle_pct:.3f}"])
        writer.writerow(["gated_flops_pct", "", "", f"{gated:.3f}"])
    print("\n".join(lines))
    print(f"tables {table} and {table_csv}, {time.time() - started:.0f} s")

    # VERDICT
    missed = []
    if idle_pct > IDLE_MAX_PCT:
        missed.append(f"idle {idle_pct:.2f}% (at most {IDLE_MAX_PCT:g}%)")
    if gated < GATED_MIN_PCT:
        missed.append(f"gated flops {gated:.2f}% (at least {GATED_MIN_PCT:g}%)")
    if missed:
        fail(", ".join(missed))
    print(f"{LABEL} PASS: virus {results['virus']['total']:.2f} mW ({results['virus']['cells']:.2f} mW standard "
          f"cells), workload {results['workload']['total']:.2f} mW, idle {results['idle']['total']:.2f} mW; idle "
          f"{idle_pct:.2f}% of the workload's standard-cell power, {gated:.2f}% of flops gated")


if __name__ == "__main__":
    main()
