#!/usr/bin/env python3
"""Compares the abstract of release 1.2 with release 1.1's: outline, every pin's shapes and the antenna figures."""

import argparse
import re
import sys
from pathlib import Path


def read(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.MULTILINE)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.MULTILINE | re.DOTALL):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        shapes = [line for line in lines if not line.startswith("ANTENNA")]
        pins[pin.group(1)] = (shapes, antenna)
    if not size or not pins:
        sys.exit(f"{path}: no SIZE or no PIN")
    return size.group(1), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="LEF of the earlier release")
    parser.add_argument("after", help="LEF of this release")
    arguments = parser.parse_args()

    size_before, pins_before = read(arguments.before)
    size_after, pins_after = read(arguments.after)
    failed = False
    print(f"outline: {size_before} against {size_after}: {'equal' if size_before == size_after else 'DIFFERENT'}")
    failed |= size_before != size_after

    names = sorted(set(pins_before) | set(pins_after))
    missing = [name for name in names if name not in pins_before or name not in pins_after]
    shapes = [name for name in names if name not in missing and pins_before[name][0] != pins_after[name][0]]
    antenna = [name for name in names if name not in missing and pins_before[name][1] != pins_after[name][1]]
    print(f"pins: {len(pins_before)} against {len(pins_after)}; {len(missing)} missing on one side, "
          f"{len(shapes)} with other shapes (supply straps included), {len(antenna)} with other antenna figures")
    for name in missing:
        print(f"  missing: {name}")
    for name in shapes:
        print(f"  shapes differ: {name}")
    for name in antenna:
        print(f"  antenna figures of {name}: {' '.join(pins_before[name][1])} -> {' '.join(pins_after[name][1])}")
    failed |= bool(missing or shapes)
    print("abstract: outline and pin shapes equal" if not failed else "abstract: DIFFERENT")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
