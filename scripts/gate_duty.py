#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
CASE = "workload"
PREFIX = "fbrx_tb.dut."
SUFFIX = ".duty_monitor"


def stop(message):
    print(f"gate_duty: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        stop(f"{command[0]} did not start: {error}")
    if result.returncode:
        stop(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/gate_duty")
    parser.add_argument("--design", default=os.environ.get("CHECK_DESIGN", "design.json"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / args.design).read_text())
        rtl = [ROOT / name for name in design["files"]]
        bench = [ROOT / name for name in design["bench"]["files"]]
        cases = ROOT / design["bench"]["data"][0]
        macros = design["macros"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        stop(f"{args.design}: {error}")

    models = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", *(SRAM_MODELS / f"{macro}.v" for macro in macros)]
    own = [SCRIPTS / "sg13g2_slgcp_1.sv", SCRIPTS / "gate_duty_monitor.sv"]
    case = sorted((cases / CASE).glob("*"))
    sources = [*own, *models, *rtl, *bench]
    for source in sources + case:
        if not source.is_file():
            stop(f"{source} does not exist")

    # The table is kept for as long as the design, the bench, the workload and the monitor are unchanged.
    digest = hashlib.sha256()
    for source in sources + case:
        digest.update(str(source.relative_to(ROOT) if source.is_relative_to(ROOT) else source).encode())
        digest.update(source.read_bytes())
    table = work / f"gate_duty_{digest.hexdigest()[:16]}.tsv"
    if table.is_file():
        print(f"gate duty of the {CASE} run: {table} (kept)", file=sys.stderr)
        print(table)
        return

    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--quiet",
         "--top-module", design["bench"]["top"], "--Mdir", str(build), "--build-jobs", "4", "--threads", "1",
         *map(str, sources)], work / "verilator.log", 1200)
    log = work / "simulation.log"
    run([str(build / f"V{design['bench']['top']}"), f"+case={CASE}", f"+cases={cases}", f"+period_ns={period}"], log, 600)

    # every gate reports once at the end of a passing run
    text = log.read_text()
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE) or "BENCH FAIL" in text:
        stop(f"the {CASE} run did not pass, see {log}")
    rows = []
    for line in text.splitlines():
        if not line.startswith("GATE "):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[1].startswith(PREFIX) or not fields[1].endswith(SUFFIX):
            stop(f"unparsed line in {log}: {line}")
        gate = fields[1][len(PREFIX):-len(SUFFIX)]
        clock_edges, gated_edges, open_edges, open_toggles = map(int, fields[2:])
        if not clock_edges:
            stop(f"{gate} saw no clock edge")
        rows.append((gate, clock_edges, gated_edges, open_edges, open_toggles))
    if not rows:
        stop(f"no gate reported in {log}")

    lines = ["gate\tclock_edges\tgated_edges\tfraction\tenable_duty\tenable_toggles"]
    for gate, clock_edges, gated_edges, open_edges, open_toggles in rows:
        lines.append(f"{gate}\t{clock_edges}\t{gated_edges}\t{gated_edges / clock_edges:.6f}\t"
                     f"{open_edges / clock_edges:.6f}\t{open_toggles}")
    partial = table.with_suffix(".part")
    partial.write_text("\n".join(lines) + "\n")
    partial.rename(table)
    print(f"gate duty of the {CASE} run: {table}, {len(rows)} gates", file=sys.stderr)
    print(table)


if __name__ == "__main__":
    main()
