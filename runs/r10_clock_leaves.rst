================================================================================
r10_clock_leaves  Far clock sinks and long leaves; V8 and M7 pads of the grid
================================================================================

Cause
=====

Run r09 left the clock-pin slew at TT (248.7 ps), the hold misses at FF
(-34.2 ps) and DRC markers in the grid's via stacks. The slew and hold misses
shared one cause, a stash register hanging 120 um from its leaf buffer. A
survey of the r09 tree (``4_cts.odb``) found 272 registers farther than
30 um from their leaf buffer, and 152 of 573 leaf nets longer than 36 um
(half perimeter). In the sign-off figures of r09, leaves of 55 to 70 um
slewed at 65 to 100 ps at TT even at registers next to their buffer, so the
distance to the buffer alone does not decide the slew.

The V8 markers came from the rail stacks at 80 nm cut pitch, the M7 markers
from the 0.96 um M7 pads of the 12-cut bank stacks.

Fix
===

* After the tree, each register more than 30 um from its leaf buffer moves
  to the nearest leaf buffer of the same clock gate within that distance;
  those with none get a BUFx12 beside them, one for each group of registers
  within 30 um of each other.
* Each leaf longer than 40 um (half perimeter) has its sinks grouped within
  18 um, and each group gets a BUFx12 of its own, so every sink of the leaf
  keeps the same depth.
* These buffers are made by database edit, since ``insert_buffer`` stopped
  on the stage's estimated parasitics (EST-0104). Hold repair after the tree
  may use 30% of the cells as buffers.
* Rail stacks at 114 nm cut pitch, bank stacks of six cuts.

.. code-block:: text

   CTS: 64 registers moved to a nearer leaf; 61 buffers added beside 197 others
   CTS: 111 leaves over 40 um split into 261 groups
   CTS: 112 port registers moved; 28.3 ps the largest offset left unmoved
   [INFO RSZ-0032] Inserted 5187 hold buffers.

Run
===

``make signoff`` ran in a fresh clone of commit ``91bb2d8``. The tree stage
stopped once on EST-0104; the fix (commit ``653d521``) was pulled into the
clone and the run went on from the tree stage, since earlier stages' inputs
had not changed. Detailed routing took 62 minutes on 8 threads (peak
19.8 GB) and ended with no violation. The whole sign-off ran once more after
the pending rows were brought up to date (commit ``60b29be``), with
``--record``: SIGNOFF OPEN, 26 checks passed, ``electrical`` open.

Result
======

The table below compares the two clean rebuilds. Both columns are whole
runs of the ``signoff`` command.

=====================================  =========================  =========================
Figure                                 r09                        r10
=====================================  =========================  =========================
Clock-pin slew, TT                     248.7 ps, 45 pins over     53.9 ps, none over
Hold, FF / TT / SS                     -34.2 / -18.7 / +9.9 ps    +3.8 / +12.4 / +16.3 ps
Setup, func SS                         +133.0 ps                  +84.4 ps
Port registers, from the mean (SS)     37.5 ps                    40.2 ps
Slew, SS                               29 pins, 340 ps            79 pins, 486.4 ps
DRC markers beyond a stock block's     3,064                      0
Static IR drop, worst rail             1.94%                      2.15% (15.1 mV)
Placed cells                           40,202                     41,008
Cell area                              6,162 um2                  6,303 um2
Power, workload                        57.5 mW                    57.7 mW
Router violations                      0                          0
=====================================  =========================  =========================

Hold, clock-pin slew, DRC and IR drop pass. Slew at SS is open, worst at
the input of the placement repeater ``place6961``; its nets were not traced. The project's clock
report fails on three west port registers (``beat_start``, ``beat_end``,
``beat_valid``), 37.1 ps from the mean of the west edge's port registers at
SS, against 30; they lie within 17 ps of the clock's mean, which the
sign-off check judges. The other project scripts pass: the scan shift
simulation, the four-state reset check, the Vt mix (SLVT 4.8% of 41,008
cells) and the M9 straps. The setup margin fell by 49 ps; its worst path
was not traced.

Not checked
===========

The DRC deck ran on a sample of the die's windows, as in every run. No
repair ran after routing (run r11 stopped). Figures through the banks rest
on the typical-only SRAM views and are estimates.
