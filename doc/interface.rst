..
   ==========================================================================
   interface.rst -- Fortore-HMM ports, frames and registers
   ==========================================================================

####################################
Fortore-HMM interface
####################################

1 Header input and result output
================================

1.1 Beats
---------

A beat is sampled at each rising edge of ``clk_core`` at which
``hdr_in_valid`` is 1. There is no backpressure: every valid beat is taken.

=============== ====== ==============================================================
Port            Width  Meaning while ``hdr_in_valid`` is 1
=============== ====== ==============================================================
hdr_in_valid    1      a beat is present
hdr_in_start    1      first beat of a header; restarts the hash
hdr_in_end      1      last beat of a header; the header is looked up
hdr_in_tenant   12     tenant, read on the end beat only
hdr_in_name     8      header-name index, read on the end beat only
hdr_in_data     512    header bytes, byte k on bits 8k+7:8k, zero beyond the header
=============== ====== ==============================================================

A single-beat header has both start and end set. While ``hdr_in_valid`` is
0 the other inputs are ignored.

1.2 Results
-----------

Every beat with ``hdr_in_end`` set that is sampled at edge t yields exactly
one result, which stands on the outputs in the cycle after edge t+7 (eight
cycles after the beat was on the ports), whether it hits, misses or ends a
malformed header. Results leave in the order of their end beats.

==================== ====== =================================================
Port                 Width  Meaning
==================== ====== =================================================
res_out_valid        1      a result is present
res_out_hit          1      a rule matched
res_out_tenant       12     the header's tenant
res_out_name         8      the header's name index
res_out_fingerprint  32     the header's fingerprint ``fp``
res_out_priority     4      the winning rule's priority, 0 on a miss
res_out_metadata     32     the winning rule's metadata, 0 on a miss
==================== ====== =================================================

In a cycle without a result every ``res_out_*`` output is 0.

At one header per cycle the block answers 512 bits per 1.25 ns, or
409.6 Gb/s.

2 Register ring
===============

2.1 Frames
----------

One frame is sampled at each rising edge of ``clk_ring`` and the frame that
results leaves on ``ring_out_*`` after the same edge.

============ ====== ===================================================
Field        Width  Meaning
============ ====== ===================================================
valid        1      a frame is present
cmd          2      0 read request, 1 write request, 2 read response,
                    3 write acknowledge
addr         16     bits 15:12 station, bits 11:0 byte offset
data         32     write data, read data or acknowledge code
============ ====== ===================================================

A valid read or write request whose ``addr[15:12]`` equals
``ring_in_station_id`` is replaced by its response, with the same address:
a read request by a read response carrying the register's value, a write
request by a write acknowledge carrying the code below. Every other valid
frame leaves unchanged. When ``ring_in_valid`` is 0, every ``ring_out_*``
output is 0 in the next cycle. A read response carries the register's value
as held before the edge that samples the request.

========== ===== ====================================================================
Ack code   Value Meaning
========== ===== ====================================================================
ok         0     the write took effect
pending    1     refused: a staging, control or command write while a command is pending
unmapped   2     refused: the offset names no writable register
bad op     3     refused: a command write with operation 0
========== ===== ====================================================================

A write is judged in the order of the table: a write to a staging register,
``CONTROL`` or ``COMMAND`` while a command is pending is refused as pending,
whatever its data. A read of an offset that names no register returns 0. Offsets with bits 1:0
not zero name no register.

2.2 Register map
----------------

The registers are listed by byte offset.

====== ================ ====== ================================================= =============================================
Offset Register         Access Fields                                            Reset
====== ================ ====== ================================================= =============================================
0x000  ID               RO     31:0 = 0x484D4D01                                 constant
0x004  CONTROL          RW     0 = victim policy (B0 only; A0 reads 0)           0
0x008  STAGE_KEY        RW     11:0 tenant, 19:12 name, 23:20 priority, 31:24 b1 none
0x00C  STAGE_FP         RW     31:0 fingerprint                                  none
0x010  STAGE_META       RW     31:0 metadata                                     none
0x014  COMMAND          WO     1:0 operation: 1 add, 2 delete, 3 clear; reads 0  none
0x018  STATUS           RO     0 busy, 7:4 result code, 8 core ready             result 0; busy and core ready follow the core
0x01C  RULE_COUNT       RO     11:0 rules in table and stash                     0
0x020  STASH_COUNT      RO     4:0 valid stash entries                           0
0x024  LOOKUP_COUNT     RO     31:0 results sent                                 0
0x028  HIT_COUNT        RO     31:0 hits sent                                    0
0x02C  FAILED_ADD_COUNT RO     31:0 adds refused as table full                   0
====== ================ ====== ================================================= =============================================

The staging registers take no reset and read back what was written. Fields
not listed read 0. The counters wrap. The five counter registers are the
ring's mirror of the core's counters (specification, section 8.4): each
read returns the value of the latest completed exchange, 0 after a ring reset
until the first exchange completes, and the core's counters are zero after a
core reset.

2.3 Commands
------------

Software writes the staging registers, then writes ``COMMAND``, then polls
``STATUS`` until busy reads 0, and reads the result code.

* ``STATUS.busy`` is 1 from the cycle after an accepted ``COMMAND`` write
  until the core has finished the command and both handshake levels have
  fallen (specification, section 8.2).
* ``STATUS.result`` is 0 (none) from the accepted ``COMMAND`` write until the
  ring receives the command's result code.
* ``STATUS.core_ready`` is 0 while the core is in reset or clearing the table
  after its reset.

The operation codes and result codes are those of the specification,
section 6.2. For a delete, ``STAGE_META`` is not used.

2.4 Victim policy (B0)
----------------------

Bit 0 of ``CONTROL`` enables the B0 victim policy of the specification,
section 12. It resets to 0, so B0 evicts as A0 does until software sets it.
The register's fields are listed below.

====== ============== ====== ===== ===========================================================
Bits   Field          Access Reset Meaning
====== ============== ====== ===== ===========================================================
0      victim_policy  RW     0     1: each eviction takes the victim by priority (specification,
                                   section 12); 0: the victim is way ``rr``, as in A0
31:1   none           RO     0     written data is ignored
====== ============== ====== ===== ===========================================================

In A0 the register holds no bit. A write is acknowledged as in B0 and has no
effect, and a read returns 0.

A write to ``CONTROL`` is judged as a staging write is (section 2.1). While a
command is pending it is refused with ack code pending and the bit keeps its
value. Otherwise it is acknowledged ok, and a read in the next frame returns
the new value.

The core copies the bit with the staging words when it takes a command
(specification, section 8.2), and the command runs under that copy until its
done edge. A walk in progress therefore keeps its policy whatever happens to
``CONTROL``. Because ``CONTROL`` cannot be written while a command is
pending, a command runs under the value that ``CONTROL`` held when its
``COMMAND`` write was accepted.

A change of the bit shows nothing at the ports until the next add that
evicts, that is, an add of an absent identity whose two buckets are full
while a stash entry is free. Lookups, their results and latency, the rate of
one eviction every two cycles, the command handshake and the timing at every
port are the same under both settings. The setting changes only which rule
each eviction displaces. For the same stored rules a lookup returns the same
result under both settings, but the two settings can leave different rules
in the stash, so ``STASH_COUNT`` and the add that is first refused as table
full can differ.

A ring reset clears the bit, and a command already taken keeps its copy. A
command whose request was high when the ring reset took effect can still be
taken a few core edges after that ring edge, because the core sees the
request through its synchronizer. Such a command runs under 0 or under the
value written before the reset.

3 Requests that meet on one resource
====================================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================== ==============================================================================
Case                                            Outcome
=============================================== ==============================================================================
lookup and engine on the banks at one edge      the lookup owns every bank at its edge t+4; the engine's bank access waits for
                                                the next free edge, with its step register and in-hand entry held
lookup and a step landing at one edge           the lookup sees the state before the edge; a rule being moved is in exactly
                                                one place (bank or in-hand entry) at every edge
lookup and a delete's stash refill              the refill entry leaves the stash and enters the way at one free edge; a
                                                lookup before it hits the stash entry, one after it hits the way
lookup and a metadata update                    a lookup whose edge t+4 is at or before the update's edge returns the old
                                                metadata, one after it the new
lookup during a table clear                     miss if its edge t+4 is one of the clear's 256 edges
add of an existing identity                     the metadata is rewritten in place, result updated; no second copy is made
add of the same key with another priority       a new rule; a lookup returns the higher-priority one
add with both buckets full and the stash full   refused before any write, result table full
command written during the reset clear          accepted by the ring; the core takes it after the clear
write to staging, control or COMMAND while      refused with ack code pending; the register keeps its value and the running
a command is pending                            command keeps the words and, in B0, the policy bit it copied
read of STATUS right after a COMMAND write      busy 1 and result none from the next frame on
core reset alone                                lookups in flight are lost; the table is cleared; a request that the ring
                                                holds is executed after the clear; a ring that saw the acknowledge before
                                                the reset keeps that result
ring reset alone                                the frame in flight is dropped; a command already taken completes in the core
                                                and STATUS.busy reads 1 until it has; a command whose request fell at the reset
                                                runs in full or not at all
ring reset alone, B0, with a command's request  ``CONTROL`` returns to 0; if the core takes the command, it runs under 0 or
high                                            under the policy bit written before the reset (section 2.4)
both resets together                            an empty table, an idle ring, counters and mirror zero
=============================================== ==============================================================================

4 Resets
========

A reset takes effect at the third edge of its domain's clock after the pin
falls, and ends at the third edge after the pin rises, which is the first
edge at which the domain samples its inputs. The minimum assertion is given
in the specification, section 2.2. Outputs of a domain in reset are 0.

5 Scan
======

In ``shift`` mode (``scan_en`` = 1) each ``scan_in[k]`` shifts into chain k
and ``scan_out[k]`` shows its last flop. Chains 0 to 17 are clocked by
``clk_core`` and chains 18 and 19 by ``clk_ring``. Every chain inverts at
each flop (QN outputs), so the data leaving a chain of n flops is the data
shifted in, inverted n times. The chain lengths and orders are written by the
layout flow.
