================================================================================
r03_first_placement  Floorplan, scan and placement on the full RTL
================================================================================

Cause
=====

The first placements of the full RTL stopped twice before global placement
finished, both in the project's own hooks.

``place_macro`` moves a bank up onto the next position that puts its M4 pins
on the tracks. Asked for the exact north edge, the north row landed 12 nm
outside the core, and a second ``place_macro`` on a placed bank is refused.

.. code-block:: text

   [INFO MPL-0035] Macro u_core.u_banks.key_b0.u_macro placed. Bounding box (32.052um, 83.832um), (48.772um, 125.832um). Orientation R180
   [ERROR MPL-0041] Couldn't place u_core.u_banks.key_b0.u_macro. Found overlap with other macros: u_core.u_banks.key_b0.u_macro.

The chain stitcher moved a synchronizer's first stage away from the end of a
chain by swapping neighbours, which only carried it to the front. The ring
domain holds many flops whose D comes from the core domain (the mirror words),
and chain 18 was refused.

.. code-block:: text

   [ERROR FLW-0932] Chain 18 can only end on a synchronizer

Fix
===

The north row is asked for one M4 track below the core edge, so the snap
leaves it flush within one track (36 nm here). The south row is flush. The
stitcher now moves the last flop that is not a first stage to the end of its
chain.

Result
======

The table below gives the placed design (``3_place.odb``) with the
functional constraints at the slow and fast corners, ideal clocks and
placement parasitics.

=====================================  ===============
Figure                                 Value
=====================================  ===============
Synthesized cells (with macros)        24,509
Placed cells (no taps or fill)         25,344
Cell area                              4,471 um2
Core, die                              200.9 x 123.7,
                                       204.8 x 128.0 um
Starting utilization                   50.0%
Worst setup slack, SS (func)           +360.5 ps
Total negative slack                   0
Worst hold slack, FF (func, ideal)     +0.1 ps
Step register to bank address, SS      +576.1 ps
Global route overflow (estimate)       0, 18.3% usage
SLVT share                             5.8%
Floorplan check                        CHECK PASS
Early sign-off (SDC as written)        4 passed, sdc failed
=====================================  ===============

The early sign-off fails only on ports that the locked limits give no
[[timing.port]] entry: scan ports in both modes, the functional ports in
``shift``, and the clock and reset pins' drivers. With those entries added to
the configuration, the same database gives SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing.

Not checked
===========

Timing here has ideal clocks. The RTL was still changing, so r04 places a
larger netlist.
