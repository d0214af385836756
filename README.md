# Fortore-HMM

Fortore-HMM is the gRPC/HTTP2 header-to-metadata matcher of a service-mesh
SmartNIC. It hashes each 512-bit header beat into a fingerprint and a bucket,
looks the header up in a two-table cuckoo-hash table of 2,048 rules held in 16
SRAM macros and a 24-entry stash, and returns the winning rule's 32-bit
routing metadata eight cycles later, at one header per 1.25 ns cycle. Rules are
added and deleted through a register ring; the insert engine runs the cuckoo
displacement walk in cycles that no lookup uses. The block is one flat level,
`fortore_hmm`, implemented on ASAP7 with OpenROAD-flow-scripts.

![Routed layout](runs/fortore_hmm_routed.png)

**Status: not signed off.** `make signoff` rebuilt the block from a clean
checkout to GDS and ran the whole sign-off on it (run r10, commit
`653d521`, sign-off rerun at `60b29be` with the pending rows brought up to
date): SIGNOFF OPEN, 26 checks passed, `electrical` open. Setup and hold in
both modes at SS, TT and FF, clock-pin slew, port skew, static IR drop, DRC,
LVS and routing pass. The open check is slew at SS on 79 pins (worst 486 ps
against 320). The project's clock report also finds three west port
registers 37 ps from their edge's mean, against 30. Both stand in
`signoff/pending`. The rebuild stopped once at the tree stage and went on
from there after the fix; `runs/r10_clock_leaves.rst` gives the details.

## Targets and results

The RTL, model and bench figures come from commit `21df36d` (stash depth
24). The sign-off figures come from run r10; earlier runs are listed in
`runs/runs.csv`. Figures through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | bench `workload`, signoff bench and goals r10 |
| Latency, every header | 8 cycles, fixed | 8 in every run (min = max) | bench, all twelve runs, r10 |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | bench `step_rate`, r10 |
| Bench coverage | 90% lines and branches | 100% | signoff coverage r10 |
| Bench mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants r10 |
| Gate-level bench | all runs, four starts | 24 of 24 on the synthesized and routed netlists | signoff gatesim r10 |
| Equivalence | netlist = synthesis = RTL | proved on the routed netlist | signoff equiv, rtl r10 |
| Crossings | every crossing listed | 8 of 8 items | signoff crossings r10 |
| Setup, sign-off | met in every mode and corner | +84.4 ps (func SS) | signoff slack r10 |
| Hold, sign-off | met at SS, TT and FF | +3.8 ps (FF), +12.4 ps (TT), +16.3 ps (SS) | signoff slack r10 |
| Slew, sign-off | Liberty and SDC limits | 79 pins over at SS (486.4 ps), open | signoff electrical r10 |
| Clock-pin slew, TT | 60 ps | 53.9 ps | signoff clocks r10 |
| Port registers, sign-off | within 62.5 ps of the mean | 40.2 ps | signoff clocks r10 |
| Port registers, per edge | within 30 ps of the edge's mean | 37.1 ps (west, SS), open | `scripts/clock_report.tcl` r10 |
| Outline | 1.6:1, west and east short | die 211.7 x 132.3 um, core 207.4 x 128.0 um | `make check-floorplan` r10 |
| Starting utilization | 50% | 50.0% | `make check-floorplan` r10 |
| SLVT share | at most 35% of cells | 4.8% of 41,008 cells | `scripts/vt_mix.tcl` r10 |
| Scan chains | at most 400 flops, one domain | 20 chains, 323/324 core, 137/138 ring; shift simulation passes | `scripts/scan_shift_sim.py` r10 |
| Four-state reset | no unknown output after reset | 0 unknown, RTL and routed netlist | `scripts/reset_xcheck.py` r10 |
| Placed cells | planned 51,000, corrected to about 40,000 | 41,008 | signoff r10 |
| Static IR drop | 3% per rail | 2.15% (15.1 mV), estimate | signoff ir r10 |
| DRC | no marker beyond a stock block's | 0 beyond a stock block's | signoff drc r10 (a sample of the windows) |
| LVS, routing | clean | pass; router 0 violations | signoff r10 |
| Power, workload | reported | 57.7 mW, of which banks 52.0 mW (estimate) | signoff power r10 |

The design is one flat level, so no flat-timing script across a hierarchy is
needed.

## RTL freeze

The RTL is frozen at commit `21df36d`: the whole sign-off runs (r08 to r10)
called for no RTL change, since every miss they found is physical. Later RTL
changes need a reason from a report, a review or a failing test; the B0 ECO
comes as a patch in `eco/`. The measured die outline is 211.68 x 132.30 um
(core 207.41 x 127.98 um), fixed by the floorplan step from the first
synthesis at 50% starting utilization.

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow to GDS, with
the floorplan, power grid, pins, scan chains, bank clocks, clock-leaf repair
and port-register balance built by the project's own scripts; the project's
own sign-off scripts; a clean `make signoff` rebuild (r10), in which every
sign-off check but slew passes.

Open: slew at SS on 79 pins, and three west port registers 7 ps past the
project's per-edge limit (each in `signoff/pending` with its figure from
r10); the B0 ECO. The repair stage on the routed block (`make repair`) now
reads the sign-off command's extraction and routes past the failure of run
r07, but its detailed route stopped on a pin without access (DRT-1231, run
r11), so the slew misses are not yet repaired. The power grid's M8 straps run
over the two bank rows only, where the plan had them across the core (see
`runs/r02_power_grid.rst`); M9 covers the core with a VDD and a VSS strap
over every bank.

## Use

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
Python 3, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan check and the early sign-off |
| `make bench` | the bench on the RTL |
| `make model` | regenerates `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one flow stage each, in `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | rebuilds to GDS, runs `signoff` and the project's own scripts with their negative runs (`SIGNOFF_FLAGS=--record` records the figures) |
| `make repair` | hold and slew repair on the routed block, in `build/eco_repair` |
| `make picture` | scales the finish stage's routing view into `runs/fortore_hmm_routed.png` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | replay bench, reference model and its generated cases |
| `constraints/` | SDC by mode |
| `flow/`, `Makefile`, `mk/` | flow settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and run records |
