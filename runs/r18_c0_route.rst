================================================================================
r18_c0_route  C0 with planned port-register leaves, routed
================================================================================

Run
===

The run took C0 from r17's placement (same settings, rebuilt to the same
figures) through the clock tree with the reworked port-register leaves,
global routing and detailed routing, on 8 threads, in a work area of its
own (``make c0-route C0_HOME=...``).

Port-register leaves
====================

The tree step now splits each edge's port registers into even leaves of at
most 24, gives the 532 gated west registers a two-level branch, joins the
largest group of each edge where its registers land nearest the clock
mean, and aims the edge's other groups at that group's arrival. The three
ungated west registers have one leaf of their own, joined straight to the
tree. At SS on placement parasitics, before timing repair:

.. code-block:: text

   CTS: west port registers of u_input.u_field_gate.u_icg, 532 on 23 leaves of 23 to 24, 2 branch buffers behind clkbuf_port_west_0
   CTS: west port registers of clk_core, 3 on one leaf clkbuf_port_west_1
   CTS: east port registers of clk_core, 90 on 4 leaves of 22 to 23, 1 branch buffers behind clkbuf_port_east_2
   CTS: west port registers 535 on 24 leaves, spread  15.1 ps, within   7.9 ps of their mean 468.2 ps (+26.8 ps from the clock mean 441.4 ps)
   CTS: east port registers  90 on  4 leaves, spread   2.3 ps, within   1.3 ps of their mean 457.2 ps (+15.8 ps from the clock mean 441.4 ps)

The table below compares the two forms of the step on the same placement.

=================================== ================== ==================
Port registers, SS, placement RC    r17                r18
=================================== ================== ==================
West spread, max from edge mean     64.0 ps, 57.0 ps   15.1 ps, 7.9 ps
East spread, max from edge mean     2.0 ps, 1.2 ps     2.3 ps, 1.3 ps
West mean from clock mean           +29.0 ps           +26.8 ps
East mean from clock mean           +24.6 ps           +15.8 ps
Hold buffers after the tree         6,722              6,779
Worst setup, hold after the tree    +112.6, +6.9 ps    +112.8, +6.9 ps
=================================== ================== ==================

The gated west group can join only at the field gate's output once its old
leaves are gone, and the gate with head, branch and leaf lands it 26.8 ps
after the clock mean, well within the 62.5 ps of the clock limit.

Global route
============

With A0's layer derating the new tree overflowed M6 and M7 at a few gcells
where the stash slots' gated clock roots cross near the channel mouths:

.. code-block:: text

   M6              493420        201213           40.78%             7 /  0 / 136
   M7              550744         78730           14.30%             1 /  2 / 23
   Total          2536336       1075643           42.41%             8 /  2 / 159
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

M6 and M7 ran at 41% and 14% on average, so C0's own ``route_layers.tcl``
keeps back 10% of M6 and 5% of M7 instead of 20% and 10%. The route then
closed in its first pass, with less wire:

.. code-block:: text

   M2              264024        128683           48.74%             0 /  0 /  0
   M3              401433        195861           48.79%             0 /  0 /  0
   M4              324995        162889           50.12%             0 /  0 /  0
   M5              501720        173499           34.58%             0 /  0 /  0
   M6              565840        226259           39.99%             0 /  0 /  0
   M7              550956         43661            7.92%             0 /  0 /  0
   Total          2608968        930852           35.68%             0 /  0 /  0

The route stage repairs setup and slew only; hold is repaired once, in the
repair stage, on the sign-off extraction (r17 spent over 40 minutes on it
at global-route parasitics). Across the engine's column the band carried
640 nets on M2, M4 and M6 and another 516 ran on M6 over the bank rows
(r17: 606 and 498). The congestion map of this global route is
``runs/fortore_hmm_c0_congestion.png``.

Detailed route and finish
=========================

Detailed routing converged in 1 h 19 min on 8 threads (peak 18.8 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15095.
   [INFO DRT-0199]   Number of violations = 2650.
   [INFO DRT-0199]   Number of violations = 2138.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The first two passes left more markers than A0's route of r06 (13,357,
1,861, 1,075), as the denser band predicts, and the third pass cleared
them. The finish stage's own extraction then gave the figures below (flow
constraints, setup at SS, hold at FF).

===================================== ===============
Figure                                r18 finish
===================================== ===============
Standard cells                        42,052
Standard-cell area                    6,268.7 um2
Utilization, cells and banks          65.7%
Worst setup slack, register paths     +96.1 ps (stash refill select to key bank b2)
Worst setup slack, all paths          +51.5 ps (scan_en, flow-only bound)
Worst hold slack                      -43.6 ps (stash to result bank b1, FF)
Hold endpoints short of zero          486 (TNS -5,070 ps)
Router violations                     0
===================================== ===============

The hold misses are expected here, since the route stage no longer repairs
hold. The repair stage repairs them on the sign-off extraction and routes
the block again.

Sign-off on the finish database
===============================

The ``signoff`` command ran once on this database (``-D results`` and
``-D synth`` at the run's work area, 6 threads), ahead of the repair stage,
to find every class still open. It failed on hold, as expected, and on two
more classes that the repair stage does not address in this form:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 267 s
           fail slew/func/FF: 9 pins over; worst _33633_/A2 0.3229 ns (at most 0.32), _33685_/A2 0.3229 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed, 271 s
           fail hold/func/FF: -0.042147 ns (at least 0), u_core.u_stash.slot[19].metadata[26]$_DFF_P_/QN to u_core.u_banks.result_b1.u_macro/wd_in[26]; 366 of 13024 endpoints miss, by 3.942 ns in all
   FAIL  clocks       14 of 16 items passed, 867 s
           fail slew/func/TT: 63.047 ps (at most 60), u_core.u_stash.slot[10].key[19]$_DFF_P_/CLK; 9 of 6104 pins over
   PASS  ir           2 of 2 items passed, 841 s
   SIGNOFF FAIL fortore_hmm_c0 (not signed off): 25 passed; failed: slack, clocks, electrical, record

Every other check passed, among them equivalence with the patched RTL, the
gate-level bench (24 of 24), LVS, DRC, crossings, mutants, coverage and
the goals (die 23,725 um2). Setup met at +96.0 ps, the drop was 2.15% on
VDD and 1.89% on VSS (estimate), and the port registers lay within 54.2 ps
of the clock's mean at SS (limit 62.5).

The project's scripts on the same database and extraction
(``make -k signoff-scripts`` with C0's step limit of 0) all passed:

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6100 flops, 972 shift cycles, 4971010 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 5.0% of 39813 cells (limit 35%)
   CLOCK_REPORT PASS  port registers within 12.4 ps of their mean (limit 30), TT clock-pin slew 66.5 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 250.5 ps at SS, limit 0.0 ps

The clock report reports the TT clock-pin slew without judging it, since
the ``signoff`` command's clocks check judges it. The port registers of the
west edge lie within 12.4 ps of their mean and those of the east edge within
1.6 ps, against A0's 33.0 ps, and the displacement step keeps 250.5 ps at SS
against B0's 58.1 ps, with the address crossing 99 um of bank row instead
of 115 um.

The nine clock pins over the TT slew limit are half of one stash slot's
leaf, ``clknet_3_2_0_u_core.u_stash.slot[10].entry_clk``: 18 registers
spread 26.5 um west of their leaf buffer in the west flank, where the
stash spilled. Its half-perimeter of 34 um lies under the 40 um at which
the tree step splits a leaf, so the step left it whole.

Repair stage
============

The repair stage (``flow/c0/route_repair.tcl``) read the sign-off SS and FF
extraction of this database, found 1,932 hold endpoints short of its 15 ps
margin (worst -42.1 ps) and inserted 3,069 hold buffers, then destroyed
every signal wire and routed the block again. That route was killed by the
kernel's memory guard in its second pass, when a second repair run started
beside it and the two routers held about 20 GB each:

.. code-block:: text

   Out of memory: Killed process 3350 (openroad.bin) total-vm:20929928kB, anon-rss:20006480kB

The second run is the stage as it now stands, which also splits the clock
leaves listed by ``flow/c0/clock_leaves.tcl`` (3 leaves, worst clock pin
66.4 ps at TT on the sign-off extraction) before the repair; it inserted
2,856 hold buffers and routes the block on 8 threads alone. Only one
detailed route of C0 runs at a time from here on.
