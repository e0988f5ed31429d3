import argparse
import gzip
import pathlib
import sys

# A block's SPEF read with read_spef -path puts each port on a hierarchical
# pin, whose net is the parent's. OpenSTA grounds a coupling capacitor only at
# the ends that lie on the net being read, so every coupling capacitor at a
# port node is lost (14.6 fF of 22.8 on result_valid). This copy grounds them
# at the port node of their own net, which is what OpenSTA does when it reads
# the block alone, and leaves everything else as it is.


def opener(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    names = {}
    ports = set()
    section = None
    net = None
    own_ports = set()
    moved = 0
    moved_ff = 0.0
    worst = (0.0, "")
    net_moved_ff = 0.0
    cap_scale_ff = None
    try:
        with opener(args.spef) as source, open(args.out, "w") as target:
            for number, line in enumerate(source, 1):
                words = line.split()
                keyword = words[0] if words else ""
                if keyword == "*C_UNIT":
                    cap_scale_ff = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    section = "conn"
                    net = names.get(words[1], words[1])
                    own_ports = set()
                    net_moved_ff = 0.0
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*RES", "*INDUC"):
                    section = "other"
                elif keyword == "*END":
                    if net_moved_ff > worst[0]:
                        worst = (net_moved_ff, net)
                    section = None
                    net = None
                elif section == "names" and len(words) == 2 and keyword.startswith("*"):
                    names[keyword] = words[1]
                elif section == "ports" and len(words) >= 2 and not keyword.startswith("*"):
                    ports.add(names.get(keyword, keyword))
                elif section == "conn" and keyword == "*P":
                    own_ports.add(names.get(words[1], words[1]))
                elif section == "cap" and len(words) == 4 and own_ports:
                    ends = [names.get(word, word) for word in words[1:3]]
                    own = [word for word, name in zip(words[1:3], ends) if name in own_ports]
                    if len(own) == 1:
                        line = f"{words[0]} {own[0]} {words[3]}\n"
                        moved += 1
                        value = float(words[3]) * cap_scale_ff
                        moved_ff += value
                        net_moved_ff += value
                target.write(line)
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"TWO COPY SPEF FAIL: {args.spef} line {number}: {error}")
        sys.exit(1)
    if cap_scale_ff is None or not ports:
        print(f"TWO COPY SPEF FAIL: {args.spef} has no capacitance unit or no ports")
        sys.exit(1)
    print(f"TWO COPY SPEF {args.out}: {moved} coupling capacitors at port nodes grounded there, "
          f"{moved_ff:.1f} fF in all, at most {worst[0]:.1f} fF on {worst[1]}")


if __name__ == "__main__":
    main()
