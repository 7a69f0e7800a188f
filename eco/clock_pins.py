#!/usr/bin/env python3
"""Compare the clock pin slew of release 1.1 with that of release 1.2, pin by pin, from two dumps of eco/clock_pins.tcl.

The requirement of release 1.2 is that no existing clock pin gets slower. Pins on a leaf that took a new register carry
its load by design (the leaf rule of the ECO bounds them), so they are listed apart; every other pin of 1.1 counts.
A pin counts as slower when it reads at least 0.05 ps more, so that it shows as +0.1 ps at the resolution of the figures.
The comparison prints CHECK lines and fails when any pin of 1.1 on an untouched leaf is slower, when a pin of 1.1 is
missing in 1.2, or when a dump is empty or has a line it cannot read.
"""
import argparse
import collections
import sys

RESOLUTION = 0.05  # ps


def read_dump(path):
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"clock_pins: {path}:{number}: cannot read '{line.rstrip()}'")
            pin, slew, net = fields
            try:
                pins[pin] = (float(slew) * 1000.0, net)
            except ValueError:
                sys.exit(f"clock_pins: {path}:{number}: '{slew}' is no slew")
    if not pins:
        sys.exit(f"clock_pins: {path} has no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="dump of release 1.1")
    parser.add_argument("after", help="dump of release 1.2")
    parser.add_argument("--list", type=int, default=10, help="pins listed in each group")
    args = parser.parse_args()
    before = read_dump(args.before)
    after = read_dump(args.after)

    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    loads_before = collections.Counter(net for _, net in before.values())
    loads_after = collections.Counter(net for _, net in after.values())
    touched = sorted(net for net in loads_after if loads_after[net] != loads_before.get(net, 0))

    print(f"pins: {len(before)} in 1.1, {len(after)} in 1.2; {len(added)} new, {len(missing)} of 1.1 missing")
    for pin in added:
        print(f"  new: {pin} {after[pin][0]:.1f} ps on {after[pin][1]}")
    for pin in missing:
        print(f"  missing: {pin}")
    print(f"leaves whose load count changed: {len(touched)}")
    for net in touched:
        print(f"  {net}: {loads_before.get(net, 0)} to {loads_after[net]} loads")

    rows = []
    for pin, (slew, net) in before.items():
        if pin in after:
            rows.append((after[pin][0] - slew, pin, slew, after[pin][0], after[pin][1] in touched))
    rows.sort(reverse=True)
    print(f"worst pin: 1.1 {max(before.items(), key=lambda item: item[1][0])[0]} "
          f"{max(slew for slew, _ in before.values()):.2f} ps; "
          f"1.2 {max(after.items(), key=lambda item: item[1][0])[0]} {max(slew for slew, _ in after.values()):.2f} ps")

    status = 0
    for label, group in (("on leaves that took a new register", [row for row in rows if row[4]]),
                         ("on untouched leaves", [row for row in rows if not row[4]])):
        slower = [row for row in group if row[0] >= RESOLUTION]
        faster = [row for row in group if row[0] <= -RESOLUTION]
        worst = f", up to {slower[0][0]:+.1f} ps" if slower else ""
        print(f"pins of 1.1 {label}: {len(group)}; {len(slower)} slower{worst}, {len(faster)} faster, "
              f"{len(group) - len(slower) - len(faster)} within {RESOLUTION} ps")
        for delta, pin, old, new, _ in slower[:args.list]:
            print(f"  {delta:+.1f} ps {pin}: {old:.1f} to {new:.1f} ps")
        if label.startswith("on untouched"):
            if not group:
                sys.exit("clock_pins: no pin of 1.1 on an untouched leaf to compare")
            verdict = "PASS" if not slower else "FAIL"
            print(f"CHECK no existing clock pin slower (untouched leaves): {len(slower)} slower: {verdict}")
            status |= verdict == "FAIL"
    if missing:
        print(f"CHECK every clock pin of 1.1 in 1.2: {len(missing)} missing: FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
