import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CLASSES = (
    ("scan_leaf", "scan hops inside a leaf"),
    ("scan_branch", "scan hops between leaves of a branch"),
    ("scan_across_branches", "scan hops across branches"),
    ("register", "register inputs, functional"),
    ("sram", "SRAM inputs"),
    ("port", "output ports"),
)


def fail(text):
    print(f"GAP REPORT FAIL: {text}")
    sys.exit(1)


def read_endpoints(path):
    """Hold slack by endpoint from a report_checks -format end listing."""
    slacks = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# stage"):
        fail(f"{path} has no stage line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith(("min_delay", "Endpoint", "---", " ")):
            continue
        match = ENDPOINT.match(line)
        if not match:
            fail(f"{path} line {number} not understood: {line}")
        slacks[match.group(1)] = float(match.group(5))
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def read_classes(path):
    classes = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["endpoint", "class"]:
            fail(f"{path} has no endpoint and class header")
        for line in handle:
            endpoint, kind = line.rstrip("\n").split("\t")
            classes[endpoint.replace("\\", "")] = kind
    return classes


def quantile(values, share):
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="parasitics_gap.tcl output of the global route")
    parser.add_argument("--extracted", required=True, help="parasitics_gap.tcl output of the routed database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    estimate = read_endpoints(args.estimate + ".endpoints.txt")
    extracted = read_endpoints(args.extracted + ".endpoints.txt")
    classes = read_classes(args.estimate + ".classes.tsv")
    gaps = {kind: [] for kind, _ in CLASSES}
    unclassed = []
    for endpoint, slack in estimate.items():
        if endpoint not in extracted:
            continue
        kind = "port" if "/" not in endpoint else classes.get(endpoint)
        if kind is None:
            unclassed.append(endpoint)
            continue
        gaps[kind].append(slack - extracted[endpoint])
    if unclassed:
        fail(f"{len(unclassed)} endpoints have no class, such as {unclassed[0]}")

    lines = ["class\tendpoints\tmedian_ps\tp99_ps\tlargest_ps"]
    for kind, title in CLASSES:
        values = sorted(gaps[kind])
        if values:
            lines.append(f"{title}\t{len(values)}\t{quantile(values, 0.5):.1f}\t{quantile(values, 0.99):.1f}\t{values[-1]:.1f}")
        else:
            lines.append(f"{title}\t0\t-\t-\t-")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"GAP REPORT written: {args.out} (hold slack of the estimate less that of the extraction, both under 100 ps)")


if __name__ == "__main__":
    main()
