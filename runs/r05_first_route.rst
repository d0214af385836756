================================================================================
r05_first_route  Global and detailed routing of the r04 tree
================================================================================

Cause
=====

The r04 clock-tree database was routed with the stock ORFS route stage
(signals on M2 to M7). Global routing finished without overflow, and its
repair found no setup violation. Hold repair at the flow's 5 ps margin left
one endpoint short.

.. code-block:: text

   Total          3360797        759600           22.60%             0 /  0 /  0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 812 endpoints with hold violations.
       final |       0 |       7 |            0 |    +0.4% | -10.614 | -12.507 | u_core.u_stash.slot[9].key[36]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing converged slowly, at about 25 minutes an iteration on 8
threads and 18 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23796.
   [INFO DRT-0199]   Number of violations = 6665.
   [INFO DRT-0199]   Number of violations = 6152.

Fix
===

None yet. The run was stopped in the fourth iteration. The violations were
not classified, because the router writes its report only at the end.

Result
======

The table below summarizes the run.

===========================  =====================================
Figure                       Value
===========================  =====================================
Global route overflow        0 (22.6% of resources)
Setup after global route     no violation (flow constraints)
Hold after global route      -10.6 ps against a 5 ps margin (-5.6)
Detailed route violations    6,152 after the third iteration
===========================  =====================================

Not checked
===========

No routed database, extraction, DRC or sign-off timing exists yet. The
likely suspects (pin access in the bank channels, the rail stacks under the
M9 straps) were not examined.
