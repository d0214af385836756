..
   ==========================================================================
   verification.rst -- Fortore-HMM testbench and test plan
   ==========================================================================

####################################
Fortore-HMM verification
####################################

1 Testbench
===========

The block is verified against a Python reference model that is cycle-exact at
register level in both clock domains. The model is written from the block
specification and the interface document alone. A generator runs it for each
test and writes the stimulus and the expected outputs of every cycle into
``tests/cases/``. The testbench ``fortore_hmm_tb`` instantiates the design
once as ``dut``, replays the stimulus and compares every ``res_out_*`` and
``ring_out_*`` output in every cycle. It reads its files with ``$readmemh``
and nothing else, and it holds ``scan_en`` and ``scan_in`` at 0.

``clk_core`` runs at the period given by ``+period_ns`` and rises at
0.625 + 1.25 n ns. ``clk_ring`` runs at 4.0 ns and rises at 0.3 + 4 k ns. The
pattern of the two clocks repeats every 20 ns, and no ring edge comes closer
than 75 ps to a core edge, so the crossings resolve in one way only and the
model can predict them. The cases are generated for 1.25 ns, and any other
period fails the run with that reason. Inputs change at the falling edge of
their own clock, and the outputs are compared at the same falling edge.

Both reset pins are low from time 0, ``rst_ring_n`` for 46.3 ns and
``rst_core_n`` for 50 ns. Outputs are compared from the edge at which each
domain's reset takes effect (the third edge), so a netlist that starts from
random register contents is judged only once reset has acted. No staging
register is read before it has been written.

The plusargs of the testbench are listed below.

============== =========================================================
Plusarg        Meaning
============== =========================================================
+test=NAME     run NAME, from ``tests/cases/NAME.*.hex``
+period_ns=P   core clock period in ns, 1.25 only
============== =========================================================

A run prints at most twelve mismatches with the domain, cycle, port, expected
and seen value, then the figures. Its last line is ``BENCH PASS``, or
``BENCH FAIL`` with the reason on any mismatch, on a latency that differs
between headers, on a missing figure or on the watchdog, which stops a run
200 ns after the last case cycle.

2 Reference model
=================

The model holds every register that the specification defines: the reset
synchronizers, the header pipeline from input to output register, the hash
state, the sixteen banks, the stash, the in-hand entry, the step register, the
insert engine with its probe, walk, delete and clear timing, the
round-robin pointer, the command handshake and the counter mirror with their
two-flop synchronizers, and the ring frame stage and register map. Its stash
depth is 24, as in the RTL, and the case generator takes every slot count from
that one constant. Each edge
of either clock is evaluated from the values held before it, and a value that
crosses between domains is read as it stands at the other domain's edge.

The model checks itself while the cases are generated.

* After every core edge each rule identity is in at most one place among the
  banks, the stash and the in-hand entry, and the number of stored rules
  equals the rules committed by completed commands plus the one add in
  progress. Every 512 edges the placement index is checked against a full scan.
* Every add is first planned by a separate functional cuckoo insert, and its
  result, eviction count and stash use must agree with the cycle model.
* No staging register is read, and no command is taken, before its staging
  words have been written.
* The rule, stash and failed-add counters change only at edges that the
  specification fixes, so their mirror is also read while commands run. The
  lookup and hit counters are read only after all counters have been still
  for 30 ring cycles with both domains out of reset, because the edge at which
  a result is counted is not specified.
* Every result leaves exactly 8 cycles after its end beat.

3 Case files
============

Each run has four files, each starting with a comment line that names the
generator. ``python3 model/generate_cases.py`` rebuilds all of them bit for
bit from fixed seeds, and ``python3 model/generate_cases.py NAME`` one run.
Together they take about 6 MB. The testbench holds at most 131,072 core
cycles, 32,768 ring cycles and 4,096 beats in one run.

=============== ======== =============================================================================
File            Width    Contents
=============== ======== =============================================================================
NAME.info.hex   32       station strap, core cycles, ring cycles, beats, flags, two eviction counts,
                         a check word
NAME.beats.hex  532      beat dictionary: name, tenant and data, in the order of the hash input
NAME.core.hex   116      one record per core cycle: stimulus and the result expected after the edge
NAME.ring.hex   108      one record per ring cycle: frame and the frame expected after the edge
=============== ======== =============================================================================

The core record is laid out as follows.

========= ========================================================================
Bits      Field
========= ========================================================================
115       ``rst_core_n``
114:112   ``hdr_in_valid``, ``hdr_in_start``, ``hdr_in_end``
111       beat yields a result (for the latency measurement)
107:92    beat dictionary index
91        compare this cycle
90:89     expected ``res_out_valid``, ``res_out_hit``
87:0      expected tenant, name, fingerprint, priority and metadata
========= ========================================================================

The ring record holds ``rst_ring_n`` (107), the input frame (106:56), a timing
mark (55:52), the compare flag (51) and the expected output frame (50:0).
Marks 1 and 2 tag the ``COMMAND`` writes of the two timed walks of
``step_rate``.

4 Runs
======

The testbench has twelve runs, each selected by its plusarg ``+test=NAME``.
The table gives the findings and cases of the design review that each run
covers and the figures that it prints besides ``latency_cycles``, which every
run prints.

================ ========================== ==========================================
Run              Review cover               Figures
================ ========================== ==========================================
workload         R2                         lookup_gbps, stream_start_ns, stream_end_ns
multibeat        R9
commands         R8
fill             R6
walk_bursts      R1, R2
step_rate                                   insert_step_cycles
core_reset       R7, S1, S3
ring_reset       R3, R7, S1, S2, S3
both_resets      R7, S1
ring_registers   R5, S4
clear            S5
random
================ ========================== ==========================================

Case S6 concerns the B0 victim policy, which is not built yet, so the A0
testbench does not cover it. The B0 bench adds a run for it: with the policy
enable set, full buckets whose priorities tie on ways away from the pointer
(for example priorities 3, 7, 3 and 9 with the pointer at way 1, where way 2
is the victim), ties that include the pointer's own way, and no tie at all,
each checked by the lookups that follow the walk; and a toggle of the enable
in every ring cycle of a stalled walk, which must keep the policy copied when
the add was taken. Finding R4 and the physical findings R10 and R11 are
covered by the flow and the sign-off runs.

4.1 workload
------------

283 rules are added through ring commands, with 199 evictions and three
stash entries. Nine pairs of full buckets stand at rows 0x2A (table A) and
0x55 (table B) and at every row one bit away from them, so a fault on any
address bit of any bank aliases two full rows. Then 4,000 single-beat headers
arrive in 4,000 consecutive cycles, 92% of them hits, and no rule is hit twice
in a row. The counters are read at the end.

4.2 multibeat
-------------

Headers of one to four beats carry random tenant and name values on every beat
but the end beat, with idle gaps whose inputs are random. Malformed sequences
follow: an end without start, a start without end, middle beats after an end
beat, and an end without start built to hit through the continued fold.

4.3 commands
------------

Adds into empty ways, an update of an identity under traffic, and the same key
at another priority are followed by two walks into the stash. Two rules equal
in tenant, name and fingerprint to a stash entry but not in ``b1`` (one of
lower priority, one of equal priority) are looked up and updated before and
after the stash entry refills a way. Deletes cover a way with refill in table
A and in table B, a stash entry, and absent identities. Three headers equal to
the in-hand rule but for ``b1`` must miss. A walk that ends in the stash, a
stash metadata update and a stash delete are each met by lookups whose edge
t+4 is one before, on and one after the changing edge.

4.4 fill
--------

The stash is filled and emptied eleven times. A walk in a full bucket pair
depends only on the pair and the round-robin pointer, so each fill plans its
adds first and then gives every rule that will end in the stash the key and
priority chosen for its slot.

Six fills check the stash winner select. The slots are taken in blocks of
eight, and two blocks share one key at all sixteen priorities, rising with the
slot in one fill and falling in the other, while the third block holds a
second key in shuffled order. Each key is looked up and its highest-priority
rule deleted until it misses, so that every pair of slots meets in the winner
select with either slot ahead. At a depth of 16 or less, one key covers the
stash in three fills, with rising, falling and shuffled priorities.

Four fills check the refill. Each comes from one bucket pair whose rules share
their fingerprint, and way 0 of one bucket is then deleted 24 times, so that
it refills from stash entries 0 to 23 in turn. Two fills refill table A
(rows 0x66 and 0x99) and two table B (rows 0xAC and 0x53, with ``b1`` 0x3C
and 0xC3). In each table ``b1`` and the low 24 fingerprint bits are all zeros
in one fill and all ones in the other. Every delete runs while headers claim
the 20 edges after its probe read. A delete in a way then waits for the next
free edge, whereas a delete that finds its rule still in the stash ends at
once, so the ``STATUS`` polls show whether the refill took the right entry.

The last fill checks table full. A pair of distinct rules walks until slots 0
to 15 are used, and one key at sixteen priorities, whose eight highest end in
the stash, fills slots 16 to 23. With the stash full, an update of a way, an
update of every stash entry, an add with a free way in table A and one with a
free way only in table B are taken, and an add that needs a walk is refused
with nothing written. Eight deletes in one table-B bucket then refill it from
stash entries 0 to 7 in turn, and the refused add walks in. Finally the single
key is looked up and its highest-priority rule deleted, sixteen times, so that
the stash winner is chosen among up to eight stash hits and then the way
winner among up to eight ways.

The rule, stash and failed-add counters are read while every command runs.
The last walk into the stash, the add with a free way only in table B and the
refused add are each followed by reads of the counter that they change in
every ring cycle, from the ``COMMAND`` write until 12 ring cycles after the
core is idle, which fixes the ring edge at which the mirror takes the new
count.

4.5 walk_bursts
---------------

118 rules fill a 16-row region. Six walks of 5 or more evictions run under
bursts of one to five back-to-back headers, and every rule is looked up after
each walk. Four in-hand hits are latched one edge before a step lands, and
stash hits fall one edge before and after a delete's refill and a metadata
update.

4.6 step_rate
-------------

Two walks of 1 and 9 evictions, both ending on an empty way, run with idle
banks in a 16-row region loaded with 120 rules. Both ``COMMAND`` writes fall
on the same ring cycle modulo 5.

4.7 core_reset
--------------

A core reset of 40 ns falls in the middle of a header stream, headers during
the clear miss, and an add written during the clear waits for its end. A
reset in the middle of a 64-eviction walk, with two rules in the stash, makes
the held request run again, and ``STASH_COUNT`` is read in every ring cycle
after the release, since the first snapshot after a core reset is taken at its
e3.
The reset pin then falls at each of the 25 core cycles after a ``COMMAND``
write, with the last answered and the first lost header around the fall and
headers at e2 (ignored) and e3 (answered) of the release. Seven more resets
take effect one to seven core edges after the core raises its mirror
acknowledge, each over one rule in the table, with ``RULE_COUNT`` read in
every ring cycle. In some of them the ring copies the snapshot after the reset
edge, and it must still read the count taken before the reset. A second reset
falls during a clear.

4.8 ring_reset
--------------

A ring reset of 40 ns starts at each of the 48 ring cycles of a free-running
64-eviction walk. ``STATUS`` is read in every ring cycle through the reset, so
frames at e1 and e2 of the fall are answered and later ones dropped. At the
release a write at e2 is ignored, and a ``COMMAND`` write at e3 is refused
while the core is busy. Three resets fall during a walk stalled by a
header every cycle, busy reads 1 until the walk ends, and the old acknowledge
is ignored. Seven ring resets fall around the end of a core clear that holds
an add request, so that the request is taken in some and dropped in others.

4.9 both_resets
---------------

Both resets of 40 ns fall three times during a walk and a header stream, with
the ring reset acting from 8 ns before to 21 ns after the core reset. Each
domain is accessed at e2 and e3, the counters read zero, and a command written
during the clear waits for its end.

4.10 ring_registers
-------------------

The identity, staging read-back, ``CONTROL`` (which reads 0 in A0) and every
offset are read. Unmapped and misaligned offsets, read-only registers and a
bad operation are written. Frames for other stations and responses pass
unchanged, and idle frames with random fields give zeros. ``STATUS`` is read
right after each ``COMMAND`` write, followed by a staging write and a
``COMMAND`` write of operation 0, both refused pending. Staging, control and
``COMMAND`` writes are refused in every ring cycle of a stalled walk, which
then completes with its own words.

4.11 clear
----------

Headers arrive every cycle before, during and after a clear command's 256
edges, over 50 rules and two stash entries. A ``COMMAND`` write during the
clear is refused, and the counters are read after the clear and after a
second clear.

4.12 random
-----------

160 random steps add rules in a dense region and elsewhere, delete, update,
delete absent identities, write and read back staging registers, read the
counters and send multi-beat headers, all under random bursts with gaps. The
rule, stash and failed-add counters are read while every command runs.

5 Figures
=========

The figures are measured from what the ports show, not taken from the case
files. They are defined as follows.

=================== ==========================================================================
Figure              Definition
=================== ==========================================================================
latency_cycles      cycles from the cycle that holds an end beat to the cycle that holds its
                    result; the run fails if it differs between headers
lookup_gbps         512 bits times the results of the stream, over the time from the first
                    result to the last plus one period; 409.6 at 1.25 ns
stream_start_ns,    start and end of the result stream of ``workload``, as a window for the
stream_end_ns       power activity
insert_step_cycles  difference of the two completion times of ``step_rate``, over the
                    difference of their eviction counts, in core cycles
=================== ==========================================================================

A completion time runs from the ring edge that samples the ``COMMAND`` write to
the first ``STATUS`` read that shows busy 0. Both walks start at the same
phase of the 20 ns pattern. At two cycles per eviction, 8 evictions take 16
core cycles, or 20 ns, which is exactly five ring cycles, so the sampling grid
of the ring adds no error to the difference.

6 Readings of the specification
===============================

Where the specification allows more than one reading, the model takes the
following one.

* A stash entry changed at the edge t+4 of a lookup (metadata update, delete,
  or the end of a walk) is seen by that lookup as it stood before the edge,
  following the snapshot rule of the specification (section 5.2) and the row
  "lookup and a metadata update" of the interface document.
* A ``COMMAND`` write with operation 0 while a command is pending is answered
  pending (1), not bad op.
* A ``CONTROL`` write in A0 is acknowledged ok (0) and reads back 0.
* ``STATUS.busy`` is the ring's request or the synchronized busy level.
  Adding the synchronized acknowledge changes nothing, because busy covers it.
* ``STATUS.core_ready`` is a core flop set at the last edge of the clear that
  follows a core reset, seen through two ring flops.
* A result is counted at the edge that loads the output register. This is
  not visible, because the lookup and hit counters are read only when still.
* The stash count, like the other counters, reads 0 from the edge at which a
  core reset takes effect.

7 Mutants
=========

The mutant check of the sign-off command was run on the RTL at stash depth 24
with three draws (seeds 1, 2 and 3). Each draw takes 30 mutants over all
modules and 20 in control logic, and the bars are 26 and 14 caught.

====== ============ ============== ========================================
Seed   All modules  Control logic  Survivor
====== ============ ============== ========================================
1      30 of 30     19 of 20       ``insert_engine.v:299``
2      30 of 30     19 of 20       ``stash.v:117``
3      30 of 30     19 of 20       ``insert_engine.v:134``
====== ============ ============== ========================================

The survivors seen so far, with their verdicts, are listed below. Line numbers
are those of the current RTL. A survivor is answered by a test, never by a
change to the design.

======================== ================================== ===============================================
Place                    Change                             Verdict
======================== ================================== ===============================================
``stash.v:101``          ``b1`` bit 7 of slot 6 stuck at 0  caught by fill, whose refill rounds take every
                         in the table-B row compare         slot into table B with every ``b1`` bit at 0
                                                            and at 1
``sram_key_bank.v:17``   address bit 4 of ``key_b3`` stuck  caught by workload, whose full bucket pairs
                         at 1 at the macro                  alias under any address bit of any bank
``insert_engine.v:618``  slot 6 of the stash update select  caught by fill, which updates every entry of a
                         stuck at 0                         full stash and looks each one up
``priority_select.v:43`` one ``ahead`` term of the stash    caught by fill, whose winner rounds make every
                         winner select inverted             pair of slots meet with either slot ahead
``ring_interface.v:219`` ``mirror_ack_sync`` inverted in    caught by fill and random, which read a
                         ``mirror_load``                    changing counter in every ring cycle
``command_link.v:63``    ``reset`` stuck at 0 in            caught by core_reset, whose resets fall just
                         ``snapshot_load``                  after a mirror acknowledge
``insert_engine.v:299``  ``~in_stash`` stuck at 1 in        equivalent, see below
                         ``add_update``
``stash.v:117``          ``reset`` stuck at 0 in the stash  equivalent for resets of the minimum length,
                         count clear                        see below
``insert_engine.v:134``  ``~operation[0]`` stuck at 1 in    equivalent, see below
                         ``operation_delete``
======================== ================================== ===============================================

The three survivors that no input can show are equivalent for the following
reasons.

* ``add_update`` differs only when an add finds its identity both in the
  stash and in a way. The stash match and the way match compare the same
  identity, ``b1`` included, because a way's row implies its ``b1``. Only
  the engine writes the banks and the stash, and it runs one command at a
  time, so nothing moves between the probe read and the decision. One
  identity is never stored twice, so both matches are never set together.
* The stash count is cleared by ``reset | clear_edge``. A core reset sets the
  engine's clearing flag at its first edge, so ``clear_edge`` is high from the
  second edge on and clears the count as well. The snapshot is not loaded
  while the reset is asserted, and a reset of the minimum length of 40 ns
  lasts 32 core edges, so the count is zero before any snapshot can take it.
  Only a reset of one edge, below the specified minimum, would show the
  mutant.
* ``operation_delete`` is read only together with the engine's decide state.
  That state follows a probe read, which a clear never makes, and the
  operation copy is loaded only when the engine is idle. The operation is
  therefore never 3 while the engine decides, and ``operation[1]`` alone
  selects the delete in every reachable state.

8 Status
========

All twelve runs pass on the RTL at stash depth 24 under Verilator 5.046 in
about two seconds together, also when every register and memory starts from
random values or from all ones. The sign-off checks of design, bench, coverage
(100% of lines and branches) and mutants pass on the RTL. The runs on the
synthesized and final netlists have not been made yet.
