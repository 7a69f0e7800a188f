#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

from check_result import Check

CHAINS = 8
CLK_CHAINS = 7
MATCH_BITS = 256
SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = KIT / "sg13g2_sram" / "lib"


def flop_cells(lib):
    cells = re.split(r'\bcell\s*\(\s*"?', lib.read_text())[1:]
    return {re.match(r'\w+', cell).group(0) for cell in cells if re.search(r'\bff\s*\(', cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default="", help="netlist (.v) or database (.odb)")
    parser.add_argument("--edit", help="Tcl sourced on the database before the netlist is written")
    parser.add_argument("--work", default="build/checks/scan")
    args = parser.parse_args()

    # A database is named by its stage and a netlist by its file (eco/6_final.v).
    design = Path(args.design).resolve()
    stage = "none" if not args.design else f"{design.parent.name}/{design.name if design.suffix == '.v' else design.stem}"
    check = Check("scan_shift", "all", stage)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.design:
        check.cannot_run("no netlist or database given")
    if not design.is_file():
        check.cannot_run(f"{design} does not exist")
    if args.edit and not Path(args.edit).is_file():
        check.cannot_run(f"{args.edit} does not exist")

    # netlist
    netlist = design
    if design.suffix == ".odb":
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        edit = f"source {Path(args.edit).resolve()}\n" if args.edit else ""
        script.write_text(f"read_db {design}\n{edit}write_verilog {netlist}\n")
        check.run(["openroad", "-no_splash", "-threads", "4", "-exit", str(script)], work / "write_netlist.log", 600)
    elif args.edit:
        check.cannot_run("--edit needs a database")

    # flip-flops in the netlist
    flops = flop_cells(STDCELL_LIB)
    instances = re.findall(r'^\s*(\w+)\s+\S+\s*\(', netlist.read_text(), re.MULTILINE)
    flop_count = sum(1 for cell in instances if cell in flops)
    macros = sorted({cell for cell in instances if cell.startswith("RM_IHPSG13")})
    if not flop_count:
        check.cannot_run(f"{netlist} has no flip-flop of {STDCELL_LIB.name}")
    check.limit = flop_count
    print(f"{netlist}: {flop_count} flip-flops, {len(instances)} instances")

    # cell models from Liberty, with the macros as empty boxes
    models = work / "cells.v"
    boxes = work / "macros.v"
    commands = f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {models}"
    if macros:
        libs = " ".join(str(SRAM_LIBS / f"{macro}_typ_1p20V_25C.lib") for macro in macros)
        commands += f"; design -reset; read_liberty -lib {libs}; write_verilog -noattr -blackboxes {boxes}"
    check.run(["yosys", "-q", "-p", commands], work / "cells.log", 300)

    # testbench
    build = work / "obj"
    sources = [models, *([boxes] if macros else []), SCRIPTS / "sg13g2_slgcp_1.sv", netlist, SCRIPTS / "scan_shift_tb.sv"]
    check.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--quiet",
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "--build-jobs", "4", "--threads", "1",
               *map(str, sources)], work / "verilator.log", 2400)

    cycles = flop_count + 300
    trace = work / "shift.log"
    check.run([str(build / "Vscan_shift_tb"), f"+cycles={cycles}"], trace, 600)

    # bits in and out of each chain
    lines = [line.split() for line in trace.read_text().splitlines()]
    if ["done"] not in lines:
        check.cannot_run(f"the simulation did not finish, see {trace}")
    phases = {}
    for fields in lines:
        if len(fields) == 3 and fields[0] in ("both", "clk", "ring"):
            phases.setdefault(fields[0], []).append((int(fields[1], 16), int(fields[2], 16)))
    if any(len(phases.get(phase, [])) != cycles for phase in ("both", "clk", "ring")):
        check.cannot_run(f"the trace {trace} lacks cycles")

    # A chain shifts while its own clock runs and holds while only the other one runs.
    chained = 0
    broken = []
    for chain in range(CHAINS):
        running, held = (("both", "clk"), "ring") if chain < CLK_CHAINS else (("both", "ring"), "clk")
        bits_in = "".join(str(sample >> chain & 1) for phase in running for sample, _ in phases[phase])
        bits_out = "".join(str(sample >> chain & 1) for phase in running for _, sample in phases[phase])
        lag = bits_out.find(bits_in[:MATCH_BITS])
        if lag < 0 or bits_out[lag:] != bits_in[:len(bits_in) - lag]:
            print(f"chain {chain}: the pattern from scan_in[{chain}] does not come out of scan_out[{chain}]")
            broken.append(chain)
            continue
        last = phases["both" if held == "clk" else "clk"][-1][1] >> chain & 1
        if any((sample >> chain & 1) != last for _, sample in phases[held]):
            print(f"chain {chain}: scan_out[{chain}] moves while only the {held} clock runs")
            broken.append(chain)
            continue
        print(f"chain {chain}: {lag + 1} flip-flops")
        chained += lag + 1

    print(f"{chained} of {flop_count} flip-flops lie on working chains")
    check.finish(chained, not broken and chained == flop_count)


if __name__ == "__main__":
    main()
