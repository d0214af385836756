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

**Status: not signed off.** The design is placed and its clock tree is
built with timing met at the slow corner, and detailed routing ends with no
violation (run r06). Extracted hold misses by 6.7 ps at the fast corner and
79 nets break the slew limit, and the whole sign-off run on this database is
not finished. Every open item stands in `signoff/pending`.

## Targets and results

The RTL, model and bench figures come from commit `21df36d` (stash depth
24); the flow figures of r04 from the flow of commit `e732d18`, and those of
r06 from the flow of the commit that adds its record. Runs are listed in
`runs/runs.csv`. Figures through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | bench `workload`, signoff bench and goals |
| Latency, every header | 8 cycles, fixed | 8 in every run (min = max) | bench, all twelve runs |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | bench `step_rate` |
| Bench coverage | 90% lines and branches | 100% | signoff coverage |
| Bench mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (three draws) | signoff mutants |
| Gate-level bench | all runs, four starts | 24 of 24 on the synthesized and clock-tree netlists | signoff gatesim on r04 |
| Equivalence | netlist = synthesis = RTL | proved on the clock-tree netlist | signoff equiv, rtl on r04 |
| Crossings | every crossing listed | 8 of 8 items | signoff crossings on r04 |
| Core clock, SS with OCV | 1.25 ns | +262 ps worst setup after the tree (r04), +179 ps (r06) | flow r04, r06 |
| Displacement step slack | at least 150 ps | +483 ps after the tree | flow r04 |
| Hold, FF | met | -1.5 ps after the tree (r04), +4.4 ps (r06) | flow r04, r06 |
| Outline | 1.6:1, west and east short | die 211.7 x 132.3 um, core 207.4 x 128.0 um | `make check-floorplan` |
| Starting utilization | 50% | 50.0% | `make check-floorplan` |
| SLVT share | at most 35% of cells | 5.6% after the tree | `scripts/vt_mix.tcl` on r04 |
| Port registers | within 30 ps of the mean | within 24.5 ps (placement parasitics) | `scripts/clock_report.tcl` on r04 |
| Clock-pin slew, TT | 60 ps | up to 136 ps (placement parasitics), open | `scripts/clock_report.tcl` on r04 |
| Scan chains | at most 400 flops, one domain | 20 chains, 323/324 core, 137/138 ring; shift simulation passes | `scripts/scan_shift_sim.py` on r04 |
| Placed cells | planned 51,000, corrected to about 37,000 | 36,716 (r04), 38,485 (r06) after the tree | flow r04, r06 |
| Detailed routing | no violation | 0 after the eighth iteration; antenna 0 | flow r06 |
| Extracted timing, flow | setup and hold met | +107.6 ps setup at SS, -6.7 ps hold at FF, 79 slew misses | flow r06 |
| Static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antenna | clean | not yet run | |

The design is one flat level, so no flat-timing script across a hierarchy is
needed.

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow through the
clock tree, with the floorplan, power grid, pins and scan chains built by the
project's own scripts; the project's own sign-off scripts.

Open: the extracted hold and slew misses, the whole sign-off run, RTL
freeze, the clock-pin slew at TT, and the B0 ECO. The power grid's M8 straps run over the
two bank rows only, where the plan had them across the core (see
`runs/r02_power_grid.rst`); M9 covers the core with a VDD and a VSS strap over
every bank.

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
| `make signoff` | rebuilds to GDS, runs `signoff` and the project's own scripts with their negative runs |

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
