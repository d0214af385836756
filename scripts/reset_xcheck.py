#!/usr/bin/env python3
###############################################################################
# reset_xcheck.py  Unknown outputs after reset, RTL and netlist
###############################################################################

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

import sim_models

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/fortore_hmm/base"


def verdict(ok, text, code=1):
    print("-" * 72)
    print(f"RESET_XCHECK {'PASS' if ok else 'FAIL'}  {text}")
    sys.exit(0 if ok else code)


# A run that cannot be made exits 2, an unknown output exits 1.
def broken(text):
    verdict(False, text, code=2)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print("-" * 72)
    print(f"RESET_XCHECK FAIL  crashed: {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = crashed


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def simulate(name, sources):
    binary = work / f"{name}.vvp"
    if run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb",
            str(ROOT / "scripts/reset_xcheck_tb.v"), *map(str, sources),
            str(work / "cells.v"), str(work / "macros.v")], work / f"{name}_compile.log"):
        broken(f"{name}: iverilog failed, see {work / (name + '_compile.log')}")
    log = work / f"{name}_simulation.log"
    status = run(["vvp", "-n", str(binary)], log)
    output = log.read_text()
    for line in output.splitlines():
        if line.startswith("UNKNOWN "):
            print(f"{name}: {line}")
    result = re.search(r"^RESET_XCHECK_RESULT checks (\d+) unknown (\d+) results (\d+) frames (\d+) "
                       r"armed (\d{4})$", output, re.M)
    if status or result is None:
        broken(f"{name}: simulation ended without its result (exit {status}), see {log}")
    checks, unknown, results, frames = (int(value) for value in result.groups()[:4])
    armed = result.group(5)
    if checks == 0 or armed != "1111":
        broken(f"{name}: reset edges never reached (armed {armed}, {checks} checks)")
    # Outputs that never move would pass trivially.
    if results == 0 or frames == 0:
        broken(f"{name}: no traffic at the outputs ({results} results, {frames} ring frames)")
    ports = re.findall(r"^UNKNOWN_COUNT (\S+) (\d+)$", output, re.M)
    if sum(int(count) for _, count in ports) != unknown:
        broken(f"{name}: unknown counts by port do not add up, see {log}")
    staging = re.search(r"^STAGING_READS (\d+)$", output, re.M)
    if staging is None:
        broken(f"{name}: simulation ended without its count of staging reads, see {log}")
    print(f"{name}: {checks} sampled cycles, {unknown} unknown, {results} results, {frames} ring frames, "
          f"{staging.group(1)} staging register reads not checked")
    for port, count in ports:
        print(f"{name}: {port} unknown in {count} cycles")
    return checks, unknown, [port for port, _ in ports]


#==============================================================================
# Arguments
#==============================================================================
# Fault name: file, reset assignment and its faulty replacement
FAULTS = {
    "res_valid": ("resolver.v", r"res_valid(\s+)<= 1'b0;", r"res_valid\1<= res_valid;"),
    "victim_policy": ("ring_interface.v", r"victim_policy(\s+)<= 1'b0;", r"victim_policy\1<= victim_policy;"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--rtl-only", action="store_true", help="leave out the layout netlist")
parser.add_argument("--netlist", type=Path, help="layout netlist (.v)")
parser.add_argument("--odb", type=Path,
                    help="database to write the netlist from (default: the final .v, else 6_final.odb)")
parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                    help="design file whose RTL list is simulated (default: design.json)")
parser.add_argument("--fault", choices=sorted(FAULTS),
                    help="RTL copy in which one control flop loses its reset")
parser.add_argument("--work", type=Path)
args = parser.parse_args()

revision = args.design.stem.removeprefix("design").lstrip("_")
work = args.work or ROOT / "build/scripts" / "_".join(
    part for part in ("reset_xcheck", revision, args.fault) if part)
work.mkdir(parents=True, exist_ok=True)

try:
    sim_models.write_cell_models(work / "cells.v")
    sim_models.write_macro_models(work / "macros.v")
except sim_models.ModelError as error:
    broken(str(error))

#==============================================================================
# RTL
#==============================================================================
design_file = args.design.resolve()
if not design_file.is_file():
    broken(f"no design file {design_file}")
design = json.loads(design_file.read_text())
rtl = [ROOT / name for name in design["files"]]
missing = [str(path) for path in rtl if not path.is_file()]
if missing:
    broken(f"missing RTL {missing}")
print(f"rtl: {len(rtl)} files of {design_file.name}, from {rtl[0].parent}")

if args.fault:
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    rtl = [Path(shutil.copy(path, copy)) for path in rtl]
    name, pattern, replacement = FAULTS[args.fault]
    target = copy / name
    if not target.is_file():
        broken(f"fault: {name} is not in {design_file.name}")
    text, count = re.subn(pattern, replacement, target.read_text())
    if count != 1:
        broken(f"fault: {count} reset assignments of {args.fault} found in {name}")
    target.write_text(text)
    print(f"fault: {args.fault} keeps its value in reset ({target})")

runs = {"rtl": simulate("rtl", rtl)}

#==============================================================================
# Layout netlist
#==============================================================================
if not args.rtl_only and not args.fault:
    if args.netlist is None and args.odb is None:
        if (RESULTS / "6_final.v").is_file():
            args.netlist = RESULTS / "6_final.v"
        else:
            args.odb = RESULTS / "6_final.odb"
    if args.netlist is None:
        if not args.odb.is_file():
            broken(f"no final netlist and no database {args.odb} (--rtl-only runs the RTL alone)")
        args.netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb.resolve()}\nwrite_verilog {args.netlist}\n")
        if run(["openroad", "-exit", "-no_splash", "-no_init", str(script)], work / "write_netlist.log"):
            broken(f"write_verilog failed, see {work / 'write_netlist.log'}")
        print(f"netlist: written from {args.odb}")
    if not args.netlist.is_file():
        broken(f"no netlist {args.netlist}")
    runs["netlist"] = simulate("netlist", [args.netlist])

#==============================================================================
# Verdict
#==============================================================================
unknown = sum(found for _, found, _ in runs.values())
summary = ", ".join(f"{name} {found} in {checks} cycles" + (f" on {' '.join(ports)}" if ports else "")
                    for name, (checks, found, ports) in runs.items())
if args.rtl_only:
    summary += ", netlist not run"
verdict(unknown == 0, f"{unknown} unknown outputs after reset ({summary})")
