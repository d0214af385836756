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

The model is built for A0 or for B0. In B0 it also holds bit 0 of
``CONTROL``, which a ring reset clears, and the core's copy of it, which is
loaded with the staging words when a command is taken. With the copy set, an
eviction takes the first way of lowest priority found cyclically from way
``rr``, starting at way ``rr`` itself, and the pointer still advances by one.
With the copy clear, the B0 model behaves exactly as the A0 model, and every
A0 case file is rebuilt bit for bit with the B0 code in place.

The model checks itself while the cases are generated.

* After every core edge each rule identity is in at most one place among the
  banks, the stash and the in-hand entry, and the number of stored rules
  equals the rules committed by completed commands plus the one add in
  progress. Every 512 edges the placement index is checked against a full scan.
* Every add is first planned by a separate functional cuckoo insert under the
  same victim rule, and its result, eviction count and stash use must agree
  with the cycle model.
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
Together they take about 8 MB. The testbench holds at most 131,072 core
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

Case S6 concerns the B0 victim policy and is covered by the B0 run
``b0_policy`` (section 5). Finding R4 and the physical findings R10 and R11
are covered by the flow and the sign-off runs.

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

5 B0 bench
==========

B0 is verified with the same testbench, replaying cases that the model
generates for revision B0, so the bench needs no change. The B0 sign-off
configuration ``design_b0.json`` compiles the patched RTL copy that
``make b0-src`` writes to ``build/b0/src/`` and has the twelve runs listed
below.

================== ===========================================================================
Run                Content
================== ===========================================================================
b0_policy          victim rigs, ``CONTROL`` in stalled walks and after each reset, sustained
                   fill with the policy set (review case S6)
b0_ring_registers  the stimulus of ``ring_registers`` with the frames that B0 returns
ten A0 runs        workload, multibeat, commands, fill, walk_bursts, step_rate, core_reset,
                   ring_reset, clear and random, with ``CONTROL`` left at 0
================== ===========================================================================

The A0 run ``both_resets`` has no room among the twelve. ``make b0-bench``
runs it on the patched RTL, built with Verilator as the sign-off bench builds
it, and fails if it fails. The A0 run ``ring_registers`` writes 1 to
``CONTROL``, which reads back in B0 and sets the policy for its later walk,
so B0 replays its stimulus as ``b0_ring_registers``. The expected frames of
the two differ only in the three ``CONTROL`` reads, because the walk of that
run stays in one closed bucket pair and ends in the stash under either
policy.

5.1 Victim rigs
---------------

Every victim case of ``b0_policy`` is built around one table-A row x. Ways 0
to 3 of A[x] hold rules of chosen priorities, whose table-B buckets are
B[x ^ 1] to B[x ^ 4]. The bucket of the expected victim is left empty, and
those of the three other ways are filled with rules whose table-A bucket is
also A[x]. The rule then added, the walker, has its table-B bucket B[x ^ 5]
filled in the same way. The walker's add therefore ends after exactly one
eviction when the expected way is taken. Any other first victim goes to a
full bucket whose own victim returns to A[x], so the walk takes three
evictions or more. It takes 64 and ends in the stash when the wrong choice
never comes back to the expected way, which is the case for the pointer alone
whenever the victim lies an odd number of ways from it, as in S6.

A wrong victim shows at the ports. ``STATUS`` is read in every ring cycle
while the add runs, and shows busy for at least two more evictions (5 ns,
more than one ring cycle). When the walk ends in the stash, ``STASH_COUNT``
reads 1 instead of 0, and every later command moves in time. After each
walker add, the 21 rules of the rig are looked up and the counters read. The generator
checks that each rig evicts exactly the expected way and, where the other
policy would take another way, that its walk takes at least three evictions.

The rigs are listed below in their order in the run. Each walker add
advances the pointer by one, and a core reset zeroes it.

===== ================= === ============== ====== ============================================
Row   CONTROL at take   rr  Priorities     Victim Case
===== ================= === ============== ====== ============================================
0x10  1                 0   6, 1, 8, 12    1      one lowest way, away from the pointer
0x20  1                 1   3, 7, 3, 9     2      S6: lowest at ways 0 and 2, way 2 found first
0x30  1                 2   5, 5, 5, 5     2      all equal: the pointer, as in A0
0x40  1                 3   2, 9, 6, 2     3      tie on the pointer's way, other lowest way 0
0x50  1                 0   4, 8, 11, 4    0      tie on the pointer's way, other lowest way 3
0x60  0                 1   7, 12, 2, 9    1      writes of 1 refused while the walk is held
0x70  1                 2   8, 3, 12, 10   1      writes of 0 refused while the walk is held
0x80  1                 3   4, 9, 11, 13   0      ring reset while the walk is held
0x90  0, ring reset     0   14, 2, 9, 6    0      first add after that ring reset
0xA0  1, core reset     0   9, 12, 10, 4   3      core reset alone with ``CONTROL`` set
0xB0  0, both resets    0   13, 5, 2, 8    0      both resets with ``CONTROL`` set
===== ================= === ============== ====== ============================================

5.2 b0_policy
-------------

``CONTROL`` reads 0 after power-on. The first five rigs are added with the
policy set and take the pointer through all four positions.

The walker adds of rows 0x60 to 0x80 are held before their first eviction by
headers in 300 consecutive cycles, the first of which has its edge t+4 at the
eviction's edge. During the stall ``STATUS``, ``CONTROL`` and a ``CONTROL``
write of the other value follow each other, so a write falls in every third
ring cycle, and every write is refused with ack code pending. In the third
stall a ring reset of 40 ns takes effect. ``CONTROL`` reads 0 from the end of
the reset, its writes are still refused because the core is busy, and the
walk still takes the victim of the policy that it copied. Refused writes
never change ``CONTROL``, so only this ring reset tells a design that copies
the enable from one that reads ``CONTROL`` directly. The rig of row 0x90 is
then added without a ``CONTROL`` write and takes the A0 victim.

``CONTROL`` is then set and a core reset of 40 ns falls with the core idle.
``CONTROL`` still reads 1, the pointer starts again at 0, and the rig of row
0xA0 takes the B0 victim. ``CONTROL`` is set once more and both resets fall
together. ``CONTROL`` reads 0 and the rig of row 0xB0 takes the A0 victim.

The run ends with a sustained fill on the table that a clear command has
emptied. With the policy set, rules of random priority whose buckets lie in
rows 0x40 to 0x4F of both tables are added until the fourth add is refused.
Bursts of one to five headers, over stretches of 40 to 200 cycles, stall many
of the walks. 145 rules are stored, in 121 of the region's 128 ways and in
all 24 stash entries, after 1,606 evictions. Each rule is then looked up once
and must return its own priority and metadata, while the refused rules miss.
For every stash entry, two deletes that differ from it in one bit of ``b1``
or of the priority, the bit chosen by the slot, must find nothing. 120 more
rules outside the region take the rule count to 265. Each rule is then
deleted and looked up again, and must miss, which a second copy anywhere
would prevent, and every sixteenth delete is followed by a lookup of all
remaining rules. The rule, stash and failed-add counters are read while every
command runs. They read 145, 24 and 4 after the fill and 0, 0 and 4 at the
end.

6 Figures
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

7 Readings of the specification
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
* In B0 a core reset alone leaves ``CONTROL`` as it is, because the
  specification has only the ring reset restore the control register. The
  core's copy of the enable keeps its value through a core reset, like the
  copy of the staging words, and is loaded again when the next command is
  taken, so its value after the reset is never seen.

8 Mutants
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

On B0 the check was run on the patched RTL with the B0 configuration and five
draws (seeds 1 to 5). The patch moves the lines of ``insert_engine.v``, so
the table gives the lines of the patched file.

====== ============ ============== ==================================================
Seed   All modules  Control logic  Survivor
====== ============ ============== ==================================================
1      30 of 30     19 of 20       ``insert_engine.v:304`` (A0 line 299)
2      30 of 30     19 of 20       ``stash.v:117``
3      30 of 30     19 of 20       ``insert_engine.v:137`` (A0 line 134)
4      28 of 30     20 of 20       ``insert_engine.v:137``, ``priority_select.v:27``
5      30 of 30     20 of 20
====== ============ ============== ==================================================

Seeds 4 and 5 first left two more survivors, which the A0 bench leaves with
the same seeds. In ``stash.v:98`` the ``b1`` compare of slot 12 in the
command match was stuck at 1, and in ``insert_engine.v:413`` bit 8 of the
rule counter's decrement was stuck at 0. ``b0_policy`` now catches both: its
stash probes delete identities that differ from each stash entry in one bit
of ``b1`` or of the priority, and its fill takes the rule count to 265 before
the deletes. The survivor left, ``priority_select.v:27``, inverts bit 2 of
slot 17's priority in its compare with slot 2 in the stash winner select.
The fill run makes every pair of slots meet with either slot ahead, but not
at every bit of their priorities, and B0 does not touch this logic. It stays
open.

9 Status
========

All twelve runs pass on the RTL at stash depth 24 under Verilator 5.046 in
about two seconds together, also when every register and memory starts from
random values or from all ones. The sign-off checks of design, bench, coverage
(100% of lines and branches) and mutants pass on the RTL. In run r16 the
gate-level check of the sign-off command passed all twelve runs on the
synthesized and on the final netlist, each from four starts (24 of 24).

On B0, the twelve runs of ``design_b0.json`` pass on the patched RTL in about
1.5 seconds together, and ``both_resets`` passes under ``make b0-bench``.
``ring_registers`` differs on B0 only in its three ``CONTROL`` reads, as
section 5 explains. Coverage is 100% of lines and branches, and mutants pass
as section 8 gives. The twelve A0 runs still pass on the A0 RTL with the
cases that the B0 model rebuilds. Each rig case of ``b0_policy`` and the
sustained fill were also run alone on nine wrong versions of the patched RTL,
which were not kept: the victim always at the pointer, the search starting at
way 0, at the next way or going backwards, the highest priority taken, the
pointer moved past the victim, ``CONTROL`` read by the engine directly,
``CONTROL`` written while a command is pending, and ``CONTROL`` kept through
a ring reset. Each case fails on at least one of them. In run r16 the
gate-level check passed the twelve B0 runs on the resynthesized and on the ECO
netlist, each from four starts (24 of 24).
