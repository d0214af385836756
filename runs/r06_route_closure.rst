================================================================================
r06_route_closure  Cause of the slow detailed route, and the rerouted block
================================================================================

Cause
=====

The r05 route database (``5_1_grt.odb``) was cut down to two windows of the
floorplan, and each window was routed on its own for three to four
iterations on 4 threads. A window keeps the cells whose centre lies inside it
and the banks that touch it, the power grid stays whole, and nets that leave
the window are cut at its edge. The table below gives the router's count
after each iteration.

=============================================  ========  ========  ========  ========
Window (x, y in um)                            0         1         2         3
=============================================  ========  ========  ========  ========
West, 2 to 40 by 40 to 92 (hash)               1,377     91        37        0
Band, 50 to 100 by 40 to 92 (r05 settings)     4,098     1,148     948       stopped
Band, layer derating of this run               2,755     652       365       7
Band, single-column rail stacks on the grid    3,988     stopped
=============================================  ========  ========  ========  ========

The west region is packed as tightly as the band and routes clean, so cell
density alone does not explain the r05 run. The band window carries 40 um of
wire per square micron against 20 in the west window, because the read
buses of both bank rows, the write data and the step register meet there.
Its markers also cluster at the M9 straps. Measured from the left edge of a
VDD strap (M9 pitch 6.4 um, a VSS strap at 3.2 um), 558 of the 1,148
markers after the first iteration lie within 0.4 um of a strap's left edge,
a quarter of the width. Two thirds of the M3 markers and every M6 marker
lie there.

.. code-block:: text

   phase(um) all   M2  M3  M4  M6
    0.0      153   28  57  43  13
    1.6       64   27  10  26   0
    2.8      107   20  37  19  23
    3.2      196   39  74  65   6
    4.4       31   12  11   8   0
    6.0      102   20  58  11  11

There the stack from every M2 rail to the strap above it lands a pad on M3
to M8 each 0.54 um, and the M6 to M8 pads are as wide as the strap. The grid
alone is clean (``drt::check_drc`` on the unrouted database gave no marker).
With the platform's uniform derating of 0.25, global routing left M7 at
2.3% and M5 at 15% while M2 to M4 ran near 30%, so the router had to
squeeze the band's buses between the stacks on the lowest layers.

The global placement had also packed the band to 60 to 78% of each bin
after the tree and hold buffers, while the flanks east and west of the bank
rows stayed almost empty.

Fix
===

Global routing derates M2 to 0.50, M3 to 0.40, M4 to 0.35, M5 and M6 to
0.20 and M7 to 0.10, in the route stage's own hook (``route_layers.tcl``)
so that the placer keeps the platform's value. The placement density is
0.55 instead of 0.62, with one site of padding on each side of every cell
in global and detailed placement. The hold margin is 10 ps instead of 5.

Single-column stacks snapped to the routing grid were tried on the band
window and gave no gain in the first iteration, so the power grid is
unchanged.

Result
======

The table below compares r05 with this run (flow constraints, SS for setup
and FF for hold, parasitics of the stage named).

=====================================  ============  ============
Figure                                 r05           r06
=====================================  ============  ============
Worst setup slack, placed              +310.2 ps     +287.7 ps
Placed cells after the tree            36,716        38,485
Hold buffers after the tree            4,019         5,430
Worst setup slack, clock tree          +261.9 ps     +179.4 ps
Worst hold slack, clock tree           -0.3 ps       +4.4 ps
Band density after the tree (bins)     60 to 78%     45 to 60%
Global route usage, overflow           22.6%, 0      28.4%, 0
M5 and M7 usage                        15%, 2.3%     24%, 5.1%
Worst setup slack, global route        positive      +89.6 ps
Worst hold slack, global route         -5.6 ps       +0.2 ps
Route violations, iteration 0          23,796        13,357
Route violations, iteration 1          6,665         1,861
Route violations, iteration 2          6,152         1,075
Route violations, iteration 3          stopped       26
Route violations, iterations 4 to 7    --            5, 4, 4, 0
Detailed route time, 8 threads         stopped       66 min, 19.6 GB
Worst setup slack, extracted           no figure     +107.6 ps
Worst hold slack, extracted            no figure     -6.7 ps
Max slew violations, extracted         no figure     79, to -64.6 ps
=====================================  ============  ============

Not checked
===========

Detailed routing ended clean after its seventh iteration, with no antenna
violation. The floorplan check (7 of 7) and the early sign-off (lock,
placement, constrained, exceptions, sdc) pass on this run's placed database.

The extracted final report (``6_finish.rpt``, flow constraints, both corners
in one session) is not clean. Hold misses by 6.7 ps at FF between stash
slots (``slot[3].key[50]`` to ``slot[15].key[50]``), where a leaf clock net
of the spread stash reaches its flop with 132 ps of slew and 44 ps of wire
delay. 79 data pins exceed the 320 ps slew limit by up to 64.6 ps, and no
repair runs after detailed routing to catch them. The flow's own grid
analysis reports a worst drop of 21% on both rails (average 0.1%), which
was not traced. Sign-off timing, drc, lvs and ir were not run on this
database.
