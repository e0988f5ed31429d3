import argparse
import pathlib
import re
import sys

# Ports of each copy that the top captures in its own registers on core_clk.
CAPTURED = re.compile(r"key_ready|result_\w+")
RING = re.compile(r"ring_(in|out)_(valid|first|data)")
SHARED = ("core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "scan_en")
SUPPLIES = {"VDD", "VSS"}
FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
# Ring hop from copy a to copy b: wired straight, or through one chip buffer
# in front of each of copy b's ring inputs. BUFx2_ASAP7_75t_R is the driver
# that the port budgets require and sign-off puts on every input, and
# BUFx4_ASAP7_75t_R a stronger one that they allow.
HOPS = {
    "direct": None,
    "bufx2": "BUFx2_ASAP7_75t_R",
    "bufx4": "BUFx4_ASAP7_75t_R",
}
COPIES = ("a", "b")
# Top wires are ideal. Each gets one resistor a load of this value, so that
# the timer joins the copies' port parasitics into one network.
WIRE_OHM = 0.001


def lef_pins(path):
    """Signal pins of the abstract as (name, direction), in file order."""
    pins = []
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name is not None:
            if name not in SUPPLIES:
                pins.append((name, words[1].lower()))
            name = None
    return pins


def buses(pins):
    """Ports by base name: direction and the bit indices (None for a scalar)."""
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise ValueError(f"pin {name} is {direction}, other bits of {base} are {entry[0]}")
        if index is not None:
            entry[1].append(index)
    return {base: (direction, sorted(indices) or None) for base, (direction, indices) in ports.items()}


def width(indices):
    return f"[{max(indices)}:{min(indices)}] " if indices else ""


def bits(base, indices):
    return [base] if indices is None else [f"{base}[{index}]" for index in indices]


class Top:
    def __init__(self, name):
        self.name = name
        self.ports = []      # (direction, base, indices)
        self.wires = []      # (base, indices)
        self.instances = []  # (cell, name, [(pin, net)])
        self.nets = {}       # net bit: [(kind, name, direction)]

    def connect(self, net, kind, name, direction):
        self.nets.setdefault(net, []).append((kind, name, direction))

    def port(self, direction, base, indices):
        self.ports.append((direction, base, indices))
        for bit in bits(base, indices):
            self.connect(bit, "port", bit, direction)

    def instance(self, cell, name, pins):
        """pins: (pin base, indices, direction, net base)."""
        connections = []
        for pin, indices, direction, net in pins:
            connections.append((pin, net))
            for pin_bit, net_bit in zip(bits(pin, indices), bits(net, indices)):
                self.connect(net_bit, "pin", f"{name}:{pin_bit}", direction)
        self.instances.append((cell, name, connections))


def build(ports, top_name, hop_cell):
    for name in SHARED:
        if name not in ports or ports[name][0] != "input":
            raise ValueError(f"the abstract has no input {name}")
    captured = [(base, ports[base][1]) for base in sorted(ports) if CAPTURED.fullmatch(base)]
    ring_out = [base for base in sorted(ports) if RING.fullmatch(base) and base.startswith("ring_out_")]
    if not captured or not ring_out:
        raise ValueError("the abstract has no key_ready, result or ring_out ports")
    for base in ring_out:
        partner = base.replace("ring_out_", "ring_in_")
        if ports.get(partner, ("", None))[1] != ports[base][1] or ports[partner][0] != "input":
            raise ValueError(f"{base} has no ring input {partner} of the same width")
    capture_bits = [bit for base, indices in captured for bit in bits(base, indices)]
    top = Top(top_name)

    # PORTS
    for name in SHARED:
        top.port("input", name, None)
    for base in sorted(ports):
        direction, indices = ports[base]
        if base in SHARED or CAPTURED.fullmatch(base) or RING.fullmatch(base):
            continue
        for copy in COPIES:
            top.port(direction, f"{copy}_{base}", indices)
    for base in sorted(ports):
        direction, indices = ports[base]
        if RING.fullmatch(base):
            top.port(direction, base, indices)
    for copy in COPIES:
        top.port("output", f"{copy}_captured_n", list(range(len(capture_bits))))

    # WIRES
    top.wires.append(("core_clk_top", None))
    for base in ring_out:
        top.wires.append((f"hop_{base[len('ring_out_'):]}", ports[base][1]))
        if hop_cell:
            top.wires.append((f"hop_buffered_{base[len('ring_out_'):]}", ports[base][1]))
    for copy in COPIES:
        for base, indices in captured:
            top.wires.append((f"{copy}_{base}", indices))

    # COPIES
    for copy in COPIES:
        pins = []
        for base in sorted(ports):
            direction, indices = ports[base]
            if base in SHARED:
                net = base
            elif CAPTURED.fullmatch(base):
                net = f"{copy}_{base}"
            elif RING.fullmatch(base):
                field = re.sub(r"ring_(in|out)_", "", base)
                end = (copy, base.startswith("ring_out_"))
                if end == ("b", False) and hop_cell:
                    net = f"hop_buffered_{field}"
                elif end in (("a", True), ("b", False)):
                    net = f"hop_{field}"
                else:
                    net = base
            else:
                net = f"{copy}_{base}"
            pins.append((base, indices, direction, net))
        top.instance("acl_slice", f"u_slice_{copy}", pins)

    # RING HOP BUFFERS
    if hop_cell:
        for base in ring_out:
            field = base[len("ring_out_"):]
            for bit in bits(field, ports[base][1]):
                name = "u_ring_buffer_" + re.sub(r"\W+", "_", bit).strip("_")
                top.instance(hop_cell, name, [("A", None, "input", f"hop_{bit}"),
                                                 ("Y", None, "output", f"hop_buffered_{bit}")])

    # CLOCK OF THE TOP REGISTERS
    top.instance(CLOCK_BUFFER, "u_core_clk_top",
                 [("A", None, "input", "core_clk"), ("Y", None, "output", "core_clk_top")])

    # TOP REGISTERS
    for copy in COPIES:
        for index, bit in enumerate(capture_bits):
            name = "capture_" + copy + "_" + re.sub(r"\W+", "_", bit).strip("_")
            top.instance(FLOP, name, [("CLK", None, "input", "core_clk_top"),
                                      ("D", None, "input", f"{copy}_{bit}"),
                                      ("QN", None, "output", f"{copy}_captured_n[{index}]")])
    return top


def verilog(top):
    lines = [f"module {top.name} ({', '.join(base for _, base, _ in top.ports)});"]
    lines += [f"  {direction} {width(indices)}{base};" for direction, base, indices in top.ports]
    lines.append("")
    lines += [f"  wire {width(indices)}{base};" for base, indices in top.wires]
    for cell, name, connections in top.instances:
        lines.append("")
        lines.append(f"  {cell} {name} (")
        lines.append("    " + ",\n    ".join(f".{pin}({net})" for pin, net in connections))
        lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(top):
    letter = {"input": "I", "output": "O"}
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{top.name}"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "scripts/two_copy_netlist.py"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
    ]
    for direction, base, indices in top.ports:
        lines += [f"{bit} {letter[direction]}" for bit in bits(base, indices)]
    for net, ends in sorted(top.nets.items()):
        # A top input port drives its net; elsewhere the one output pin does.
        drivers = [end for end in ends if (end[0] == "port") == (end[2] == "input")]
        if len(drivers) != 1 or len(ends) < 2:
            raise ValueError(f"net {net} has {len(drivers)} drivers and {len(ends)} ends")
        driver = drivers[0][1]
        lines += ["", f"*D_NET {net} 0", "*CONN"]
        for kind, name, direction in ends:
            if kind == "port":
                lines.append(f"*P {name} {letter[direction]}")
            else:
                lines.append(f"*I {name} {letter[direction]}")
        lines += ["*CAP", f"1 {driver} 0", "*RES"]
        loads = [name for _, name, _ in ends if name != driver]
        lines += [f"{number} {driver} {load} {WIRE_OHM}" for number, load in enumerate(loads, 1)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="abstract of acl_slice")
    parser.add_argument("--top", default="acl_slice_pair")
    parser.add_argument("--verilog", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--hop", choices=HOPS, required=True,
                        help="ring hop from copy a to copy b, wired straight or through the named buffer on each bit")
    args = parser.parse_args()
    try:
        top = build(buses(lef_pins(args.lef)), args.top, HOPS[args.hop])
        netlist_text = verilog(top)
        spef_text = spef(top)
    except (OSError, ValueError) as error:
        print(f"TWO COPY NETLIST FAIL: {error}")
        sys.exit(1)
    source = f"written by scripts/two_copy_netlist.py from {args.lef}"
    hop_text = f"through a {HOPS[args.hop]} on each bit" if HOPS[args.hop] else "wired straight"
    args.verilog.write_text(f"// Two copies of acl_slice, the ring hop from copy a to copy b {hop_text},\n"
                            f"// and top registers on key_ready and result_*, {source}.\n" + netlist_text)
    args.spef.write_text(f"// Ideal top wires of {args.top}, {source}.\n" + spef_text)
    print(f"TWO COPY NETLIST {args.verilog} {args.spef}: {len(top.instances)} instances, {len(top.nets)} nets")


if __name__ == "__main__":
    main()
