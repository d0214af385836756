================================================================================
r02_power_grid  M8 straps over cell rows block the rail stacks
================================================================================

Cause
=====

The planned grid has M1 and M2 rails, M8 horizontal and M9 vertical straps,
and via stacks from the rails up to M9. With M8 straps over the whole core,
pdngen makes no stack from any rail: an M8 strap, of either net, sits in the
path of every stack under it and within about 1 um of it, and at a 6.4 um
pitch that covers every row. pdngen then reports every row region as an
unconnected channel and stops.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.0520, 2.1510) - (30.0240, 45.8910) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.0520, 45.8910) - (202.7160, 82.0890) on M2 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

A trial with M8 at a 40 um pitch narrowed the channels to bands about 6 um
wide around each M8 pair, which located the cause.

Fix
===

M9 straps cover the core and take the stacks from the rails. M8 straps are
drawn only over the two bank rows, in the macro grid, where there are no
rails; they join the M9 straps there. The banks' M4 supply stripes are fed by
stacks from M9. No strap runs on M3 to M7.

Result
======

The table below compares the two grids on the same floorplan.

==========================  ==================  ===================
Figure                      M8 over the core    M8 over the banks
==========================  ==================  ===================
pdngen                      PDN-0179, stopped   complete
Rails with stacks to M9     none                all
Supply check (VDD, VSS)     not reached         all shapes connected
Strap layers (check)        not reached         M1 M2 M8 M9
==========================  ==================  ===================

Not checked
===========

Static IR drop, DRC of the via stacks (the V6 and V8 cut-pitch rules) and the
M9 current are judged at sign-off on the routed block and were not run.
