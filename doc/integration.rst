..
   ==========================================================================
   integration.rst -- notes for chip integration
   ==========================================================================

####################################
Fortore-HMM integration notes
####################################

1 Block
=======

Fortore-HMM is delivered as one hard block, ``fortore_hmm``, with its own
power grid up to M9. The NIC carries two copies, one behind each 400G port's
HPACK decoder. The west edge abuts the decoder, the east edge faces the
steering block and the north edge joins the register ring. The die is
211.68 x 132.30 um (specification, section 10.1).

Two revisions are delivered. A0 is the frozen netlist. B0 is the
victim-policy ECO of the specification, section 12, made on the A0 database
with the outline, pins, banks and clock tree unchanged, so its views replace
A0's one for one. B0 behaves as A0 at every port until software sets the
policy enable (section 9). The figures in these notes are A0's, from run r13
(repeated to the digit by the release run r16) unless another run is named;
B0's sign-off figures from the release run are in the README.

2 Views
=======

``make views`` builds the views of both revisions into ``build/views/a0`` and
``build/views/b0``, and ``make views-a0`` or ``make views-b0`` builds one of
them. Each revision's final database is named by ``RESULTS_a0`` or
``RESULTS_b0``, and its parasitics come from the sign-off command's own
extraction under that revision's configuration (``CONFIG_a0``,
``CONFIG_b0``). Each revision's folder contains the files below.

======================== ======================================================= ======
File                     Contents                                                Corner
======================== ======================================================= ======
fortore_hmm.gds          final layout
fortore_hmm.lef          abstract: outline, pins, supply pins, obstructions
fortore_hmm.v            final netlist
fortore_hmm_SS.lib       timing model, library ``fortore_hmm_SS``, func mode     SS
fortore_hmm_FF.lib       timing model, library ``fortore_hmm_FF``, func mode     FF
fortore_hmm_SS.spef      parasitics of the sign-off extraction                   SS
fortore_hmm_FF.spef      parasitics of the sign-off extraction                   FF
fortore_hmm_func.sdc     functional constraints
fortore_hmm_shift.sdc    scan shift constraints
======================== ======================================================= ======

SS (0.63 V, 100 C) is the setup corner and FF the hold corner. The kit has one
set of extraction rules, so the two SPEF files hold the same values.

The kit's SRAM views are typical only and are loaded at both corners. Timing
through a bank, the power and the IR drop are therefore estimates. The port
arcs of the models pass through no bank, but their clock insertion delays
include the load of the banks' clock pins from the typical views.

2.1 Timing models
-----------------

Each model is written by ``write_timing_model`` in an openroad session of its
own, with only that corner's Liberty and SPEF loaded, from the functional
constraints with the driving cell taken off the two clock ports. The tool
counts a clock port's driving cell into every arc, and with both corners
loaded it gives the fast model the slow clock-to-output. The models cover the
functional mode only. They already carry the block's 5% OCV and the 10%
derate of the banks, so the top should not derate the block's arcs again.

The models hold the block's clock insertion delay as clock-tree arcs, and
their setup, hold and clock-to-output arcs include it. The top must therefore
be timed with propagated clocks. With ideal clocks, OpenSTA takes the block's
registers as clocked at the ideal edge and takes the insertion delay out of
every arc.

``make views`` reads every view back as a user would. The netlist, SPEF and
constraints are timed in sta, and the LEF and Liberty are linked under a small
top in openroad with the same clocks, input drivers and output loads. At every
port the block's setup and hold, or its latest and earliest output arrival,
is compared with the model's. The table below gives how far the models read
optimistic against the block on the run r13 database, with the limit that
the check holds them to.

=================================== ========== ========== ==========
Model against block, optimism       SS         FF         Limit
=================================== ========== ========== ==========
setup at an input                   29.4 ps    16.2 ps    35 ps
latest output arrival               26.6 ps    16.7 ps    35 ps
hold at an input                    48.1 ps    26.3 ps    70 ps
earliest output arrival             62.6 ps    34.6 ps    70 ps
=================================== ========== ========== ==========

The check also fails a model that reads more than 20 ps pessimistic at any
port, which marks a model of another corner or another database.

The differences come from the tool's model, which holds one value for each
arc from the late analysis, takes an ideal edge at each input and leaves out
the wire between a port and its buffer. Setup across the boundary can be
closed on the models with the margin of the table. Hold across the boundary
is closed flat, from the netlist and the SPEF, or with the FF margin of the
table. The reset pins carry the setup arc of their first synchronizer flop,
although the block's own constraints bound them by one clock period instead
(section 4.2), and ``scan_en`` has no arc.

2.2 Constraints
---------------

The SDC files hold the constraints of each mode as the timer holds them on
the final block at SS, with every port budget tied to its reference register,
the register nearest the clock's mean arrival. Read with the netlist and the
SPEF, the functional constraints give the sign-off slack of run r13: +128.2
ps setup and +23.6 ps hold at SS, and +7.3 ps hold at FF. In plain OpenSTA
the shift constraints leave the registers behind clock gates untimed, because
an ICG whose test enable is held at 1 passes no clock edge there, so they read
+33.6 ps of shift hold at SS where the sign-off, which times those registers,
reads +23.6 ps.

3 Pins
======

Every signal pin stands on the edge of its interface (specification, section
10.2), on the layers that the table below gives.

======= ====== ============================================================ =====
Edge    Layer  Pins                                                         Count
======= ====== ============================================================ =====
west    M4     ``clk_core``, ``rst_core_n``, ``hdr_in_*``                   537
east    M4     ``res_out_*``                                                90
north   M5     ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``  108
south   M5     ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``           41
======= ====== ============================================================ =====

The north pins lie east of the bank row and the south pins west of it. The
block routes signals on M2 to M7 and its grid on M8 and M9, so the abstract
blocks all of M1 to M9 over the whole outline and the top routes nothing
across the block.

4 Clocks and port budgets
=========================

4.1 Clocks
----------

The block has two clocks, which the table below lists.

========== ====== ============== ===============
Clock      Edge   Period, func   Period, shift
========== ====== ============== ===============
clk_core   west   1.25 ns        10 ns
clk_ring   north  4.0 ns         10 ns
========== ====== ============== ===============

The two clocks are asynchronous, and every path between them is one of the
crossings of the specification, section 8.3, closed inside the block. The top
declares them asynchronous and does not time between them. The clock
uncertainty is 35 ps for setup and 8 ps for hold.

The block's registers are clocked at the mean arrivals below after the clock
port (run r13).

========== ========= ========= =========
Clock      SS        TT        FF
========== ========= ========= =========
clk_core   383.2 ps  277.5 ps  219.5 ps
clk_ring   163.7 ps  118.1 ps  93.2 ps
========== ========= ========= =========

4.2 Port budgets
----------------

The block's constraints give the ports the budgets below (specification,
section 11). Each delay counts from the clock's mean register arrival in the
block, so the top's registers on these paths are balanced to that arrival,
and any offset between them comes out of the budget. Minimum delays are 0.

==================== ========= ================ ====================== ===============
Ports                Clock     Budget           Driver or load         Left to block
==================== ========= ================ ====================== ===============
``hdr_in_*``         clk_core  500 ps input     BUFx2_ASAP7_75t_R      715 ps
``res_out_*``        clk_core  600 ps output    4 fF                   615 ps
``ring_in_*``        clk_ring  1.8 ns input     BUFx2_ASAP7_75t_R      2165 ps
``ring_out_*``       clk_ring  1.8 ns output    8 fF                   2165 ps
``scan_in*``         by chain  0.5 ns input     BUFx2_ASAP7_75t_R
``scan_out*``        by chain  0.5 ns output    4 fF
==================== ========= ================ ====================== ===============

In shift mode ``scan_in`` and ``scan_out`` have 2.5 ns against the 10 ns
clocks, and the functional ports keep the budgets of the table. Chains 0 to
17 belong to ``clk_core`` and chains 18 and 19 to ``clk_ring``.
``ring_in_station_id`` is a static strap timed with the ring inputs, and it
must not change while the ring runs. Each reset pin is bounded to one period
of its clock (1.25 ns, 4.0 ns) from the pin to its synchronizer, with no hold
check.

5 Latency seen by the steering block
====================================

The result of a header is on ``res_out_*`` in cycle t+8 of ``clk_core`` when
its end beat was on the inputs in cycle t (specification, section 5.1). The
latency is the same for every header, whether it hits, misses or ends a
malformed header, and results leave in the order of their end beats. The
steering block aligns on these eight cycles without a handshake, and neither
side has backpressure. In a cycle without a result every ``res_out_*`` output
is 0.

During the table clear after a core reset, every header is answered as a miss
at the same latency. A header whose result would leave at or after the edge
at which a core reset takes effect gets no result.

6 Resets
========

Each reset pin is asynchronous and active low, and passes through a two-flop
synchronizer in its own domain. A reset is defined by the edges of its
domain's clock after the pin changes, as the table below shows. The minimum
assertion, at the rated clock periods and at others, is given in the
specification, section 2.2.

============ ========== ===================== =====================
Pin          Domain     Takes effect          Ends
============ ========== ===================== =====================
rst_core_n   clk_core   3rd edge after fall   3rd edge after rise
rst_ring_n   clk_ring   3rd edge after fall   3rd edge after rise
============ ========== ===================== =====================

Both clocks must run while either reset is asserted. The resets need no
order: each can be asserted alone at any time, with the outcome of the
specification, section 2.3, and both can be released in either order. The
edge at which a reset ends is the first at which its domain samples its
ports. After a core reset the block clears its table for 256 ``clk_core``
cycles and then raises ``STATUS.core_ready``; a ring command issued in that
time waits for the clear to end.

7 Power
=======

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``, 1.2 um wide
in VDD and VSS pairs at a 6.4 um pitch across the core (specification,
section 10.3). The abstract holds 32 VDD and 33 VSS straps. Below them the
grid has M8 straps over the two bank rows, the M1 and M2 cell rails and the
via stacks to the rails and to the banks' M4 supply stripes. No strap runs on
M3 to M7. The top joins the block at its M9 straps.

The specification allows a static drop of 3% per rail (21 mV of 0.7 V), and
the block's drop adds to the top's. With its M9 straps held at the supply,
the block's own drop at the workload is 2.15% (15.1 mV) on VDD and 1.90%
(13.3 mV) on VSS (run r13, estimate). The rest of the 3% is the top's
allocation: the top's grid must hold the block's M9 straps within 5.9 mV of
VDD and 7.7 mV of VSS while the block draws its current. The block draws
57.8 mW on the workload at TT, 52.0 mW of it in the banks (run r13,
estimate), which is about 83 mA at 0.7 V.

8 Test
======

``scan_en`` at 1 selects shift, with both clocks at 100 MHz from the tester.
The 20 chains are listed in the layout flow's chain file beside the final
database. Chains 0 to 17 are clocked by ``clk_core`` and chains 18 and 19 by
``clk_ring``, each with at most 400 flops. Every chain inverts at each flop.
The reset synchronizers are on no chain. ``scan_out`` is defined only in
shift mode.

9 B0 victim policy
==================

B0 adds bit 0 of the ring register ``CONTROL`` (offset 0x004), the
victim-policy enable, which resets to 0 and reads 0 in A0. With the bit at 0,
B0 evicts as A0 does. Software sets it between commands, since a write while
a command is pending is refused. The setting changes only which way a walk
evicts: lookups, results, latency and the timing at the ports stay the same
(interface document, section 2.4).

10 C0 derivative
================

C0 has B0's function and ports in a smaller die, implemented again from
synthesis (specification, section 10.6). Its behaviour at every port is
B0's, so section 9 and the interface document apply to it unchanged. It is
built by ``make c0`` into ``build/c0`` and its views by ``make views-c0``
into ``build/views/c0``, with the same files as section 2.

10.1 Outline and pins
---------------------

The die is 194.832 x 121.770 um (23,724.7 um2), against A0's 211.68 x
132.30 um, with the core 2.16 um inside it on every side. Every port keeps
its edge, layer and pin size, and every edge keeps A0's port order, so the
decoder, the steering block and the ring abut C0 in the same order as A0.
The table below gives where the ports lie.

======= ====== ================================================ ==========================
Edge    Layer  Position                                         Against A0
======= ====== ================================================ ==========================
west    M4     y = 3.756 to 110.412 um                          same coordinates
east    M4     y = 74.892 to 108.972 um                         same coordinates
north   M5     x = 169.500 to 179.772 um                        same order and spacing,
                                                                12.048 um further west
south   M5     x = 5.004 to 31.116 um                           same coordinates
======= ====== ================================================ ==========================

The north ports move with the bank row, which ends 12 um further from the
die's east edge than in A0, because the ring's ports stand east of the row.
The coordinates of every port are in C0's LEF view and, for A0, in the
table ``flow/c0/pin_order.tsv`` that C0's pin step reads.

10.2 Power
----------

C0's grid is A0's (section 7): the same M9 straps, width and pitch, the same
M8 straps over the bank rows and the same stacks, in a smaller die, so its
abstract holds fewer straps. With the M9 straps held at the supply, C0's own drop at the workload
is 2.15% (15.1 mV) on VDD and 1.89% (13.2 mV) on VSS (run r21, estimate),
within 0.01 points of A0's, since each bank is fed through the same stacks.
The top's allocation is therefore A0's: it must hold C0's M9 straps within
5.9 mV of VDD and 7.8 mV of VSS while the block draws about 83 mA at 0.7 V
(58.0 mW at TT, 52.0 mW of it in the banks, estimate). C0 is not signed
off yet (README): its views, from the second repair pass of run r21,
carry hold at FF 2.9 ps short on two west scan inputs.

10.3 Where C0's views differ from B0's
--------------------------------------

C0's views follow section 2, from C0's own database and extraction. Its
LEF has the smaller outline and the moved ring pins, its Liberty models
carry C0's own clock insertion delays and port arcs, and its netlist and
SPEF are those of its own synthesis and layout, so no instance or net name
of B0 can be assumed in C0. The SDC files are built from the same mode
constraints. The clocks, port budgets, resets, scan chains (20 chains, at
most 324 flops each) and register behaviour are B0's.
