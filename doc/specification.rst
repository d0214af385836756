..
   ==========================================================================
   specification.rst -- Fortore-HMM block specification
   ==========================================================================

###################################
Fortore-HMM block specification
###################################

1 Design
========

Fortore-HMM matches gRPC and HTTP/2 header fields against a table of 2,048
rules and returns 32-bit routing metadata for each header. One block sits
behind each 400G port's HPACK decoder. Headers arrive as 512-bit beats with a
12-bit tenant, an 8-bit header-name index and start and end flags, valid-only
with no backpressure. The block is one flat level, ``fortore_hmm``, closed on
ASAP7 at 800 MHz. Two revisions exist: A0, the frozen netlist, and B0, A0
plus the victim-policy change of section 12. C0 is a derivative with B0's
function, implemented again from synthesis in a die of 85% of the area
(section 10.6).

The rule table is a two-table cuckoo hash. Table A holds each rule's primary
bucket and table B its alternate bucket. Each table has 256 buckets of four
ways, and each way is one pair of banks, so a bucket is one row read from four
key banks and four result banks at one edge. A header is hashed into a 32-bit
fingerprint ``fp`` and an 8-bit bucket index ``b1``. A lookup reads
``A[b1]`` and ``B[b2]`` at once, with ``b2 = b1 ^ fold(fp)``, compares the
eight ways, the 24-entry stash and the in-hand entry of the insert engine, and
returns the highest-priority hit. Because ``fold`` depends only on the
fingerprint, an entry moves between its two buckets without its string.

Rules are added and deleted through ring registers. The insert engine runs the
cuckoo displacement walk in cycles that no lookup uses, one displacement step
every two cycles.

The units and their measured size are listed in section 13.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two asynchronous clock domains.

========== ========== ============== =============== ===============================================
Clock      Port       Period, func   Period, shift   Contents
========== ========== ============== =============== ===============================================
clk_core   clk_core   1.25 ns        10 ns           beat input, hash, lookup, banks, stash, engine
clk_ring   clk_ring   4.0 ns         10 ns           ring stage, registers, command and status link
========== ========== ============== =============== ===============================================

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en``
held at 1, both clock ports driven at 100 MHz by the tester). Capture uses the
functional clocks in ``func``.

Either clock can stop, without glitches, outside reset. The crossings complete
when it runs again.

2.2 Resets
----------

Each domain has its own active-low reset pin, ``rst_core_n`` and
``rst_ring_n``. Each pin passes through a plain two-flop synchronizer in its
own domain, so both its assertion and its release reach the logic at a clock
edge. Every other flop takes a synchronous reset from the synchronizer's
output, or holds data under an enable and takes no reset. The two
synchronizer flops of each domain are the only flops outside the scan chains.

A reset is defined by its domain's clock edges. Let e1, e2 and e3 be the
first three edges of the domain's clock after the pin changes.

* The reset takes effect at e3 after the pin falls. Flops take their reset
  values at e3, so ``res_out_valid`` (or ``ring_out_valid``) is 0 from e3.
  Beats or frames sampled at e1 and e2 are still processed, but a header whose
  result would leave at or after e3 gets no result.
* The reset ends at e3 after the pin rises. e3 is the first edge at which the
  domain samples its ports: a beat or frame presented in the cycle ending at e3
  is accepted, one presented in the cycle ending at e2 is ignored.

At the rated periods the minimum assertion is 40 ns for both pins (32
clk_core cycles, 10 clk_ring cycles). This covers the pin's own synchronizer
and two edges of the other domain's synchronizers of the handshake levels that
the reset clears (section 8.3), so that each domain sees the other's levels
settle while the reset is still held. Both clocks must run during reset.

Either clock can run slower than its rated period, and either can be the
faster. The minimum assertion is then the longest of 40 ns, 32 clk_core
cycles and 10 clk_ring cycles.

At power-up both pins are held low until both clocks have run for the minimum
assertion.

2.3 What a reset of one domain does
-----------------------------------

A core reset empties the lookup pipeline, drops the command busy and
acknowledge levels, zeroes the counters and the round-robin pointer, and
starts the table clear of section 6.8. The command data registers (copy of the
staging words, result code, counter snapshot) keep their values, because the
ring may be reading them. A command request that the ring still holds is
taken after the clear and executed from the start.

A ring reset drops the frame in flight (``ring_out_valid`` is 0), the command
request level, the counter-mirror request and the status result, and restores
the control register. The staging registers keep their values. A command
already taken by the core completes in the core. Its acknowledge is ignored by
the ring, and ``STATUS.busy`` reads 1 until the core is idle again. A command
whose request was high when the ring reset took effect is either taken and
executed in full, or not taken at all; which of the two happens depends on the
clock phase. The counters show it where the command changes one. Otherwise
software repeats the command, which is harmless for every operation.

Both resets together leave an empty table, which the core clears after its
reset, and an idle ring.

3 Ports
=======

The ports are grouped by die edge. Every input is driven by a
BUFx2_ASAP7_75t_R and every output loads 4 fF on the west and east edges and
8 fF on the north edge.

======= ==================== ====== ===== ===============================================
Edge    Port                 Width  Dir   Timing
======= ==================== ====== ===== ===============================================
west    clk_core             1      in    core clock
west    rst_core_n           1      in    asynchronous, active low
west    hdr_in_valid         1      in    500 ps input delay to clk_core
west    hdr_in_start         1      in    same
west    hdr_in_end           1      in    same
west    hdr_in_tenant        12     in    same
west    hdr_in_name          8      in    same
west    hdr_in_data          512    in    same
east    res_out_valid        1      out   600 ps output delay to clk_core
east    res_out_hit          1      out   same
east    res_out_tenant       12     out   same
east    res_out_name         8      out   same
east    res_out_fingerprint  32     out   same
east    res_out_priority     4      out   same
east    res_out_metadata     32     out   same
north   clk_ring             1      in    ring clock
north   rst_ring_n           1      in    asynchronous, active low
north   ring_in_valid        1      in    1.8 ns input delay to clk_ring
north   ring_in_cmd          2      in    same
north   ring_in_addr         16     in    same
north   ring_in_data         32     in    same
north   ring_in_station_id   4      in    static strap, timed as ring_in
north   ring_out_valid       1      out   1.8 ns output delay to clk_ring
north   ring_out_cmd         2      out   same
north   ring_out_addr        16     out   same
north   ring_out_data        32     out   same
south   scan_en              1      in    held by case analysis in each mode
south   scan_in              20     in    scan chain inputs
south   scan_out             20     out   scan chain outputs
======= ==================== ====== ===== ===============================================

The register-level behaviour at the ports is given in the interface
document. Every functional output is defined in every cycle: an output
register that has nothing to send holds all zeros. ``scan_out`` is defined in
``shift`` only; in ``func`` it shows the last flop of its chain, which can be
a data register without reset.

4 Hash
======

4.1 Matrix
----------

The hash is a linear map over GF(2) from 532 input bits to 40 output bits.
The input vector ``u`` is the beat's data (``u[511:0] = hdr_in_data``), then
the tenant (``u[523:512]``) and the name (``u[531:524]``). Byte k of a header
is ``hdr_in_data[8k+7:8k]``, and bytes beyond the header's length are zero.

Column i of the matrix (i from 0 to 531) is the low 40 bits of the following
64-bit function, with all arithmetic modulo 2^64:

.. code-block:: text

   z = (i + 1) * 0x9E3779B97F4A7C15
   z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
   z = (z ^ (z >> 27)) * 0x94D049BB133111EB
   z = z ^ (z >> 31)
   column(i) = z[39:0]

Software computes ``fp`` and ``b1`` with the same map, since the engine never
sees the header string.

4.2 Beat hash and fold
----------------------

For a beat, the data hash is ``X = XOR of column(i) over every i < 512 with
u[i] = 1``, and the tenant-and-name hash is ``N = XOR of column(i) over
512 <= i < 532 with u[i] = 1``. The running state ``S`` (40 bits, zero after
reset) is updated by every beat with ``hdr_in_valid`` set::

   S' = (start ? 0 : rotl1(S)) ^ X ^ (end ? N : 0)

where ``rotl1(S) = {S[38:0], S[39]}``. Tenant and name enter only with the end
beat, so their values on earlier beats do not matter. On an end beat,
``fp = S'[31:0]`` and ``b1 = S'[39:32]``. A beat without start that follows an
end beat continues from ``S``; the header it ends is answered like any other.

The alternate bucket is ``b2 = b1 ^ fold(fp)`` with
``fold(fp) = fp[7:0] ^ fp[15:8] ^ fp[23:16] ^ fp[31:24]``.

5 Lookup pipeline
=================

5.1 Stages
----------

The latency is 8 core cycles for every header. Cycle t holds the end beat on
the input ports, and its result is on ``res_out_*`` in cycle t+8.

=============== ================================================ ==================================================
Edge at end of  Register                                         Work in the cycle before
=============== ================================================ ==================================================
t               input                                            port to flop
t+1             hash 1                                           sixteen 40-bit word partials, tenant-name partial
t+2             hash 2 (running state ``S``)                     XOR of the partials with ``rotl1(S)``
t+3             address (``b1``, ``b2``, key, claim)             ``b2 = b1 ^ fold(fp)``
t+4             bank read latched; stash winner and in-hand hit  bank address mux; stash and in-hand compare
t+5             lookup read capture (8 key words, 8 results)     SRAM clock to output
t+6             way winner                                       eight key compares, way winner select
t+7             output                                           resolve among three candidates
=============== ================================================ ==================================================

Only beats with ``hdr_in_valid`` and ``hdr_in_end`` set become lookups. The
address register's valid flag is the lookup's bank claim: when it is set, the
banks are read for the lookup at the next edge (t+4), and that edge is
**claimed**. Every other edge is **free** for the insert engine.

5.2 Snapshot
------------

A lookup sees the table, the stash and the in-hand entry as they stand just
before its edge t+4: the banks return what was written up to edge t+3, and the
stash and in-hand compares use the register values held in the cycle before
t+4. The engine writes the banks only at free edges, and changes the stash and
the in-hand entry at any edge, each change moving a rule between places at one
edge. Every rule is therefore in exactly one place in every cycle, and visible
to every lookup.

5.3 Matching
------------

A table way hits when its valid bit is set and its tenant, name and
fingerprint equal the header's; the bucket is implied by the row. A stash
entry or the in-hand entry hits when it is valid and its tenant, name,
fingerprint and ``b1`` equal the header's. Each candidate is latched with its
priority and metadata in the register that holds its hit:

* the stash winner (highest priority among hitting entries, lowest index on a
  tie) and the in-hand hit at t+4;
* the way winner (highest priority among the eight ways, ties to the lower
  way, table A before table B) at t+6.

At t+7 the highest priority among the three wins, ties going to the way
winner, then the stash winner. Priority 15 is the highest. A rule's identity
is its tenant, name, fingerprint, ``b1`` and priority, and the engine never
stores one identity twice, so two hits of one header always differ in
priority.

5.4 Result
----------

A result carries ``res_out_valid = 1``, the header's tenant, name and
fingerprint, and on a hit ``res_out_hit = 1`` with the winner's priority and
metadata. On a miss the hit, priority and metadata fields are 0. A lookup
whose edge t+4 falls within a table clear (section 6.8) is a miss, whatever
the stash and the in-hand entry hold.

6 Insert engine
===============

6.1 Storage formats
-------------------

Each key bank word is 64 bits, and each result bank word holds the 32-bit
metadata of the same way.

========= ========== ============================
Bits      Field      Meaning
========= ========== ============================
31:0      fp         fingerprint
39:32     name       header-name index
51:40     tenant     tenant
55:52     priority   15 is the highest
56        valid      way holds a rule
63:57     zero       written as 0
========= ========== ============================

A stash entry and the in-hand entry hold valid, priority, tenant, name,
fingerprint, ``b1`` and metadata (97 bits). A rule stored in table A at row r
has ``b1 = r``; one stored in table B at row r has ``b1 = r ^ fold(fp)``.

6.2 Commands
------------

The engine runs one command at a time, copied from the ring's staging
registers when the command is taken (section 8.2): add (key, priority, ``b1``,
metadata), delete (key, priority, ``b1``) and clear. The engine derives
``b2 = b1 ^ fold(fp)`` from the copy.

Each command ends at its **done edge**, which loads the result code, raises
the acknowledge level and updates the counters (section 8.4). The done edge is
the edge of the command's last action.

============== ===== ===================================================
Result code    Value Meaning
============== ===== ===================================================
none           0     no result yet (after a ring reset or a new command)
added          1     a new rule was stored
updated        2     an existing identity had its metadata rewritten
deleted        3     the rule was removed
not found      4     delete of an absent identity
table full     5     add refused, nothing written
cleared        6     table and stash emptied
============== ===== ===================================================

6.3 Engine timing rules
-----------------------

The engine is a state machine in the core domain. Each action below happens
at one edge, and every condition that selects it is taken from register
values held in the cycle before that edge. An action that reads or writes a bank waits for the next free
edge; every other action takes the next edge, claimed or not. A waiting action
keeps all its inputs, since only the engine changes the banks, the stash and
the in-hand entry.

6.4 Probe
---------

1. **Take** (any edge): the command registers load the staging words and the
   busy level rises. A clear goes to section 6.8; add and delete continue.
2. **Read** (free edge): read ``A[b1]`` and ``B[b2]``, all sixteen banks.
3. **Capture** (next edge): the engine's own 384-bit step register takes the
   four ways of ``A[b1]`` (key and result words), and eight match flags and
   eight empty flags are latched for the ways of both buckets. A way matches
   when it is valid and its tenant, name, fingerprint and priority equal the
   command's. It is empty when its valid bit is clear.
4. **Decide**: the next action follows from the flags and from the stash
   compare against the command (valid entries with equal tenant, name,
   fingerprint, ``b1`` and priority).

6.5 Add
-------

The first case that applies is taken.

1. Identity in the stash: write the metadata into that entry (next edge).
   Done, updated.
2. Identity in a way: write the metadata into that way's result bank at its
   row (free edge). Done, updated.
3. An empty way in ``A[b1]``: write the rule into the lowest such way (key and
   result words, free edge). Done, added.
4. An empty way in ``B[b2]``: the same in table B. Done, added.
5. No free stash entry: nothing is written (next edge). Done, table full, and
   the failed-add counter counts it.
6. Otherwise the walk starts: the rule becomes the in-hand entry (next edge),
   with an eviction count of 0. The step register still holds ``A[b1]``, which
   is full, so the walk's first step works on table A at row ``b1``.

6.6 Walk
--------

A step works on the bucket in the step register (table X, row r) and the
in-hand entry H.

1. The bucket has an empty way: write H into the lowest empty way (free edge),
   and H becomes invalid. Done, added.
2. The eviction count is 64: H moves into the lowest free stash entry (next
   edge). Done, added.
3. Otherwise **evict** (free edge): the victim V is way ``rr`` of the bucket,
   where ``rr`` is the global 2-bit round-robin pointer. H is written over V in
   both banks, V becomes the in-hand entry (its ``b1`` from section 6.1), and
   ``rr`` and the eviction count advance by one. At the same edge the engine
   reads V's other bucket, row ``r ^ fold(fp_V)`` of the other table. At the
   next edge the step register captures that bucket, and the following cycle
   runs the next step.

With no lookups, a walk runs at exactly one eviction every two cycles. A
claimed edge stalls an eviction, which retries at the next edge; with a
lookup every cycle the walk makes no progress. Only the engine fills the
stash and it runs one command at a time, so a walk that started with a free
stash entry always has one at its end.

The eviction is the path that sets the clock: from the step register through
empty-way detect, victim select, the four ways' fingerprint folds (computed in
parallel and then selected), the next row, the claim check and the bank
address and write-enable mux, to the pins of all sixteen banks.

6.7 Delete
----------

1. Identity in the stash: the entry becomes invalid (next edge). Done,
   deleted.
2. Identity in a way: the way is written (free edge) with the refill entry,
   or with zeros if there is none. The refill entry is the lowest-index valid
   stash entry whose bucket in that table is the freed row (``b1`` for table
   A, ``b1 ^ fold(fp)`` for table B); it becomes invalid at the same edge.
   Done, deleted.
3. Otherwise nothing changes (next edge). Done, not found.

6.8 Clear
---------

A clear writes zero to rows 0 to 255 of all sixteen banks, one row at each of
256 consecutive edges, whether the edges are claimed or not, and empties the
stash and the in-hand entry at its first edge. Every lookup whose edge t+4
falls on one of these edges is a miss.

* After a core reset, the clear's first edge is the reset's end edge e3, and
  its last is e3+255. The core becomes ready (``STATUS.core_ready``) at the
  last edge. A command request waits until then.
* A clear command taken at edge T writes at T+1 to T+256, and T+256 is its
  done edge (cleared). It zeroes the rule counter; the lookup, hit and
  failed-add counters keep counting.

A clear keeps the round-robin pointer. The stash count falls to 0 at its
first edge and the rule counter at its done edge.

7 Stash
=======

The stash holds 24 entries in flops. Only the engine writes it: an add's
metadata update, the end of a walk after 64 evictions, a delete, a delete's
refill and a clear. A free entry is taken at the lowest index. Each lookup
compares all entries in the cycle before its edge t+4 (section 5.3).

Stash depth is the block's sizing parameter (8 to 24 accepted). It sets the
table load at which adds fail, not the lookup rate; section 13 records the
chosen depth and its reason.

8 Ring registers and crossings
==============================

8.1 Ring stage
--------------

The ring carries one frame per ring cycle. A frame sampled at a ring edge
leaves on ``ring_out_*`` after that edge, one ring cycle later. A request
(read or write) whose address bits 15:12 equal ``ring_in_station_id`` is
replaced by its response; every other valid frame is copied unchanged. The
register map and the response codes are given in the interface document.

8.2 Command handshake
---------------------

The handshake is four-phase on levels.

1. An accepted write to ``COMMAND`` raises the request level ``req`` and sets
   the status result to none. The ring accepts it only while no command is
   pending, where pending is ``req`` or the synchronized busy level.
2. The core samples ``req`` through two flops. At the first edge at which the
   second flop reads 1, the engine is idle and the clear is over, it takes the
   command: it copies the staging words and raises ``busy``.
3. At the done edge the core loads the result code and raises ``ack``;
   ``busy`` stays high.
4. The ring samples ``ack`` through two flops. At the first ring edge at which
   the second flop reads 1 while ``req`` is high, the ring copies the result
   code and drops ``req``.
5. The core, seeing its synchronized request low, drops ``ack`` and ``busy``
   at the same edge. The ring sees busy low two edges later, and the next
   command can be accepted.

Busy covers the whole handshake, so the ring can never see an idle core while
the core still owes an acknowledge. The staging words are stable while
``req`` is high, and the result code while ``ack`` is high.

8.3 Crossings
-------------

Every path between the domains is one of these; any other is a defect.

============================== ============= ============================================================
Crossing                       Direction     Scheme
============================== ============= ============================================================
command request ``req``        ring to core  two-flop synchronizer
staging words and operation    ring to core  held while ``req`` is high, copied when the command is taken
``busy``                       core to ring  two-flop synchronizer
``ack``                        core to ring  two-flop synchronizer
result code                    core to ring  held while ``ack`` is high, copied when the ring sees it
mirror request                 ring to core  two-flop synchronizer
mirror acknowledge             core to ring  two-flop synchronizer
counter snapshot               core to ring  held while the mirror acknowledge is high
core ready                     core to ring  two-flop synchronizer
``rst_core_n``, ``rst_ring_n`` pin to domain two-flop reset synchronizer
============================== ============= ============================================================

The synchronizers of levels from the other domain take no reset: they keep
sampling through a reset of their own domain, so that a domain leaving reset
sees the other domain's levels as they are.

8.4 Counters and mirror
-----------------------

The core counts rules in the table (12 bits, added minus deleted, zeroed by a
clear), stash entries (5 bits, the number of valid entries), lookups (32 bits,
one per result), hits (32 bits) and failed adds (32 bits). The ring keeps a
mirror, refreshed continuously by a four-phase exchange: the ring raises its
mirror request whenever the request and the synchronized acknowledge are both
low; the core, seeing the request, copies the counters into its snapshot and
raises its acknowledge; the ring, seeing the acknowledge, copies the snapshot
and drops its request; the core drops its acknowledge when it sees the request
low. A counter read returns a value that the counter held at most 9 clk_ring
and 6 clk_core cycles before the edge that samples the read. At the rated
periods the phases of the two clocks keep that age within 34 ns.

9 Scan and clock gating
=======================

Every flop but the two reset synchronizers is a scan flop (SDFHx*, QN only,
so chains invert). There are 20 chains, stitched by location in the layout:
chains 0 to 17 hold core flops and chains 18 and 19 ring flops, at most 400
flops a chain, with no lockup latch. No chain ends on a synchronizer's first
stage. The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` with the
outputs tied low, and the layout rewires them.

Registers wider than 16 bits that load under an enable are clock gated through
a wrapper around the kit's ICG cell, whose test enable is ``scan_en``: the
input register, the hash partials and state, the address key, the lookup read
capture, the stash entries, the in-hand entry, the step register, the command
registers, the counter snapshot and the ring's staging and mirror registers.

10 Floorplan, power grid and clock tree
=======================================

10.1 Outline
------------

The die is a 1.6:1 rectangle with its long edges north and south. The core
is sized for 50% starting utilization, taken as synthesized standard-cell
area plus macro area over core area, with a 2.16 um margin to the die on
every side. From the first synthesis at stash depth 24 (4,846.5 um2 of cells,
8,426.9 um2 of banks) this gives a core of 207.41 x 127.98 um and a die of
211.68 x 132.30 um.

10.2 Banks, channels and pins
-----------------------------

Table A's eight banks stand in a row along the south core edge and table B's
along the north edge, so the band between the rows holds the hash, address,
compare and engine logic. Each way is a key bank and its result bank with
their pin edges facing a 10 um channel, and the four way pairs of a row abut
back to back (row width 140.32 um, centred). The bank pins sit on M4 at the
channel, so the read buses leave through the channel mouths into the band. A
placement blockage covers each bank row and a 2 um halo.

The ports are placed by interface, as the table below shows.

=========== ===========================================================
Edge        Ports
=========== ===========================================================
west        ``clk_core``, ``rst_core_n``, ``hdr_in_*``
east        ``res_out_*``
north       ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``, east of the bank row
south       ``scan_*``, west of the bank row
=========== ===========================================================

10.3 Power grid
---------------

The grid has four layers of its own. M1 and M2 rails follow the cell rows.
M9 straps, 1.2 um wide in VDD and VSS pairs at a 6.4 um pitch, cover the core
and are the block's supply pins; the pitch leaves both supplies over every
bank, the 8.36 um result bank included. Each rail joins every M9 strap that
crosses it through a stack of two cut columns. M8 straps of the same width
and pitch run over the two bank rows only, because over cell rows they block
the rail stacks.

The banks' supply pins are horizontal M4 stripes, 96 nm wide. Every M8 strap
lands on the stripe beneath it through a stack of six cuts, and the M8 straps
join the M9 straps where they cross. A bank draws 3.5 mW (key) or 3.0 mW
(result) in the sign-off power run: the SRAM view's 2.3 mW on the workload
plus the 1.2 mW or 0.7 mW of this specification. That is 5.0 mA and 4.3 mA
at 0.7 V. Each bank is fed through six or seven stacks per supply, so the
single V5 cut of each stack (11.8 ohm) adds about 2 ohm, or 10 mV, against
the 21 mV that 3% allows. The drop figures rest on the typical-only SRAM
views and are estimates. The rail stacks and the vias between M8 and M9 use
a 114 nm cut pitch and the bank stacks 80 nm, since the kit's default pitch
breaks the V6 spacing rule and 80 nm the V8 rule. Six cuts keep a bank stack's M5 and M7 pads under their
480 nm and 640 nm limits on horizontal width.

10.4 Clock tree
---------------

Each clock has one tree, built at the slow corner from BUFx12 buffers with
its wire estimated on M6. Register sinks are clustered by at most 12 within
20 um, and the tree is routed on M6 and M7 (section 10.5). The clock gates
are sinks of the root tree and each drives a tree of its own. The banks'
clock pins are taken off the net while the tree is built and then joined to
the leaf net of the nearest register clocked by the same root, one bank to a
leaf, so the banks are clocked with the registers rather than ahead of them.

The tree builder leaves some registers far from their leaf buffer and some
leaf nets long, and both slew past the 60 ps clock-pin limit at TT. After the
tree is built, every register more than 30 um from its leaf buffer moves to
a leaf buffer of the same clock gate within 30 um, or else gets a buffer
beside it. Every leaf net longer than 40 um (half perimeter) has its sinks
grouped within 18 um, and each group gets a buffer of its own, so all sinks
of that leaf keep the same depth.

Port budgets count from the mean register arrival. The limits at sign-off are
62.5 ps from the mean (5% of the period) and, for this block, 30 ps from the
mean of the port registers of the same edge. After the tree is built, each
register on a ``hdr_in`` or ``res_out`` path whose late arrival at the slow
corner lies more than 12 ps from the mean of its edge's port registers is
moved, behind the same clock gate, to a leaf within 40 um or an upper net of
its own clock path within 80 um, whichever arrives nearest that mean, at most
three registers to a net. A late register with no nearer net gets a buffer of
its own on an upper net. A west register behind a clock gate other than that
of most of its edge aims 18 ps ahead of the mean, because sign-off reads such
registers 18 ps later than the placement estimate does. The moves run in two
passes, the second taking the registers that the first one's moves pushed out.

The routed block then passes through a repair stage, from which the signed-off
database and the B0 ECO start. It times the block on the sign-off command's
extraction at the slow and fast corners. Each port register more than 15 ps
from the mean of its edge moves to the leaf, behind the same clock gate or
clock port and within 40 um, whose registers arrive nearest that mean, at most
three to a leaf. Slew and load are repaired, then hold to the flow's hold
margin, and an endpoint that is left short of the margin with 100 ps of setup
slack gets a buffer of its own, in up to four rounds. The new and resized
cells are legalized with every other cell locked. Every signal wire except the
clock tree's is then removed and the block is routed again from the flow's
guides, because routing only the changed nets left pins of unchanged
neighbouring cells without access.

10.5 Routing layers
-------------------

Signals use M2 to M7 and the clock tree M6 and M7, whose resistance per
micron is 60% of that of M4 and M5. M8 and M9 carry only the
grid. Global routing keeps back 50% of M2, 40% of M3, 35% of M4, 20% of M5
and M6 and 10% of M7, which leaves the lower layers room for pin access in
the dense band between the bank rows.

10.6 C0 outline and floorplan
-----------------------------

C0 carries B0's function (section 12) in a die of at most 23,800 um2, 85% of
the A0 and B0 die. The outline keeps the 1.6:1 shape with west and east as
the short edges and the 2.16 um margin. The core takes the most whole rows
for which the die stays within the goal: 435 rows, a core of 190.51 x
117.45 um and a die of 194.83 x 121.77 um (23,724.7 um2). The first C0
synthesis (4,837.0 um2 of cells, 8,426.9 um2 of banks) gives a starting
utilization of 59.3%. The area goal replaces A0's rule of 50% starting
utilization, which would need a core of 26,528 um2, more than the whole
die.

The bank rows stay as in A0, table A along the south core edge and table B
along the north edge, with the same orientations, so the band between them
still holds the address, capture, compare and engine logic. The table below
compares the two floorplans.

=================================== ==================== ====================
Figure                              A0 and B0            C0
=================================== ==================== ====================
Core                                207.41 x 127.98 um   190.51 x 117.45 um
Bank channel                        10 um                6 um
Bank row width                      140.32 um            124.32 um
West flank (core edge to row)       33.5 um              38.0 um
East flank                          33.5 um              28.2 um
Gap between the bank rows           43.9 um              33.4 um
Halo above and below the rows       2.0 um               1.08 um
Rows of cells in the band           40 um                31.2 um
Area left to cells                  13,840 um2           11,290 um2
=================================== ==================== ====================

The channel carries the 139 signal pins of the key bank and the 75 of the
result bank, which leave the M4 pin edges and turn onto vertical tracks.
After the global-route derating of section 10.5 a 6 um channel offers 100
tracks on M3, 100 on M5 and 84 on M7, 284 for 214 nets, and the banks on
either side leave M5 and M7 free above them. The narrower channels move
16 um of row width into the flanks. The rows start 38 um from the west core
edge, because the west flank holds the input register and the hash, the
largest units after the stash, while the east flank holds the resolver, the
output register and the ring under its pins.

The horizontal demand on a cut through the band at the engine is estimated
below from the units of section 5 and section 6, counting each bus once
where it crosses.

========================================= =======
Bus across the band's centre              Nets
========================================= =======
lookup key to the compares and the stash  52
bucket addresses ``b1`` and ``b2``        16
way winners toward the resolver           148
step register inputs, one side            192
write data to the banks                   96
step address and bank enables             32
stash winner and refill                   100
total                                     636
========================================= =======

The band's 33.4 um between the rows offers, after derating, 452 tracks on
M4 and 417 on M6 (M2 is left to the cells' own wiring), so the band alone
would run at 73%, or 81% once the stacks from the rails to each M9 strap
are counted against M4 and M6. M6 is free above the banks apart from the
stacks under the M8 straps, which take 37% of it, and adds 328 tracks over
each row. On all the tracks the estimate is 47%, against 56% for A0's band
alone.
The first C0 placement's record sets this estimate beside the measured
global-route congestion.

The displacement step's address leaves the engine at the centroid of the
sixteen address pins, about x = 104 um. The farthest address pins, at the
mouths of way 0 and way 3, lie 68 to 73 um away (Manhattan), against about
82 um in A0, and the address pins span 99 um against 115 um.

Every port keeps A0's order along its edge, so the decoder, the steering
block and the ring abut C0 as they abut A0. The west, east and south ports
keep A0's coordinates: the 537 west ports (headers, clock and reset) lie
between 3.8 and 110.4 um at two M4 tracks each, within the 121.8 um edge.
The ring ports keep A0's order and spacing and start 5 um east of the bank
row. The order comes from A0's routed block as a table in the flow.

The power grid is A0's (section 10.3) with the same layers, widths, pitch
and cut pitches. The M9 pitch leaves both supplies over every bank wherever
the rows start, because pitch plus strap width (7.6 um) is less than the
8.36 um result bank. Each bank is fed through the same stacks as in A0, so
the drop is expected near A0's 2.2% and is an estimate resting on the
typical-only SRAM views.

The clock tree is built at the slow corner as in section 10.4, with the same
buffers, clustering and layers. The port registers of the west and east
edges are planned in the tree: after the tree is built, each edge's port
registers leave their leaves for leaf buffers of their own, placed beside
their registers along the edge and driven from one branch per edge and
clock gate, so that the registers of an edge differ only in their leaf
wire. A branch drives at most about 12 leaf buffers, through a further
level where an edge needs more. It joins the tree at the net from which the
predicted register arrival (join net, gate, branch and leaf) lies nearest
the clock's mean, and the branches of one edge's gates are balanced by
their load. Long leaves are split as in section 10.4, from a half-perimeter
of 30 um instead of 40 um, because C0's stash spreads into the west flank
and a stash leaf of 34 um reached 63 ps at TT. Each register is then neither moved between leaves nor
lengthens another leaf, which is what held A0 at 33 ps against the 30 ps
limit.

11 Timing budget
================

Setup is held at SS, 0.63 V, 100 C with 5% OCV and 35 ps setup uncertainty;
hold at SS and FF with 8 ps. The SRAM Liberty views are typical only, so every
figure through a macro carries a 10% derate and is an estimate.

========================================== ========================= ==============================================
Path                                       Available                 Plan
========================================== ========================= ==============================================
hdr_in port to input flop                  1250 - 500 - 35 = 715 ps  flops on the west edge
hash stage                                 about 1150 ps             5 to 6 XOR levels, fan-out of each bit
address register to bank pins              about 1100 ps             bank mux, about 80 um of wire
displacement step                          about 1100 ps             at least 150 ps of slack in A0, kept for B0
SRAM read to capture flop                  1250 - 240 - 35 ps        capture flops at the channel mouth
resolve                                    about 1150 ps             three candidates
output flop to res_out port                1250 - 600 - 35 = 615 ps  flops on the east edge
ring ports                                 4000 - 1800 - 35 ps       ring stage under the north pins
========================================== ========================= ==============================================

12 B0 victim policy
===================

B0 adds bit 0 of the ``CONTROL`` register, the victim-policy enable, which
resets to 0. The core copies it with the staging words when it takes a
command, so every add runs under one policy. With the copy set, the victim of
an eviction is the first lowest-priority way found cyclically from ``rr``,
starting at way ``rr`` itself. The pointer still advances by one after every
eviction. With the copy clear, the victim is way ``rr`` as in A0.

For example, a full bucket whose ways 0 to 3 hold priorities 3, 7, 3 and 9,
with ``rr`` at way 1, evicts way 2: ways 0 and 2 hold the lowest priority,
and way 2 is the first of them from way 1 onwards. With all four priorities
equal the victim is way ``rr``. The B0 bench run ``b0_policy`` covers these
cases, and the enable after each reset and during a walk.

B0 is made as a functional ECO on the routed A0 block. Its bench, sign-off
configuration and frozen table are separate from A0's, and its limits are
the same.

13 Size
=======

The plan put the block at about 51,000 placed cells with a 16-entry stash.
The first synthesis and placement of the full RTL, counted before the depth
was chosen, gave far fewer. The table below gives the counts of the flow runs
recorded in the run log (placed counts exclude taps and fill).

=============================== ============== ==============
Figure                          Depth 16       Depth 24
=============================== ============== ==============
Synthesized cells, with macros  24,509         30,759
Flops                           5,262          6,102
Placed cells                    25,344         31,527
Placed cells after clock tree   not built      36,716
Placed cells, routed            not built      39,748
Standard-cell area, placed      4,471 um2      5,387 um2
=============================== ============== ==============

One stash entry costs about 780 cells with its compare and select, so the
accepted range of 8 to 24 entries moves the count by about 13,000. The depth
is set to 24, the top of the range, which comes nearest the planned size. The
planned size is corrected to about 40,000 placed cells after the clock tree
and hold repair. The gap to 51,000 is in the plan's estimate of the hash and
compare logic, which synthesis shares more than the plan assumed, and no
logic is added to close it. The locked cell ceiling of 102,000 stays well
above the design.
