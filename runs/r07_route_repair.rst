================================================================================
r07_route_repair  Hold and slew repair on the routed block (stopped)
================================================================================

1 Cause
=======

The r06 block was routed clean, but no repair runs after detailed routing.
Measured one corner at a time on the r06 final database, with OpenRCX
extraction and the flow constraints, hold misses at FF and slew misses at SS.

.. code-block:: text

   u_core.u_stash.slot[15].key[50]$_DFF_P_/CLK  slew 133.6  wire 44.5
   slack (VIOLATED)  -4.9   (FF, from slot[3].key[50] to slot[15].key[50]/SI)
   u_core.u_engine.stash_command_key[4]$_DFF_P_/D  320.0  384.6  -64.6

The capture flop of the worst hold path hangs on a stash leaf net that
reaches it with 134 ps of slew and 45 ps of wire delay. The flow's own final
report gave -6.7 ps on the same path because it reads the SPEF once for both
corners. Read per corner, the miss is -4.9 ps.

2 Fix
=====

``make repair`` copies the final database to ``build/eco_repair`` and runs
``flow/route_repair.tcl`` there with both corners loaded. The SPEF from one
extraction is read into each corner, fillers are removed and global routing
is opened incrementally. ``repair_design`` and ``repair_timing -hold`` with
the flow's 10 ps hold margin then run, and setup violations are not
allowed. Unchanged cells are locked around ``detailed_placement``, and every
net with a new, moved or resized pin loses its wire. After
``global_route -end_incremental``, the router, fill and ``global_connect``
follow, and GDS is streamed in the same work area as in the finish stage.

The repair itself ran as planned, with these lines in the log.

.. code-block:: text

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO RSZ-0046] Found 136 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 140 hold buffers.
   Repair: 158 cells added, moved or resized, 314 nets to route

Legalization moved the 158 cells by 4.6 um at most. Detailed routing did
not complete. In the first attempt the database kept the flow's guides for
every net, track assignment covered all of them and the router counted
1,378,401 markers after 60% of iteration 0. That attempt was stopped. In the
second attempt only the 314 changed nets kept guides. Track assignment then
placed 1,393 wires instead of 212,680, but iteration 0 still ended with
2,236,775 markers at 21.9 GB, and the router then crashed (segmentation
fault). Its log shows zero-length segments read from the existing wires
(``Error2: bp.y() >= ep.y()``, 219 lines) and nets that were not changed
reported with unvisited pins. The markers therefore come from the routed
wires as they are read back from the database, not from the 314 nets.

3 Result
========

The table below gives the r06 final database and the repaired database
written before detailed routing (``route_repair_placed.odb``). Both are
measured one corner at a time with extracted parasitics and the flow
constraints. The 314 changed nets have no wire in the repaired database, so
its timing and slew figures leave out their wire load and are not sign-off
figures.

=====================================  ============  ============================
Figure                                 r06 final     r07 before detailed route
=====================================  ============  ============================
Worst hold slack, FF                   -4.9 ps       -14.8 ps (314 nets unrouted)
Worst hold slack, SS                   +5.2 ps       -0.7 ps (314 nets unrouted)
Worst setup slack, SS                  +107.5 ps     +108.9 ps (314 nets unrouted)
Worst setup slack, FF                  +417.1 ps     +417.3 ps
Slew violations, SS                    79, to -64.6  0 (314 nets unrouted)
Slew violations, FF                    0             0
Capacitance and fanout violations      0             0
Router violations                      0             not routed
Cells added                            --            157 buffers, 1 resized
Cell area (standard cells)             --            6,137.9 um2
=====================================  ============  ============================

Within the repair session, which estimates the new nets with wire-load
models (``EST-0027``), hold at the worst endpoint went from -4.9 to
+10.0 ps. The measured -14.8 ps at FF
(``u_core.u_carry.result_key[23]`` to ``u_core.u_resolve.res_fingerprint[23]``,
through the new ``hold14153``) lies on such an unrouted net.

4 Not checked
=============

No repaired database was routed, so there is no GDS, no extracted figure
after repair and no sign-off run. The cause of the markers when a routed
database is routed again was not isolated. Two ways remain to be tried:
routing again from the flow's guides with every signal wire removed, or the
repair in the flow itself between global and detailed routing, which keeps
the stage's single detailed route. The hold figures above still miss at FF
and must not be taken as a result of the repair.
