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

The whole flow was rebuilt from a clean checkout with ``make signoff``.
