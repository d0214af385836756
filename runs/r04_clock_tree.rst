================================================================================
r04_clock_tree  First clock tree and hold repair
================================================================================

Cause
=====

The first tree (bank clock pins held off it and joined to register leaves
afterwards, constraints read again against the tree) ran out of hold buffers.

.. code-block:: text

   [INFO RSZ-0094] Found 279 endpoints with setup violations.
   ... -149.785 ... u_ring.ring_out_addr\[12\]$_SDFF_PP0_/SE
   [INFO RSZ-0046] Found 4765 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5770 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Three causes were found in the unrepaired tree. The scan enable carried a
500 ps input delay against both clocks, so its path into ring flops, bounded
as a core-to-ring crossing, missed by 150 ps; that path has no meaning in
either mode. The hold margin of 20 ps tripled the endpoints to repair (1,289
were negative without it: 554 D pins, 577 SI pins, 158 bank pins). The header
input register sits behind its clock gate, 55 ps later than the mean arrival
that the port budgets count from, so every header bit missed hold by up to
47 ps.

Fix
===

The flow's constraints give the scan enable no outside delay. The hold margin
is 5 ps, which covers the difference seen between the flow and sign-off. The
tree builder balances levels across clock gates (``-balance_levels``).

Result
======

The table below compares the placed and the clock-tree databases of the same
run (functional constraints, placement parasitics; after the tree with
propagated clocks).

=====================================  ============  ============
Figure                                 Placed        Clock tree
=====================================  ============  ============
Synthesized cells (with macros)        30,759        30,759
Placed cells (no taps or fill)         31,527        36,716
Cell area                              5,387 um2     5,904 um2
Worst setup slack, SS (func)           +310.2 ps     +261.9 ps
Worst hold slack, FF (func)            +0.2 ps       -0.3 ps
Worst hold slack, FF (shift)           n/a           -1.5 ps
Step register to bank address, SS      +504.9 ps     +482.8 ps
Hold buffers                           0             4,019
SLVT share                             5.8%          5.6%
Global route overflow (estimate)       0, 20.9%      not run
=====================================  ============  ============

Run time
========

The table below gives the stage times of this run on 8 threads. A clean run
of the same stop in a fresh build folder (``make place``), made while the
router used another 8 threads, took 10 min 28 s and gave the same placed
figures.

==========================  ==========
Stage                       Time
==========================  ==========
Synthesis                   1 min 48 s
Floorplan (to the grid)     1 min 19 s
Placement (to repair)       6 min 23 s
Clock tree and repair       2 min 45 s
==========================  ==========

Not checked
===========

Hold is still short by up to 1.5 ps at FF in both modes, with the flow's own
constraints repaired to +1.6 ps. The port registers' spread about the mean
arrival (the specification's 30 ps) and clock-pin slew were not measured.
Hold buffers are 11% of the placed cells. Their split by endpoint was taken
only in the first tree (above); a tree that clocks the header input register
nearer the mean arrival would remove many of them.
