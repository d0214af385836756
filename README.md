# Fortore-HMM

Fortore-HMM is the gRPC/HTTP2 header-to-metadata matcher of a service-mesh
SmartNIC. It hashes each 512-bit header beat into a fingerprint and a bucket,
looks the header up in a two-table cuckoo-hash table of 2,048 rules held in 16
SRAM macros and a 24-entry stash, and returns the winning rule's 32-bit
routing metadata eight cycles later, at one header per 1.25 ns cycle. Rules are
added and deleted through a register ring; the insert engine runs the cuckoo
displacement walk in cycles that no lookup uses. The block is one flat level,
`fortore_hmm`, implemented on ASAP7 with OpenROAD-flow-scripts.

![Placed layout](runs/fortore_hmm_placed.png)

**Status: not signed off.** The design is placed and its clock tree is built;
routing and the whole sign-off run are open (see below).

## Targets and results

The figures come from the runs named in the last column, all at commit
`FIGURES_COMMIT`. Figures through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | bench `workload` (signoff bench check) |
| Latency, every header | 8 cycles, fixed | 8 cycles in every run (min = max) | bench, all twelve runs |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | bench `step_rate` |
| Core clock, SS with OCV | 1.25 ns | +262 ps worst setup after the clock tree (estimate) | flow r04 |
| Displacement step slack | at least 150 ps | +483 ps after the clock tree (estimate) | flow r04 |
| Hold, FF | met | -1.5 ps after the clock tree | flow r04 |
| Outline | 1.6:1, west and east short | 211.7 x 132.3 um die, core 207.4 x 128.0 um | flow r04, `make check-floorplan` |
| Starting utilization | 50% | 50.0% | flow r04 |
| SLVT share | at most 35% of cells | 5.6% after the clock tree | flow r04 |
| Placed cells | planned 51,000 (corrected to about 37,000) | 36,716 after the clock tree | flow r04 |
| Bench mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (three draws) | signoff mutants |
| Coverage | 90% lines and branches | 100% | signoff coverage |
| Static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antenna | clean | not yet run | |

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow through
placement and clock tree, with the floorplan, power grid, pins and scan chains
built by the project's own scripts.

Open: routing, the whole sign-off run, and the B0 ECO. Every miss stands in
`signoff/pending`.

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
