================================================================================
r09_grid_and_clock  Bank feed, V6 pitch, leaf clusters and port registers
================================================================================

Cause
=====

The first whole sign-off run (r08) left five checks open. Each was traced on
the r06 databases before any change.

Static IR drop (22.4% VDD, 22.0% VSS). The grid analysis of the sign-off
run writes the current of every segment. Each bank's whole current entered
its grid through one stack, at the centre of the bank's first M4 supply
stripe, and the largest segment current was one bank's whole draw.

.. code-block:: text

   M4,63.8730,129.6720,M4,67.0600,129.6720,4.293e-03     (3.2 um of stripe)
   M4,63.8730,129.6720,M5,63.8730,129.6720,4.293e-03
   M5,63.8730,129.6720,M6,63.9600,129.6720,4.293e-03

The stack from the M9 strap down to that stripe had four cuts on V4, V6, V7
and V8 but a single V5 cut (``via5_6_24_32_1_1``), because the M5 and M6
pads of a stack on a 96 nm stripe are too small for more. With 3.2 um of
96 nm stripe (16 ohm) and the stack (20 ohm) in series, 4.3 mA gave the
157 mV seen. A trial on the placed database, with the sign-off run's cut and
sheet resistances and the r08 cell powers, reproduced 22.40% and 22.03%
before any change.

V6 spacing (3,122 markers). Every marker lies on a rail stack under an M9
strap, one each 0.54 um: the two cut columns of V6 stand 34 nm apart, and the
rule asks for 45.

Clock-pin slew at TT (157.6 ps, 55 pins). The worst pin hangs on a third-level
net of a stash slot's gated tree, which has eight sinks spread over 77 um
(31 fF of wire). The tree builder's default leaf diameter is 50 um. The
flow's own report read the same pin at about half the slew, because the
technology LEF gives the cuts no resistance and the flow's extraction left
them out.

Port registers (78.6 ps from the mean at SS, limit 62.5). The output
registers that miss sit on leaves 35 to 49 ps late already at placement
estimates.

Hold (-4.9 ps at FF, 3 endpoints) and slew (79 pins at SS). The flow repaired
to 10 ps of hold margin and to the bare slew limit, and the extracted values
came out worse than the global-route estimates.

Fix
===

* Grid. Every M8 strap over a bank lands on the M4 stripe beneath it through
  a 12-cut stack, so each bank is fed through six or seven stacks per supply.
  The stacks from M9 to M4 are dropped. The placed-database trial gave 1.94%
  (VDD) and 1.72% (VSS) after the change.
* Cut pitch 80 nm on the rail stacks and the bank stacks, 114 nm between M8
  and M9.
* Tree. Leaf clusters at most 20 um and 12 sinks. The flow's database takes
  the platform's cut resistances, so its final extraction matches the
  sign-off's model of the cuts.
* Port registers. After the tree, registers on ``hdr_in`` and ``res_out``
  paths more than 20 ps from the mean move to a leaf within 40 um, behind the
  same clock gate, whose registers arrive nearer the mean. On the r06 tree
  this moved eleven output registers and left at most 21 ps.
* Margins. Hold repair to 20 ps, slew and load repair 20% inside the limits.

* Routing. The tree is routed on M6 and M7 and estimated on M6. The route
  stage repairs hold to 15 ps, and its detailed placement reaches 50 um,
  because the global-route repair put repeaters over the bank rows and the
  stage stopped on two of them with the default reach (DPL-0036).

Run
===

``make signoff`` ran in a fresh clone of commit ``0410ff6``. The tree stage
stopped twice and the route stage once, and each fix was pulled into the
clone before the run went on from that stage. Earlier stages were not
rerun where their inputs were unchanged, so the database is the one that a
clean ``make signoff`` at commit ``3228262`` builds. The first stop was a
20 ps hold margin after the tree, which asked for more than 7,000 hold
buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 5278 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7121 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Result
======

The table below compares the first whole sign-off run (r08) with this one.
Both are whole runs of the ``signoff`` command.

=====================================  ====================  =========================
Figure                                 r08 (r06 database)    r09
=====================================  ====================  =========================
Static IR drop, worst rail             22.4%                 1.94% (13.6 mV)
Port registers, from the mean (SS)     78.6 ps               37.5 ps
DRC markers beyond a stock block's     3,122 (V6)            3,054 (V8), 10 (M7.W.2)
Slew, SS                               79 pins, 384.6 ps     29 pins, 340 ps
Clock-pin slew, TT                     157.6 ps, 55 pins     248.7 ps, 45 pins
Hold, FF                               -4.9 ps, 3 endpoints  -34.2 ps, 5 endpoints
Setup, func SS                         +107.5 ps             +133.0 ps
Placed cells                           39,748                40,202
Power, workload                        57.5 mW               57.5 mW
Router violations                      0                     0
=====================================  ====================  =========================

IR drop and port skew pass. The project's scripts all pass on this database,
the clock report with port registers within 27.7 ps of their edge's mean.
The clock-pin slew and the hold misses come from one leaf of the stash: the
worst register hangs 120 um from its leaf buffer, and the same register is
the capture end of every hold miss. A survey of the tree found 272
registers farther than 30 um from their leaf buffer and 152 of 573 leaves
longer than 36 um (half perimeter); leaves of 55 to 70 um slewed at 65 to
100 ps at TT even at registers near their buffer. The V8 markers lie in the
rail stacks, whose new 80 nm pitch leaves V8 cuts closer than the 57 nm that
V8 needs, and the M7 markers on the 12-cut bank stacks, whose M7 pads are
0.96 um wide against a 640 nm limit. The DRC deck ran on 62 of 308 windows.

Not checked
===========

No repair ran after routing. The figures rest on the typical-only SRAM
views and are estimates where they pass through a bank.
