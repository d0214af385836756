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

The picture shows the A0 block as the flow routed it in run r12, before the
repair stage.

**Status: A0 signed off by the `signoff` command, with one project check
open; B0 built as an ECO but not signed off; release 1.0 not made.** `make signoff` rebuilt A0 from a clean checkout to GDS and
through the repair stage (runs r12 and r13; clone of commit `d41db77`, with
the repair-stage commits up to `cb4d7e1` pulled before that stage ran) and
the `signoff` command gave **SIGNOFF PASS** on the repaired database at
commit `32f4758` (27 checks passed, recorded in `runs/signoff.csv`). Of the
project's own scripts, all pass but the clock report, which finds three east
port registers 33.0 ps from the east edge's mean at SS against 30 ps (three
attempts, listed in `signoff/pending`). The B0 victim-policy ECO ran on the
repaired A0 database (run r14, 252 cells added, none moved), but its netlist
fails every bench run at gate level while the resynthesized B0 netlist passes
them, so B0 as built is not usable. Its sign-off also misses setup at SS by
25.0 ps on six paths from the new enable flop, and nine ring address ports
meet new gates ahead of their input buffers. All three stand in
`signoff/pending` (`runs/r14_b0_eco.rst`). Release 1.0 is not made.

## Targets and results

The RTL, model and bench figures come from commit `21df36d` (stash depth
24, RTL frozen). The A0 sign-off figures come from run r13
(`runs/r13_repair_signoff.rst`); earlier runs are listed in
`runs/runs.csv`. Figures through the SRAM macros rest on their typical-only
Liberty views and are estimates.

| Target | Required | A0, measured | Run |
|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | bench `workload`, signoff goals r13 |
| Latency, every header | 8 cycles, fixed | 8 in every run (min = max) | bench, all twelve runs, r13 |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | bench `step_rate`, r13 |
| Bench coverage | 90% lines and branches | 100% | signoff coverage r13 |
| Bench mutants | 85% all, 70% control | 30 of 30, 19 of 20 | signoff mutants r13 |
| Gate-level bench | all runs, four starts | 24 of 24 on the synthesized and routed netlists | signoff gatesim r13 |
| Equivalence | netlist = synthesis = RTL | proved on the repaired netlist | signoff equiv, rtl r13 |
| Crossings | every crossing listed | 8 of 8 items | signoff crossings r13 |
| Setup, sign-off | met in every mode and corner | +128.2 ps (func SS) | signoff slack r13 |
| Hold, sign-off | met at SS, TT and FF | +7.3 ps (FF), +14.7 ps (TT), +23.6 ps (SS) | signoff slack r13 |
| Slew and load, sign-off | Liberty and SDC limits | 0 pins over at every corner (worst 279.5 ps at SS, limit 320) | signoff electrical r13 |
| Clock-pin slew, TT | 60 ps | 55.4 ps | signoff clocks r13 |
| Port registers, sign-off | within 62.5 ps of the mean | 50.5 ps | signoff clocks r13 |
| Port registers, per edge | within 30 ps of the edge's mean | west 10.5 ps, east 33.0 ps at SS (open); TT 22.5, FF 16.6 | `scripts/clock_report.tcl` on the sign-off extraction, r13 |
| Displacement step slack | at least 150 ps in A0 | +304.9 ps (SS) | openroad on the sign-off database, r13 |
| Outline | 1.6:1, at most 28,010 um2 | die 211.68 x 132.30 um = 28,005 um2 | signoff goals, `make check-floorplan` r13 |
| Starting utilization | 50% | 50.0%; 56.3% placed | `make check-floorplan`, signoff r13 |
| SLVT share | at most 35% of cells | 4.6% of 42,717 cells | `scripts/vt_mix.tcl` r13 |
| Scan chains | at most 400 flops, one domain | 20 chains, 323/324 core, 137/138 ring; shift simulation passes | `scripts/scan_shift_sim.py` r13 |
| Four-state reset | no unknown output after reset | 0 unknown, RTL and routed netlist | `scripts/reset_xcheck.py` r13 |
| Placed cells | planned 51,000, corrected to about 40,000 | 42,717 | signoff r13 |
| Static IR drop | 3% per rail | 2.15% VDD, 1.90% VSS (15.1 mV), estimate | signoff ir r13 |
| DRC | no marker beyond a stock block's | 0 beyond a stock block's | signoff drc r13 (a sample of the windows) |
| LVS, routing | clean | pass; router 0 violations | signoff r13 |
| Power, workload | reported | 57.8 mW, of which banks 52.0 mW (estimate) | signoff power r13 |

The design is one flat level, so no flat-timing script across a hierarchy is
needed.

## RTL freeze

The RTL is frozen at commit `21df36d`: no sign-off run since (r08 to r13)
called for an RTL change, since every miss they found is physical. The B0
change comes as a patch in `eco/` that `make` applies to a copy. The measured
die outline is 211.68 x 132.30 um (core 207.36 x 127.98 um), fixed by the
floorplan step from the first synthesis at 50% starting utilization, and
stands in the locked limits as the goal `die_area_um2`.

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow to GDS with the
floorplan, power grid, pins, scan chains, bank clocks, clock-leaf repair,
slew repair on the final global routes and the repair stage on the routed
block; A0 sign-off (r13, SIGNOFF PASS); the project's scan, reset, Vt, strap
and floorplan checks; the B0 model, bench cases, RTL patch, ECO stage and
sign-off configuration; the hand-off views (`make views`) and the integration
notes.

Open:

* The clock report's per-edge limit: three east port registers 33.0 ps from
  the east mean at SS, against 30 ps (r13). Three attempts missed it (r10,
  r12, r13; see `signoff/pending` and the run records). Sign-off's own port
  skew bar, 62.5 ps from the clock's mean, passes at 50.5 ps.
* B0 (run r14): the ECO netlist fails all twelve bench runs at gate level
  (lookups miss after adds): the scan insertion moved a buffer shared with
  logic onto the new enable copy. The fixed ECO script passes equivalence and
  gate-level simulation on the placed block but has not been routed;
  setup at func SS -25.0 ps on six endpoints from
  `u_core.u_engine.victim_policy_copy` to the result bank addresses, and
  nine `ring_in_addr` ports without an input buffer ahead of the ECO's new
  gates. The fixes (sizing or buffering that flop's net, and taking the
  buffered port nets) need another run of the ECO stage.
* Release 1.0: not made, since B0 is not signed off. The B0 RTL patch,
  model, bench (12 of 12 runs on the patched RTL, coverage 100%) and
  resynthesized netlist are sound; the ECO stage is what fails.
* A ring reset that lands while the core is taking a command can leave the
  core's copy of the B0 enable under either value (interface document,
  section 2.4); the add then runs under 0 or under the old setting.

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
| `make signoff` | rebuilds A0 to GDS and through the repair stage, then B0, and runs `signoff` and the project's own scripts on both, with their negative runs (`SIGNOFF_FLAGS=--record` records the figures) |
| `make repair` | port balance, hold and slew repair on the routed block, in `build/eco_repair`; its database is the one signed off |
| `make b0` | the B0 ECO on the repaired A0 block, in `build/b0` |
| `make b0-bench` | the A0 bench run that the B0 bench has no room for, on the patched RTL |
| `make views` | hand-off views of A0 and B0 in `build/views` |
| `make picture` | scales the finish stage's routing view into `runs/fortore_hmm_routed.png` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | replay bench, reference model and its generated cases |
| `constraints/` | SDC by mode |
| `flow/`, `Makefile`, `mk/` | flow settings and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of A0 and B0, locked limits, open items |
| `eco/` | the B0 RTL patch, its victim-select netlist source and the ECO stage |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and run records |
