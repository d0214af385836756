================================================================================
r19_repair_access_trace  Why the repair stage cannot route only changed nets
================================================================================

Run
===

The repair stage of A0 and C0 destroys every signal wire and routes the
block again from the guides, because routing only the changed nets stopped
on DRT-1231 in run r11. The stop was traced once, before C0's first route
existed, on a scratch copy of the release block of run r16: its finish-stage
database, its sign-off SS and FF extraction, and a copy of the repair
script in its r11 form (only changed nets lose their wires, every other net
keeps its wire and loses its guides), on 4 threads. The repair gave the
release log's figures (103 hold buffers, 423 cells added, moved or resized,
843 nets changed), and the route stopped as r11 did, on another pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1266.
   [INFO DRT-0199]   Number of violations = 405.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_hash.word_partial\[124\]$_DFF_P_/SE does not have access point

Cause
=====

The pin was not blocked. ``pin_access`` gives the same preferred access
point before and after the repair for all 138,246 connected pins of
unchanged cells, and no connected pin lacks one. The stop comes from a kept
wire of the flow's own route that meets the pin away from its access point.

SDFHx1 has an M2 rail in each of its D, SE and SI pins (SE from 0.211 to
1.229 um). The flow's router ends some wires on that rail rather than at an
access point. The scan-enable net ``net7318`` reaches the SE pin of
``u_hash.word_partial[124]`` only by an M2 stub that starts at x = 21.069 um
on the rail's east end, while the pin's preferred access point lies on the
west end at x = 20.097 um. The stub is broken at x = 21.090 um, 37 gcells of
0.570 um, which the breaks in the flow's wires show to be an edge of the
router's work areas in its third iteration. When a marker east of that edge
opened the work area that holds the stub's end but none of the pin's access
points, the router joined the pin to the net there, found no access point
and stopped. A full route never meets this, because every wire it reads was
routed in the same session from access points. Which pin stops depends on
where the markers fall, which is why r11 stopped on another pin
(``u_ring.ring_out_data[0]/SI``) in its third iteration. In the release
block that pin's wire also ends on its SI rail, 72 nm from its access point.

The placement causes were ruled out, as the table below shows.

=================================== ===================================================
Candidate                           Finding
=================================== ===================================================
New cells beside unchanged pins     every added buffer is at least 2 sites from its
                                    row neighbours; the nearest to the failing pin is
                                    0.9 um away and 3 rows below
Fill                                removed before legalization, and absent during
                                    the flow's own route as well
Orientation                         no cell changed orientation
Power grid                          unchanged
Pin access                          identical preferred access points before and after
=================================== ===================================================

Wire ends of this kind are common. ``scripts/pin_landings.py`` counts every
kept wire end on the M2 rail of an unchanged cell's pin away from its
preferred access point: 4,493 pins on 3,338 nets in the repaired A0 block,
569 of them with a work-area edge of one of the three iterations between
the wire end and the access point (441 SE, 100 SI, 28 D).

Rule tried
==========

No placement or legalization rule removes the cause: wider padding, keeping
new cells off sites next to unchanged pins, removing fill earlier or running
pin access again change nothing at the failing pin. The rule that removes
it acts on the wires: every kept net that ends on a pin's M2 rail away from
its access point also loses its wire and keeps the flow's guides. With it
the repaired database had no such wire end left, and the route was run for
one iteration.

===================================== ================ ================ ====================
Figure                                Full route       Changed nets     Changed nets + rule
===================================== ================ ================ ====================
Nets routed                           41,731           843              4,182
Markers after iteration 0             15,400           1,266            14,695
Markers after iteration 1             1,581            405              stopped
Stop                                  none             DRT-1231, it. 2  stopped by hand
Iteration 0 time                      27 min (7 th.)   31 min (4 th.)   38 min (4 th.)
Route time                            1 h 50 min       66 min to stop   --
===================================== ================ ================ ====================

The rule's first iteration ended with about as many markers as the full
route, so routing 4,182 nets among the kept wires costs about as much as
routing the block again, as the 10,983 nets of r11's second attempt did.
The repair stage of C0 therefore keeps the full route from the guides.

C0's routed block (run r18, finish stage, before its repair) has the same
kind of wire ends in the same numbers, counted by the same script: 4,382
pins on 3,343 nets meet their M2 rail away from the preferred access point
(2,492 SI, 1,006 SE, 875 D), 527 of them with a work-area edge in between.
The cause does not depend on the floorplan, so it was not traced again on
C0, and C0's repair stage keeps the full route.

Not checked
===========

It is not shown that routing with the rule finishes without DRT-1231, nor
its time and final marker count, since its route was stopped after one
iteration. The work-area size and offsets were read from the breaks in the
flow's wires, not from the router, and the scripts know only each pin's
preferred access point, so the 569 pins are an upper bound. Only one
DRT-1231 pin was seen, because the router stops on the first.
