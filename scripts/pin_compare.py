#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read(path):
    outline, straps, pins = {}, set(), {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"CHECK pin_compare error 0 FAIL: {path} is empty")
    for line in lines:
        words = line.split()
        if words[0] in ("die", "core"):
            outline[words[0]] = tuple(map(int, words[1:5]))
        elif len(words) == 6 and words[0] in ("VDD", "VSS"):
            straps.add(tuple(words))
        elif len(words) == 6:
            pins[words[0]] = (words[1], *map(int, words[2:6]))
        else:
            sys.exit(f"CHECK pin_compare error 0 FAIL: {path}: cannot read '{line}'")
    return outline, straps, pins


def edge(pin, die):
    _, x0, y0, x1, y1 = pin
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()

    outline, straps, pins = read(args.reference)
    new_outline, new_straps, new_pins = read(args.layout)
    misses = []
    if outline != new_outline:
        misses.append(f"outline {new_outline} instead of {outline}")
    if straps != new_straps:
        misses.append(f"{len(straps ^ new_straps)} supply strap shapes differ")
    if pins.keys() != new_pins.keys():
        misses.append(f"ports differ: {sorted(pins.keys() ^ new_pins.keys())[:5]}")

    # the edge and layer of each pin must stay; its place along the edge is reported
    moved = []
    for name in sorted(pins.keys() & new_pins.keys()):
        old, new = pins[name], new_pins[name]
        if edge(old, outline["die"]) != edge(new, new_outline.get("die", outline["die"])) or old[0] != new[0]:
            misses.append(f"{name} moved from the {edge(old, outline['die'])} edge on {old[0]} to the "
                          f"{edge(new, new_outline.get('die', outline['die']))} edge on {new[0]}")
        elif old != new:
            moved.append((abs(new[1] - old[1]) + abs(new[2] - old[2])) / 1000.0)

    for miss in misses[:10]:
        print(miss)
    print(f"{len(pins)} signal pins, {len(moved)} moved along their edge by up to {max(moved, default=0):.2f} um; "
          f"outline and {len(straps)} strap shapes compared")
    print(f"CHECK pin_compare {len(misses)} 0 {'PASS' if not misses else 'FAIL'} edges")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
