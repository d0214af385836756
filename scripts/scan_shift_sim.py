#!/usr/bin/env python3
###############################################################################
# scan_shift_sim.py  Scan shift simulation through every chain
###############################################################################

import argparse
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

import sim_models

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/fortore_hmm/base"
CHAINS = 20


def verdict(ok, text, code=1):
    print("-" * 72)
    print(f"SCAN_SHIFT {'PASS' if ok else 'FAIL'}  {text}")
    sys.exit(0 if ok else code)


# A run that cannot be made exits 2, a chain that does not shift exits 1, so
# that the negative test can tell the two apart.
def broken(text):
    verdict(False, text, code=2)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print("-" * 72)
    print(f"SCAN_SHIFT FAIL  crashed: {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = crashed


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode


#==============================================================================
# Arguments
#==============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, help="layout netlist (.v)")
parser.add_argument("--odb", type=Path,
                    help="database to write the netlist from (default: the final .v, else 6_final.odb)")
parser.add_argument("--chains", type=Path, default=RESULTS / "scan_chains.tsv")
parser.add_argument("--fault", choices=["swap", "cut"],
                    help="swap: two flops of chain 0 trade places; cut: chain 0 loses a link")
parser.add_argument("--work", type=Path)
args = parser.parse_args()

work = args.work or ROOT / "build/scripts" / ("scan_shift" + (f"_{args.fault}" if args.fault else ""))
work.mkdir(parents=True, exist_ok=True)

#==============================================================================
# Netlist
#==============================================================================
if args.netlist is None and args.odb is None:
    if (RESULTS / "6_final.v").is_file():
        args.netlist = RESULTS / "6_final.v"
    else:
        args.odb = RESULTS / "6_final.odb"

if args.netlist is None:
    if not args.odb.is_file():
        broken(f"no netlist and no database {args.odb}")
    args.netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {args.odb.resolve()}\nwrite_verilog {args.netlist}\n")
    if run(["openroad", "-exit", "-no_splash", "-no_init", str(script)], work / "write_netlist.log"):
        broken(f"write_verilog failed, see {work / 'write_netlist.log'}")
    source = args.odb
else:
    source = args.netlist

if not args.netlist.is_file():
    broken(f"no netlist {args.netlist}")
netlist = args.netlist.read_text()

#==============================================================================
# Chain file
#==============================================================================
if not args.chains.is_file():
    broken(f"no chain file {args.chains}")

chains = {}
for number, line in enumerate(args.chains.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
        broken(f"unparsed line {number} of {args.chains}: {line!r}")
    chain, position, instance, clock, inverts = fields
    members = chains.setdefault(int(chain), [])
    if int(position) != len(members):
        broken(f"line {number} of {args.chains}: chain {chain} position {position} out of order")
    # The chain file keeps the database's escaped brackets.
    members.append((instance.replace("\\", ""), int(inverts)))

if sorted(chains) != list(range(CHAINS)):
    broken(f"chain file lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

#==============================================================================
# Scan flops against the chain file
#==============================================================================
cell = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)
scan_flops = {name for master, name in cell.findall(netlist) if master.startswith("SDF")}
listed = {name for members in chains.values() for name, _ in members}
unlisted = sorted(scan_flops - listed)
missing = sorted(listed - scan_flops)
if unlisted or missing:
    verdict(False, f"{len(unlisted)} scan flops on no listed chain {unlisted[:3]}, "
                   f"{len(missing)} listed flops not in the netlist {missing[:3]}")

#==============================================================================
# Fault
#==============================================================================
def instance_span(name):
    match = re.search(rf"^\s*\w+\s+\\{re.escape(name)}\s+\(.*?\);\n", netlist, re.M | re.S)
    if match is None:
        broken(f"fault: no instance {name} in the netlist")
    return match


if args.fault:
    members = chains[0]
    first = members[len(members) // 3][0]
    second = members[2 * len(members) // 3][0]
    if args.fault == "swap":
        # The two flops trade names, so the netlist's order no longer matches
        # the chain file while the chain still shifts end to end.
        if netlist.count(f"\\{first} ") != 1 or netlist.count(f"\\{second} ") != 1:
            broken(f"fault: {first} or {second} is not named exactly once in the netlist")
        netlist = netlist.replace(f"\\{first} ", "\\@FIRST@ ").replace(f"\\{second} ", f"\\{first} ")
        netlist = netlist.replace("\\@FIRST@ ", f"\\{second} ")
        print(f"fault: {first} and {second} swapped")
    else:
        span = instance_span(first)
        text, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", span.group(0))
        if count != 1:
            broken(f"fault: {first} has {count} SI pins")
        netlist = netlist[:span.start()] + text + netlist[span.end():]
        print(f"fault: SI of {first} tied low")
    args.netlist = work / "netlist_fault.v"
    args.netlist.write_text(netlist)

#==============================================================================
# Bench inputs
#==============================================================================
longest = max(len(members) for members in chains.values())
lines = [f"localparam integer LONGEST = {longest};", "", "initial begin"]
for chain, members in sorted(chains.items()):
    parity = sum(inverts for _, inverts in members) % 2
    lines.append(f"    chain_length[{chain}] = {len(members)};")
    lines.append(f"    out_parity[{chain}] = 1'b{parity};")
lines += ["end", "", "task check_flops;", "begin"]
for chain, members in sorted(chains.items()):
    parity = 0
    for position, (name, inverts) in enumerate(members):
        parity ^= inverts
        lines.append(f"    check_flop({chain}, {position}, 1'b{parity}, dut.\\{name} .QN);")
lines += ["end", "endtask", ""]
(work / "scan_shift_chains.vh").write_text("\n".join(lines))

try:
    sim_models.write_cell_models(work / "cells.v")
    sim_models.write_macro_models(work / "macros.v")
except sim_models.ModelError as error:
    broken(str(error))

#==============================================================================
# Simulation
#==============================================================================
binary = work / "scan_shift.vvp"
compile_log = work / "compile.log"
if run(["iverilog", "-g2012", "-o", str(binary), "-I", str(work), "-s", "scan_shift_tb",
        str(ROOT / "scripts/scan_shift_tb.v"), str(args.netlist), str(work / "cells.v"),
        str(work / "macros.v")], compile_log):
    broken(f"iverilog failed, see {compile_log}")

simulation_log = work / "simulation.log"
status = run(["vvp", "-n", str(binary)], simulation_log)
output = simulation_log.read_text()

for line in output.splitlines():
    if line.startswith(("chain ", "CHAIN ", "MISMATCH")):
        print(line)

result = re.search(r"^SCAN_SHIFT_RESULT cycles (\d+) flop_checks (\d+) errors (\d+)$", output, re.M)
rows = re.findall(r"^CHAIN\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$", output, re.M)
if status or result is None or len(rows) != CHAINS:
    broken(f"simulation ended without its result (exit {status}), see {simulation_log}")
if any(int(checked) == 0 for _, _, checked, _, _ in rows):
    broken("a chain was never observed at scan_out")

cycles, flop_checks, errors = (int(value) for value in result.groups())
flops = sum(len(members) for members in chains.values())
print(f"netlist: {source}")
print(f"chains:  {args.chains}")
verdict(errors == 0, f"{errors} mismatches, {CHAINS} chains, {flops} flops, "
                     f"{cycles} shift cycles, {flop_checks} flop checks")
