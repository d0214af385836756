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

The picture shows the A0 block as it is signed off: the database after the
repair stage of run r16, with the supply straps hidden (`make picture`). B0
differs from it by 292 cells, too few to see at this scale.

**Status: release 1.0. A0 and B0 are each signed off by the `signoff`
command (SIGNOFF PASS); one project check, the clock report's per-edge
port-register limit, stays open on both after three attempts. C0, B0's
function in a die of 85% of the area, passes every sign-off check but hold
at FF, which two scan inputs miss by 2.9 ps (run r21), and its views read
back within their accuracy limits but at one port at SS; it is not signed
off and release 1.1 is not recorded (section C0 below).**

Release 1.0 is run r16 (`runs/r16_release.rst`): `make signoff` from a clean
checkout, with an empty build folder, on a freshly set-up machine. The clone
started at commit `8ef5bb2`, which built A0 and signed it off; commit
`90b02d4` (B0's pending rows removed after r15, the step-path check, the
timing table formatter) was pulled before B0's sign-off ran, and changes no
input of the flow, the repair stage or the ECO stage. The inputs of the run
are therefore those of `90b02d4`; later commits add only records and
documents. The target exited with status 2, for the clock report alone:

* A0: rebuilt to GDS and through the repair stage; **SIGNOFF PASS**, 27
  checks, with r13's figures to the digit.
* B0: the victim-policy ECO on A0's repaired database, 292 cells added and
  none moved; **SIGNOFF PASS**, 28 checks, among them equivalence with the
  patched RTL, the gate-level bench with the B0 cases, the frozen clock
  tree, placement and pins, and timing and IR.
* Project scripts: all pass on both revisions but the clock report, which
  finds three east port registers 33.0 ps (A0) and 32.0 ps (B0) from the east
  edge's mean at SS against 30 ps (`signoff/pending`).

## Targets and results

The RTL, model and bench figures come from commit `21df36d` (stash depth
24, RTL frozen) and the B0 patch in `eco/`. Every other figure comes from
run r16 (`runs/r16_release.rst`); the views' figures from `make views` on
its databases. Earlier runs are listed in `runs/runs.csv`. Figures through
the SRAM macros rest on their typical-only Liberty views and are estimates.
C0's column comes from run r21 (flow inputs of commit `7667d0f`): the
`signoff` command with `--record` and the project's scripts on the database
of the second pass of C0's repair stage. C0 is not signed off.

| Target | Required | A0, measured | B0, measured | C0, measured |
|---|---|---|---|---|
| Lookup rate | 409.6 Gb/s | 409.6 Gb/s | 409.6 Gb/s | 409.6 Gb/s |
| Latency, every header | 8 cycles, fixed | 8 in every run (min = max) | 8 in every run (min = max) | 8 in every run (min = max) |
| Insert step rate | one step per 2 cycles | 2.0 cycles per eviction | 2.0 cycles per eviction | 2.0 cycles per eviction |
| Bench coverage | 90% lines and branches | 100% (361 lines, 135 branches) | 100% (369 lines, 141 branches) | 100% (369 lines, 141 branches) |
| Bench mutants | 85% all, 70% control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Gate-level bench | all runs, four starts | 24 of 24, synthesized and routed netlists | 24 of 24, resynthesized and ECO netlists | 24 of 24, C0 synthesis and routed netlists |
| Equivalence | netlist = synthesis = RTL | proved on the repaired netlist | ECO netlist = resynthesized patched RTL = patched Verilog | routed netlist = C0 synthesis = patched Verilog |
| Crossings | every crossing listed | 8 of 8 items | 8 of 8 items, the enable copy among them | 8 of 8 items, the enable copy among them |
| ECO size | at most 400 cells added or moved | - | 292 added, 0 moved (24 A0 gates removed) | - (implemented again) |
| Frozen against A0 | clock tree, macros, pins, placement | - | 0 changes beyond the listed ECO cells | - ; A0's port order on every edge (floorplan check) |
| Setup, sign-off | met in every mode and corner | +128.2 ps (func SS) | +58.1 ps (func SS) | +1.1 ps (func SS) |
| Hold, sign-off | met at SS, TT and FF | +7.3 ps (FF), +14.7 ps (TT), +23.6 ps (SS) | +7.6 ps (FF), +14.4 ps (TT), +23.3 ps (SS) | -2.9 ps (FF, 2 scan inputs; open), +3.5 ps (TT), +2.5 ps (SS) |
| Slew and load, sign-off | Liberty and SDC limits | 0 pins over (worst 279.5 ps at SS, limit 320) | 0 pins over (worst 283.8 ps at SS) | 0 pins over (worst 255.9 ps at SS) |
| Clock-pin slew, TT | 60 ps | 55.4 ps | 55.7 ps | 43.8 ps |
| Port registers, sign-off | within 62.5 ps of the mean | 50.5 ps | 51.4 ps | 45.9 ps |
| Port registers, per edge | within 30 ps of the edge's mean | 33.0 ps east at SS (open) | 32.0 ps east at SS (open) | within 12.1 ps on both edges |
| Displacement step slack | 150 ps kept in A0 for B0; met in B0 | +304.9 ps (SS) | +58.1 ps (SS) | +232.4 ps (SS) |
| Outline | 1.6:1, at most 28,010 um2 | die 211.68 x 132.30 um = 28,005 um2 | same, frozen | die 194.83 x 121.77 um = 23,725 um2 (goal at most 23,800) |
| Starting utilization | 50% | 50.0%; 56.3% placed | - | 59.3% (set by the area goal); 66.7% routed |
| SLVT share | at most 35% of cells | 4.6% of 42,717 cells | 4.9% of 42,985 cells | 4.7% of 42,724 cells |
| Scan chains | at most 400 flops, one domain | 20 chains, 6,098 flops; shift simulation passes | 20 chains, 6,116 flops; shift simulation passes | 20 chains, 6,100 flops; shift simulation passes |
| Four-state reset | no unknown output after reset | 0 unknown on the RTL and the placed netlist; 0 on the routed netlist (r16) | 0 unknown on the patched RTL and its synthesized netlist; 0 on the ECO netlist (r16) | 0 unknown on C0's RTL and placed netlist; 0 on the routed netlist (r21) |
| Placed cells | planned 51,000, corrected to about 40,000 | 42,717 | 42,985 | 42,724 |
| Static IR drop | 3% per rail | 2.15% VDD, 1.90% VSS (15.1 mV), estimate | 2.15% VDD, 1.90% VSS (15.1 mV), estimate | 2.15% VDD (15.1 mV), 1.89% VSS, estimate |
| DRC | no marker beyond a stock block's | 0 beyond a stock block's (a sample of the windows) | same | 0 beyond a stock block's (a sample of the windows) |
| LVS, routing | clean | pass; router 0 violations | pass; router 0 violations | pass; router 0 violations |
| Power, workload | reported | 57.8 mW, of which banks 52.0 mW (estimate) | 57.8 mW (estimate) | 58.0 mW (estimate) |
| Views | GDS, LEF, Liberty SS/FF, netlist, SPEF SS/FF, SDC per mode | built and read back | built and read back | built from r21 and read back: FF passes; SS fails on one port, hdr_in_data[369], whose hold arc is 71.0 ps optimistic (limit 70; open) |

The four-state reset check simulates each revision's own RTL and reads
every register that has a reset value after each ring reset release. Its
RTL and placed or synthesized netlist figures (0 unknown in 1,340 sampled
cycles each) come from commit `8b37945`: `make ci-reset`, and
`scripts/reset_xcheck.py` on the placed databases of A0 and C0 and on B0's
synthesized netlist. Each revision's faults fail it (`res_valid` kept in
reset on all three, and the `CONTROL` bit kept in reset on B0 and C0). The routed and
ECO netlist figures come from runs r16 and r21, made before the register
reads were added, and have not been repeated.

The step-path figures come from `make step-path` (`scripts/step_path.tcl`)
on each sign-off extraction; A0's matches the hand measurement of r13. The
timing tables of every mode and corner are in the run records, written by
`scripts/timing_table.py` from the command's own report.

The design is one flat level, so no flat-timing script across a hierarchy is
needed.

## RTL freeze

The RTL is frozen at commit `21df36d`: no sign-off run since (r08 to r13)
called for an RTL change, since every miss they found is physical. The B0
change comes as a patch in `eco/` that `make` applies to a copy. The measured
die outline is 211.68 x 132.30 um (core 207.36 x 127.98 um), fixed by the
floorplan step from the first synthesis at 50% starting utilization, and
stands in the locked limits as the goal `die_area_um2`.

## C0

C0 is the same block with B0's function (A0's RTL with the patch in `eco/`,
stash depth 24) and the same ports on the same edges, implemented again from
synthesis in a die of 194.83 x 121.77 um (23,725 um2), 85% of B0's, under
`signoff/fortore_hmm_c0.toml` and its locked limits. Its plan is section 10.6
of the specification: 6 um bank channels, the bank rows 38 um from the west
edge, A0's port order and coordinates on every edge but the ring's, A0's
grid, and a tree in which each edge's port registers have leaves of their
own. `make c0` builds it into `build/c0`, `make signoff-c0` rebuilds it from
an empty work area and signs it off, and `make views-c0` builds its views.

Where C0 stands (runs r17 to r21): C0 is placed, clock-tree built, routed
and taken through its repair stage with no router violation. In run r21
the tree step split every leaf longer than 30 um, and the repair stage ran
in two passes, the second on the first pass's sign-off extraction. On the
second pass's database the `signoff` command (`--record`) passed 25
checks, among them equivalence with the patched RTL, the gate-level bench
with B0's cases (24 of 24), LVS, DRC, routing, IR, the crossings, mutants,
coverage, slew and load, clock-pin slew (43.8 ps at TT), port skew
(45.9 ps) and the die-area goal. One class is open: hold at FF, where two
scan inputs of the west edge end 2.9 ps short (setup is met by 1.1 ps at
SS, hold at SS and TT by 2.5 and 3.5 ps). Its cause is in run record r21:
the repair session read the constraints before the extraction, so the
port budgets it repaired against counted from a reference register chosen
on unloaded wires, and it timed that path 53 ps better than sign-off
does. The repair session now reads the extraction first. A trial second
pass with that change, on r21's first-pass database, passed every
sign-off check (run r22: hold +5.1 ps at FF, setup +6.9 ps at SS); the
make flow with it has not yet been built to the end: run r23 rebuilt C0
with `make c0` on a new machine through the finish stage, where sign-off
reads hold -64.6 ps at FF against r21's -18.0 ps, and stopped in the first
repair pass (`runs/r23_c0_make_rebuild.rst`). Every project script passes on C0, the
clock report with both edges within 12.1 ps of their mean, and the step
path keeps +232.4 ps at SS. `make signoff-c0` from a clean checkout and
release 1.1 have not run.

C0's routed layout is `runs/fortore_hmm_c0_routed.png` (r21, second repair pass) and the
congestion map of its global route `runs/fortore_hmm_c0_congestion.png`
(r18): the band between the bank rows and the hash in the west flank run
hottest, with no overflow.

## What is closed and what is open

Closed: the specification, reference model and bench; the RTL of every unit
at full size; the constraints for `func` and `shift`; the flow to GDS with the
floorplan, power grid, pins, scan chains, bank clocks, clock-leaf repair,
slew repair on the final global routes and the repair stage on the routed
block; A0 sign-off (r13, repeated from a clean checkout in r16); the B0
model, bench cases, RTL patch, ECO stage, sign-off configuration and B0
sign-off (r16); the project's scan, reset, Vt, strap, step-path and floorplan
checks on both; the hand-off views of both (`make views`) and the
integration notes; release 1.0 (r16).

Closed for C0: the plan and its review (specification, section 10.6; C1
to C3 of the review table), its flow settings and make targets, the
outline within the area goal with A0's port order, the routed and repaired
block (r21) with its views, the trace of the repair stage's access-point
stop (r19), and in r21 every sign-off class but hold at FF: setup, slew and
load, clock-pin slew, port skew, IR, DRC, LVS and routing, and every
project script, the clock report among them.

Open:

* C0 is not signed off (run r21, `signoff/pending`): hold at FF, -2.9 ps
  on two west scan inputs (`scan_in[3]` to `beat_data[155]`, `scan_in[2]`
  to `beat_data[147]`). The cause and its fix are in run record r21; a
  trial of the fix passed every sign-off check (r22), and the make flow
  with it has been built only through the finish stage (r23). Setup at SS is met by only 1.1 ps, on
  the compare path that carries hold buffers for a short path from the
  bank capture registers. `make signoff-c0` from a clean checkout and
  release 1.1 have not run.
* C0's views (`make views-c0`, r21): read back at SS, the Liberty model is
  71.0 ps optimistic for hold and 20.9 ps pessimistic for setup at one
  port, `hdr_in_data[369]`, against the accuracy limits of 70 and 20 ps
  that the integration notes state; every other port and the FF model are
  within them. The model gives each arc one value from the late analysis,
  and this input's path carries a chain of hold buffers whose early and
  late delays lie far apart.
* The clock report's per-edge limit: three east port registers 33.0 ps (A0)
  and 32.0 ps (B0) from the east mean at SS, against 30 ps (r16). Three
  attempts missed it (r10, r12, r13; see `signoff/pending` and the run
  records). Sign-off's own port skew bar, 62.5 ps from the clock's mean,
  passes at 50.5 and 51.4 ps. B0 keeps A0's clock tree, so it cannot move.
  C0's own tree, with leaves planned for its port registers, passes it
  (within 12.1 ps, r21).
* The displacement step in B0 keeps 58.1 ps at SS. The victim select costs
  about 247 ps of the step path, more than the 150 ps that the specification
  reserves for it in A0; the path is met because A0 closed it at +304.9 ps.
* A ring reset that lands while the core is taking a command can leave the
  core's copy of the B0 enable under either value (interface document,
  section 2.4); the add then runs under 0 or under the old setting.
* Bench mutant 105 (`insert_engine.v`, `~in_stash` stuck at 1) survives on
  both revisions; the verification plan gives why no input can show it.
* The four-state reset check's runs on the routed and ECO netlists (A0 and
  B0 in r16, C0 in r21) were made before the check read the registers after
  each ring reset, and have not been repeated; they need the routed
  databases, which `make signoff` and `make signoff-c0` rebuild. The
  placed netlists of A0 and C0 and B0's synthesized netlist pass it with the
  register reads (commit `8b37945`).

## Use

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
Python 3, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, the floorplan check with its negative runs and the early sign-off, for A0 and for C0, and the four-state reset check on the RTL of A0, B0 and C0 with its faults |
| `make bench` | the bench on the RTL |
| `make model` | regenerates `tests/cases` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | one flow stage each, in `build/flow` |
| `make check-floorplan` | holds the flow's settings and the placed design to the floorplan and scan targets, which the check fixes for each revision |
| `make check-floorplan-negative` | the floorplan check on a floorplan that breaks every target and on settings with a changed utilization and aspect, each of which must fail |
| `make ci-reset` | the four-state reset check on the RTL of A0, B0 and C0, and its faults, each of which must fail |
| `make signoff` | rebuilds A0 to GDS and through the repair stage, then B0, and runs `signoff` and the project's own scripts on both, with their negative runs (`SIGNOFF_FLAGS=--record` records the figures) |
| `make repair` | port balance, hold and slew repair on the routed block, in `build/eco_repair`; its database is the one signed off |
| `make b0` | the B0 ECO on the repaired A0 block, in `build/b0` |
| `make b0-bench` | the A0 bench run that the B0 bench has no room for, on the patched RTL |
| `make views` | hand-off views of A0 and B0 in `build/views` |
| `make step-path` | the displacement step's slack at SS on the sign-off extraction (150 ps for A0, met for B0); part of the sign-off scripts |
| `make picture` | draws A0's signed-off database into `runs/fortore_hmm_routed.png` |
| `make c0` | builds C0 through its repair stage in `build/c0` (`c0-synth` to `c0-finish`, `c0-repair` for single stages) |
| `make check-floorplan-c0` | holds C0's settings and placed design to its own floorplan targets, A0's port order among them; `check-floorplan-c0-negative` must fail on settings with a raised area goal |
| `make signoff-c0` | rebuilds C0 from an empty work area and runs `signoff` on `signoff/fortore_hmm_c0.toml`, the project's scripts with their negative runs, the floorplan check and the remaining bench run |
| `make views-c0` | hand-off views of C0 in `build/views/c0` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | replay bench, reference model and its generated cases |
| `constraints/` | SDC by mode |
| `flow/`, `Makefile`, `mk/` | flow settings and hooks; `flow/c0/` holds C0's own |
| `scripts/` | the project's own checks, and the scripts for pin order, layout pictures, congestion maps and the access-point trace |
| `signoff/` | sign-off configurations of A0, B0 and C0, locked limits, open items |
| `eco/` | the B0 RTL patch, its victim-select netlist source and the ECO stage |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and run records |
