#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
from pathlib import Path

from check_result import Check

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.environ.get("CHECK_DESIGN", "design.json"))
    parser.add_argument("--patch", help="patch applied to the copied RTL")
    parser.add_argument("--cycles", type=int, default=1500)
    parser.add_argument("--work", default="build/checks/reset")
    args = parser.parse_args()

    check = Check("reset_xcheck", 0, "rtl")
    work = Path(args.work).resolve()
    copy = work / "src"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    try:
        design = json.loads((ROOT / args.design).read_text())
        sources = [ROOT / name for name in design["files"]]
        macros = design["macros"]
    except (OSError, KeyError, ValueError) as error:
        check.cannot_run(f"{args.design}: {error}")

    # Icarus parses no property declarations, so the concurrent assertions are left out of the copies.
    files = []
    for source in sources:
        if not source.is_file():
            check.cannot_run(f"{source} does not exist")
        text = source.read_text()
        text = re.sub(r"^\s*property\b.*?^\s*endproperty\b", "", text, flags=re.MULTILINE | re.DOTALL)
        text = re.sub(r"^\s*assert\s+property\b.*?;\s*$", "", text, flags=re.MULTILINE)

        # every level's sources are copied to rtl/, so that one bad-input patch serves them all
        target = copy / "rtl" / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        files.append(target)

    if args.patch:
        patch = Path(args.patch).resolve()
        if not patch.is_file():
            check.cannot_run(f"{patch} does not exist")
        with open(patch) as stdin:
            check.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy)], work / "patch.log", 60, stdin)

    models = [SRAM_MODELS / f"{macro}.v" for macro in macros]
    models += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", *CELL_MODELS]
    for model in models:
        if not model.is_file():
            check.cannot_run(f"{model} does not exist")

    image = work / "reset_xcheck.vvp"
    check.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image),
               str(ROOT / "scripts" / "reset_xcheck_tb.sv"), *map(str, files), *map(str, models)],
              work / "iverilog.log", 300)
    log = work / "simulation.log"
    check.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], log, 900)

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("unknown"):
            print(line)
    result = re.search(r"^xcheck: (\d+) unknown samples in (\d+) cycles.*$", text, re.MULTILINE)
    if not result or int(result.group(2)) != args.cycles:
        check.cannot_run(f"no result line in {log}")
    print(result.group(0))
    check.finish(int(result.group(1)), result.group(1) == "0")


if __name__ == "__main__":
    main()
