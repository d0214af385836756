================================================================================
r23_c0_make_rebuild  C0 rebuilt by make c0 on a new machine, through the finish stage
================================================================================

Run
===

``make c0 NUM_CORES=8`` from an empty build folder on a newly set-up machine,
at commit ``d79414c`` (flow inputs of ``405a384``: both repair passes read the
sign-off extraction before the constraints). Synthesis, floorplan,
placement, the tree step, routing and the finish stage completed; the first
repair pass was still routing when the session ended, so neither repair pass
has a result. The route stage ran beside two continuous-integration runs for
its first hour and took 2 h 40 min (peak 20.1 GB).

Tool lines
==========

.. code-block:: text

   CTS: 198 leaves over 30 um split into 402 groups
   CTS: west port registers 535 on 24 leaves, spread  15.1 ps, within   7.9 ps of their mean 468.2 ps (+23.0 ps from the clock mean 445.1 ps)
   CTS: east port registers  90 on  4 leaves, spread   2.3 ps, within   1.3 ps of their mean 457.2 ps (+12.1 ps from the clock mean 445.1 ps)
   Total          2608947        928115           35.57%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/fortore_hmm_c0.toml --only parasitics,slack -D
results=<finish folder>`` on the finish database:

.. code-block:: text

   fail hold/func/FF: -0.064575 ns (at least 0), u_core.u_banks.capture[6].result_word[28]$_DFF_P_/QN to u_core.u_banks.capture[4].result_word[28]$_DFF_P_/SI; 419 of 13024 endpoints miss
   fail hold/func/TT: -0.061206 ns (at least 0), ...; 205 of 13024 endpoints miss
   fail hold/func/SS: -0.052895 ns (at least 0), ...; 142 of 13024 endpoints miss
   figures: period_ns=1.25 setup_slack_ns=0.074971 hold_slack_ns=-0.064575

The first repair pass's session, on the same database and extraction:

.. code-block:: text

   worst slack max 68.7
   worst slack min -64.6
   worst slack min 15.0
   Repair: 4123 cells added, moved or resized, 7341 nets changed

Reading
=======

The tree step repeats r21's lines to the digit, but the global route
differs slightly (35.57% against 35.51%, 928,115 against 926,391 units),
and the finish database has 39,855 cells against r21's 39,862. Its sign-off
figures are far from r21's finish database: setup +75.0 ps against +133.3,
and hold -64.6 ps at FF on 419 endpoints against -18.0 ps on 193, the worst
now on the scan inputs between the bank capture registers. r21 started
from r18's placement, while this run placed the block again; where the two
part was not traced.

The first repair pass opened at the sign-off figures of its database (hold
-64.6 ps in both, setup +68.7 ps against +75.0 ps), as r21's first pass did
on its own (-18.0 ps). It repaired 4,123 cells against r21's 2,692 hold
buffers.

Before and after
================

=========================== ============== ==============
Figure                      r21 finish     r23 finish
=========================== ============== ==============
Global route usage          35.51%         35.57%
Router violations           0              0
Cells                       39,862         39,855
Setup, sign-off             +133.3 ps      +75.0 ps
Hold at FF, sign-off        -18.0 ps (193) -64.6 ps (419)
=========================== ============== ==============

Not run
=======

Both repair passes' results, the full sign-off, the project's scripts and
the views: the session ended during the first pass's detailed route. C0's
recorded figures stay those of r21.
