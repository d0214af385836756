================================================================================
r17_c0_first_placement  C0 floorplan judged at placement and global route
================================================================================

Run
===

The first C0 run took B0's patched RTL through synthesis, floorplan,
placement, the clock tree and global routing in ``build/c0`` with the
settings of ``flow/c0/config.mk`` (commit ``0e13fa9`` plus the first form of
the port-register leaves), on 8 threads. It was stopped in the route
stage's hold repair, before detailed routing, once the tree's port-register
step had been reworked (run r18).

Floorplan
=========

The floorplan step gave the outline of specification section 10.6.

.. code-block:: text

   Floorplan: cell area 4837.0 um2, macro area 8426.9 um2
   Floorplan: core 190.512 x 117.450 um (22375.6 um2, 435 rows), utilization 59.3%
   Floorplan: die 194.832 x 121.770 um (23724.7 um2, goal 23800)
   Bank rows: 124.32 um from x = 40.16, channel 6.00 um

``make check-floorplan-c0`` passed on the placed block (die area, outline,
keep-outs, bank rows and orientations, port edges, A0's port order, 20
chains of at most 324 flops, layers), and ``signoff run --early`` on the C0
configuration passed its 5 checks.

A placement region that held the 90 output flops beside the east ports made
the global placer diverge at its first iteration:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The flops are now moved beside their ports after global placement
(``flow/c0/port_registers.tcl``) and legalized with the rest.

Placement and global route
==========================

The table below gives the run's figures at each stage (flow constraints,
setup at SS, hold at FF, parasitics of the stage named).

======================================== ===============
Figure                                   r17
======================================== ===============
Standard cells placed (taps included)    33,703
Standard-cell area placed                5,459 um2
Utilization, cells and banks over core   62.1%
Worst setup slack, placed                +350.3 ps
Hold buffers after the tree              6,722
Worst setup slack, clock tree            +112.6 ps
Worst hold slack, clock tree             +6.9 ps
Global route overflow                    0
Global route usage                       40.4%
======================================== ===============

Global routing needed its extra iterations to clear the overflow of its
first pass. Its final report by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              264024        140741           53.31%             0 /  0 /  0
   M3              401433        227684           56.72%             0 /  0 /  0
   M4              324995        172771           53.16%             0 /  0 /  0
   M5              501720        202002           40.26%             0 /  0 /  0
   M6              493420        207079           41.97%             0 /  0 /  0
   M7              550744         75248           13.66%             0 /  0 /  0
   Total          2536336       1025525           40.43%             0 /  0 /  0

A global route of the placed block before the tree (``scripts/congestion_map.tcl``)
used 32.2% with no overflow. A0's route stage ran at 28.4% (run r06), so
the smaller die carries about 40% more wire per unit of routing resource,
as the floorplan's cell and band figures predicted.

The plan's track estimate (specification, section 10.6) set 636 nets
across the band at the engine against 869 derated tracks on M4 and M6 in
the band and 656 on M6 over the two bank rows. The global routes of this
run were counted on a vertical cut at x = 106.5 um, the engine's column:
every net with a horizontal guide of at least 3 um across the cut.

================================= ========= ========== ===========
Layer                             Estimate  In band    Over rows
================================= ========= ========== ===========
M2                                --        84         32
M4                                --        271        37
M6                                --        251        429
All horizontal layers             636       606        498
================================= ========= ========== ===========

The band itself carries about what the estimate gave (606 nets, 60% of
its M4 and M6 tracks at the derating), and global routing put another 429
nets on M6 over the bank rows, 65% of the tracks there. The nets across
the engine's column are therefore about 1.7 times the estimate, which
counted each bus once and left out the local wiring of the band's cells,
and the router took the difference above the banks as planned.

The route stage's hold repair at global-route parasitics found 2,580
endpoints short of its 15 ps margin (worst -44.3 ps, on scan inputs of the
engine and stash) against +6.9 ps after the tree, and after 40 minutes it
was still inserting about one buffer per pass with the worst endpoint
unchanged at -42.7 ps. A0's route stage spent 23 minutes in the same step
(release run r16). The run was stopped there, since its tree had been
replaced.

Port registers
==============

The first form of the planned leaves gave one branch per edge and clock
gate, each aimed at the whole clock's mean on its own. At SS on placement
parasitics:

.. code-block:: text

   CTS: west port registers 535 on 28 leaves, spread  64.0 ps, within  57.0 ps of their mean 470.8 ps (+29.0 ps from the clock mean 441.8 ps)
   CTS: east port registers  90 on  4 leaves, spread   2.0 ps, within   1.2 ps of their mean 466.5 ps (+24.6 ps from the clock mean 441.8 ps)

The east edge, whose output flops now sit beside the ports, came within
1.2 ps. The west edge failed because the three ungated input flops
(``beat_valid``, ``beat_start``, ``beat_end``) aimed at the clock mean on a
branch of their own and landed 66 ps from the 532 gated ones. Run r18 aims
every group of an edge at the edge's main group.

Not checked
===========

Detailed routing, extraction and sign-off were not run on this tree.
