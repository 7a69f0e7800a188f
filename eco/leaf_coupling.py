#!/usr/bin/env python3
"""Why clock pins of 1.1 on untouched leaves read slower in 1.2: each such leaf net in the two extractions.

Reads the two dumps of eco/clock_pins.tcl and the two SPEF files. For each leaf that took no new register and has a pin
slower by 0.05 ps or more, it tells whether the router rerouted the leaf (its resistance network differs), and else which
neighbour gained the most coupling, 0.05 fF at least: a net the patch added, another clock net, a net of 1.1 whose
wiring changed, or a net of 1.1 whose own wiring is unchanged (a wire between the two moved). Where no neighbour gained
that much, only the capacitance to ground grew. A report without a limit: it fails only when a file is missing or
unreadable, or a leaf is not in both extractions.
"""
import argparse
import collections
import hashlib
import sys

from clock_pins import read_dump

RESOLUTION = 0.05  # ps, as in eco/clock_pins.py
COUPLING = 0.05  # fF, the least gain that names a neighbour


def read_spef(path):
    """Coupling by neighbour, total capacitance and a digest of the resistance network of every net.

    The first pass maps every node to its net: pins from the *CONN sections, numbered nodes by their prefix. The second
    reads the capacitors, so that a coupling capacitor at a pin node is given to the pin's net, not to its instance.
    """
    with open(path) as file:
        text = file.read().splitlines()
    names, pin_nets, in_map, name = {}, {}, False, None
    for line in text:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip()
                continue
            if not line.strip():
                continue
            in_map = False
        if line.startswith("*D_NET"):
            name = line.split()[1]
        elif line.startswith("*I ") or line.startswith("*P "):
            pin_nets[line.split()[1]] = name
    if not pin_nets:
        sys.exit(f"leaf_coupling: {path} has no net with pins")

    def net_of(node):
        number = pin_nets.get(node) or node.split(":")[0]
        return names.get(number, number)

    coupling, total, network = collections.defaultdict(collections.Counter), {}, {}
    section, lines = None, []
    for line in text:
        if line.startswith("*D_NET"):
            _, number, capacitance = line.split()
            name = names.get(number, number)
            total[name] = float(capacitance)
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section, lines = "res", []
        elif line.startswith("*END"):
            network[name] = hashlib.sha256("".join(lines).encode()).hexdigest()
            section = None
        elif line.startswith("*CONN"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                first, second = net_of(fields[1]), net_of(fields[2])
                if first == second:
                    sys.exit(f"leaf_coupling: {path}: coupling of {name} to itself: '{line.strip()}'")
                if name not in (first, second):
                    sys.exit(f"leaf_coupling: {path}: a capacitor of {name} joins {first} and {second}")
                coupling[name][second if first == name else first] += float(fields[3])
        elif section == "res":
            lines.append(" ".join(line.split()[1:]) + "\n")
    if not total:
        sys.exit(f"leaf_coupling: {path} has no net")
    return coupling, total, network


def spef_name(net):
    # The database escapes brackets only, the SPEF escapes the dots of an escaped name too.
    return net.replace(".", "\\.") if "\\[" in net else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before_pins")
    parser.add_argument("after_pins")
    parser.add_argument("before_spef")
    parser.add_argument("after_spef")
    parser.add_argument("--list", type=int, default=10)
    args = parser.parse_args()
    before, after = read_dump(args.before_pins), read_dump(args.after_pins)
    loads_before = collections.Counter(net for _, net in before.values())
    loads_after = collections.Counter(net for _, net in after.values())
    touched = {net for net in loads_after if loads_after[net] != loads_before.get(net, 0)}

    worst = collections.defaultdict(float)
    for pin, (slew, _) in before.items():
        if pin in after and after[pin][1] not in touched:
            net = after[pin][1]
            worst[net] = max(worst[net], after[pin][0] - slew)
    slower = {net: delta for net, delta in worst.items() if delta >= RESOLUTION}

    coupling_before, total_before, network_before = read_spef(args.before_spef)
    coupling_after, total_after, network_after = read_spef(args.after_spef)
    causes = collections.Counter()
    rows = []
    for net, delta in slower.items():
        name = spef_name(net)
        if name not in network_before or name not in network_after:
            sys.exit(f"leaf_coupling: {name} is not in both extractions")
        growth = (total_after[name] - total_before[name]) * 1000.0
        if network_before[name] != network_after[name]:
            cause, neighbour, gained = "leaf rerouted", "", 0.0
        else:
            gains = {other: coupling_after[name][other] - coupling_before[name].get(other, 0.0)
                     for other in set(coupling_after[name]) | set(coupling_before[name])}
            neighbour, gained = max(sorted(gains.items()), key=lambda item: item[1])
            gained *= 1000.0
            if gained < COUPLING:
                cause, neighbour = "only ground capacitance grew", ""
            elif neighbour not in network_before:
                cause = "new net of the patch"
            elif "clknet" in neighbour:
                cause = "another clock net"
            elif network_before[neighbour] != network_after.get(neighbour):
                cause = "net of 1.1 with changed wiring"
            else:
                cause = "net of 1.1 with unchanged wiring"
        causes[cause] += 1
        rows.append((delta, net, growth, cause, neighbour, gained))

    rerouted = sum(1 for net in loads_before if net not in touched and spef_name(net) in network_after
                   and network_before.get(spef_name(net)) != network_after[spef_name(net)])
    print(f"leaves: {len(loads_before)} in 1.1, {len(touched)} took a new register, "
          f"{rerouted} untouched leaves rerouted")
    print(f"untouched leaves with a pin slower by {RESOLUTION} ps or more: {len(slower)}")
    for cause, count in causes.most_common():
        print(f"  {cause}: {count}")
    for delta, net, growth, cause, neighbour, gained in sorted(rows, reverse=True)[:args.list]:
        detail = f", {neighbour} {gained:+.2f} fF" if neighbour else ""
        print(f"  {delta:+.1f} ps {net}: {growth:+.2f} fF in all; {cause}{detail}")


if __name__ == "__main__":
    main()
