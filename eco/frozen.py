#!/usr/bin/env python3
"""Writes the [frozen] table and the cell goal of release 1.2 from the log of its ECO stage."""

import argparse
import re
import sys
from pathlib import Path

START = "build/flow/results/ihp-sg13g2/fbrx/eco/6_final.odb"
CEILING = 800


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of eco/flag.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.log).read_text()
    removed = re.findall(r"^removed: (\S+) \(", text, re.MULTILINE)
    fill = re.findall(r"^fill removed: (\S+) \(", text, re.MULTILINE)
    registers = re.findall(r"^clock: (\S+) on (?:new )?leaf", text, re.MULTILINE)
    leaves = re.findall(r"^clock: \S+ on new leaf (\S+) under", text, re.MULTILINE)
    copied = re.search(r"^patch: (\d+) cells copied", text, re.MULTILINE)
    repeaters = sum(int(count) for count in re.findall(r"^repeaters: (\d+) on ", text, re.MULTILINE))
    moved = re.search(r"cells moved: (\d+)$", text, re.MULTILINE)
    if not copied or not moved or not registers:
        sys.exit(f"{arguments.log}: no patch, register or cell figures; the ECO did not finish")
    if int(moved.group(1)):
        sys.exit(f"{arguments.log}: the ECO moved {moved.group(1)} cells")

    # The sign-off command counts logic cells, so the count leaves out diodes and fill.
    count = int(copied.group(1)) + repeaters + len(leaves)
    limit = min(CEILING, int(1.5 * count))

    def names(items):
        return "".join(f'    "{plain(name)}",\n' for name in items)

    Path(arguments.out).write_text(
        f"# written by eco/frozen.py from the log of the ECO stage\n"
        f"[frozen]\n"
        f'start = "{START}"\n'
        f'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
        f"except = [\n"
        f"    # gates of 1.1 whose only reader was a changed read data register\n{names(removed)}"
        f"    # new registers on clock leaves of 1.1, and new leaf buffers\n{names(registers + leaves)}"
        f"]\n"
        f'reason = "release 1.2 patch: {len(removed)} gates replaced by the patched read logic are removed, and '
        f'{len(registers)} new registers join the clock tree"\n'
        f"\n"
        f"# The patch copies {copied.group(1)} cells and adds {repeaters} repeaters and {len(leaves)} clock leaf buffers,\n"
        f"# counted before placement. Its {len(fill)} fill cells removed and its diodes are not counted as changes.\n"
        f"[[goal]]\n"
        f'figure = "cells_added"\n'
        f"max = {limit}\n")
    print(f"frozen: {len(removed)} gates and {len(fill)} fill cells removed, {len(registers)} registers and "
          f"{len(leaves)} leaf buffers added to the tree; cells_added at most {limit}")


if __name__ == "__main__":
    main()
