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

**Status: not signed off.** The block is routed to GDS (run r06) and the
first whole sign-off run on it (r08) leaves five checks open: hold at FF
(-4.9 ps on 3 endpoints), slew (79 pins), clock-pin slew at TT and port
register spread, static IR drop (22%) and the grid's V6 via spacing in DRC.
Every open item stands in `signoff/pending`.

## Targets and results

The RTL, model and bench figures come from commit `21df36d` (stash depth
24); the flow figures of r04 from the flow of commit `e732d18`; those of r06
and of the sign-off run r08 from commit `4194a10`, whose RTL and flow built
the routed database. Runs are listed in
`runs/runs.csv`. Figures through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | bench `workload`, signoff bench and goals |
| Latency, every header | 8 cycles, fixed | 8 in every run (min = max) | bench, all twelve runs |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | bench `step_rate` |
| Bench coverage | 90% lines and branches | 100% | signoff coverage |
| Bench mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (three draws) | signoff mutants |
| Gate-level bench | all runs, four starts | 24 of 24 on the synthesized and routed netlists | signoff gatesim r08 |
| Equivalence | netlist = synthesis = RTL | proved on the routed netlist | signoff equiv, rtl r08 |
| Crossings | every crossing listed | 8 of 8 items | signoff crossings r08 |
| Core clock, SS with OCV | 1.25 ns | +262 ps worst setup after the tree (r04), +179 ps (r06) | flow r04, r06 |
| Displacement step slack | at least 150 ps | +483 ps after the tree | flow r04 |
| Hold, FF | met | -1.5 ps after the tree (r04), +4.4 ps (r06) | flow r04, r06 |
| Outline | 1.6:1, west and east short | die 211.7 x 132.3 um, core 207.4 x 128.0 um | `make check-floorplan` |
| Starting utilization | 50% | 50.0% | `make check-floorplan` |
| SLVT share | at most 35% of cells | 5.1% of 39,748 cells | `scripts/vt_mix.tcl` on r06 |
| Port registers | within 30 ps of the mean | up to 39.9 ps at SS, open | `scripts/clock_report.tcl` on r06 |
| Clock-pin slew, TT | 60 ps | up to 157.6 ps on 55 pins, open | signoff clocks r08 |
| Scan chains | at most 400 flops, one domain | 20 chains, 323/324 core, 137/138 ring; shift simulation passes | `scripts/scan_shift_sim.py` on r06 |
| Four-state reset | no unknown output after reset | 0 unknown, RTL and routed netlist | `scripts/reset_xcheck.py` on r06 |
| Placed cells | planned 51,000, corrected to about 40,000 | 39,748 routed | signoff r08 |
| Detailed routing | no violation | 0 after the eighth iteration; antenna 0 | flow r06 |
| Extracted timing, flow | setup and hold met | +107.6 ps setup at SS, -6.7 ps hold at FF, 79 slew misses | flow r06 |
| Static IR drop | 3% per rail | 22.4% VDD, 22.0% VSS, open (estimate: typical-only SRAM power) | signoff r08 |
| DRC | no marker beyond a stock block's | 3,122 V6 spacing markers in the grid's via stacks, open | signoff r08 |
| LVS, routing | clean | pass; router 0 violations | signoff r08 |
| Setup, sign-off | met in every mode and corner | +107.5 ps (func SS) | signoff r08 |
| Hold, sign-off | met at SS and FF | -4.9 ps at FF on 3 endpoints, open | signoff r08 |
| Slew, sign-off | Liberty and SDC limits | 79 pins over at SS, open | signoff r08 |

The design is one flat level, so no flat-timing script across a hierarchy is
needed.

## RTL freeze

The RTL is frozen at commit `21df36d`: the first whole sign-off run (r08)
called for no RTL change, since every miss it found is physical. Later RTL
changes need a reason from a report, a review or a failing test; the B0 ECO
comes as a patch in `eco/`. The measured die outline is 211.68 x 132.30 um
(core 207.41 x 127.98 um), fixed by the floorplan step from the first
synthesis at 50% starting utilization.

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow through the
clock tree, with the floorplan, power grid, pins and scan chains built by the
project's own scripts; the project's own sign-off scripts.

Open: the misses of the first whole sign-off run (hold, slew, clock-pin slew
and port spread, IR drop, V6 spacing), a `make signoff` rebuild from a clean
checkout (the r06 database was built stage by stage in one build folder), and
the B0 ECO. A first repair stage on the routed block (`make repair`, run r07)
fixed the slew and hold misses before detailed routing, but its incremental
detailed route failed, so r06 remains the best routed database. The power grid's M8 straps run over the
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
