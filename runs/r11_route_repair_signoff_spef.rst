================================================================================
r11_route_repair_signoff_spef  Repair on the r09 block with sign-off parasitics
================================================================================

Cause
=====

The repair stage of run r07 extracted parasitics in its own session before
it edited and routed the block, and its detailed route then read
zero-length segments and crashed. The sign-off notes say that extraction
drops the router's patches from the wires. The stage now reads the
sign-off command's SS and FF extraction (``signoff run --only parasitics``)
into its two corners instead, and its last step gives each endpoint that
``repair_timing`` leaves short of the margin a buffer of its own.

Run
===

The stage ran on a copy of the r09 final database (clean rebuild of commit
``3228262``) with the scripts of commit ``251e7e6`` on 4 threads.

.. code-block:: text

   worst slack min -34.2
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   [INFO RSZ-0046] Found 447 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 506 hold buffers.
   Repair: 0 buffers on endpoints that repair_timing left
   worst slack min 15.0
   Repair: 511 cells added, moved or resized, 996 nets to route

The hold figures are those of the repair session, with the new nets
unrouted. Detailed routing then ran without the zero-length segments of
r07. Its markers fell from 1,443 after the first iteration to 480 after the
second, and 38 minutes in, in the third iteration, the router stopped.

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring.ring_out_data\[0\]$_SDFF_PP0_/SI does not have access point

Diagnosis
=========

The pin belongs to an unchanged register next to the repair's new cells.
The stage clears the guides of every unchanged net, so the router cannot
move those nets' wires, and a pin among them that the new cells crowd out
has no access left. The sign-off notes describe the same stop and two
remedies: destroy the wires of the nets on such pins as well, or destroy
every signal wire and route the whole block again from its guides.

Second attempt
==============

The first remedy was then tried on a fresh copy of the same database: the
nets of every cell within one row and 2 um of a changed cell also lost their
wires. The repair itself gave the same figures, and the route took 10,983
nets instead of 996.

.. code-block:: text

   Repair: 511 cells added, moved or resized, 5637 beside them, 10983 nets to route
   [INFO DRT-0199]   Number of violations = 27557.
       Completing 60% with 13653 violations.

The first iteration ended with 27,557 markers, and the second reached 60%
with 13,653 after 25 minutes. The attempt was stopped there, before the
third iteration in which the first attempt had stopped, so it does not show
whether the wider rip-up avoids DRT-1231. At this rate it takes about as
long as routing the whole block again.

Not checked
===========

No repaired database was written, so there is no GDS or sign-off figure
after repair. Routing the whole block again from its guides, the second
remedy, was not tried.
