================================================================================
r22_c0_repair_order  C0 second repair pass with the extraction read first
================================================================================

Run
===

A trial of commit ``405a384`` (the repair session reads the sign-off
extraction before the constraints): the second repair pass alone, run by
hand with the flow's ``run`` target and ``flow/c0/route_repair.tcl`` of
that commit, on r21's first-pass database and its sign-off extraction, in a
scratch work area, on 8 threads. It is not the product of ``make c0``,
whose first pass would also read the extraction first; it tests the fix
before a full build. It took 1 h 35 min.

.. code-block:: text

   worst slack max 3.6
   worst slack min -3.4
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
   [INFO RSZ-0046] Found 156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 180 hold buffers.
   worst slack min 15.0
   Repair: 194 cells added, moved or resized, 382 nets changed
   Repair: 42125 signal wires destroyed, clock wires kept
   [INFO DRT-0199]   Number of violations = 0.

With the extraction read first, the session's opening figures equal the
sign-off figures of the same database (r21 first pass: setup +3.6 ps at
SS, hold -3.3 ps at FF); r21's second pass, with the constraints read
first, had opened at -12.8 ps and -1.4 ps. The session therefore found 156
endpoints against r21's 106.

Sign-off
========

``signoff run signoff/fortore_hmm_c0.toml -j 12 -D results=`` the scratch
results, to a folder of its own, not recorded:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 122 s
           fail pending/*: nothing fails under the pending row fortore_hmm_c0:slack: remove the row
   SIGNOFF FAIL fortore_hmm_c0 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, record among them (within its tolerance of r21's
figures). The one failure is the pending row for C0's slack, which had
nothing left to cover. Timing, shift equal to func:

.. code-block:: text

   func  SS     setup              6.9 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  TT     setup            362.7 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  FF     setup            454.1 pass   hdr_in_data[293] to u_input.beat_data[293]$_DFF_P_/D
   func  SS     hold              14.2 pass   scan_in[16] to u_core.u_stash.slot[14].key[54]$_DFF_P_/SI
   func  TT     hold              14.5 pass   scan_in[16] to u_core.u_stash.slot[14].key[54]$_DFF_P_/SI
   func  FF     hold               5.1 pass   u_core.u_address.row_b[4]$_DFF_P_/QN to u_core.u_banks.result_b0.u_macro/addr_in[4]

Worst data-pin slew 268.2 ps at SS, TT clock-pin slew 43.9 ps, port skew
46.8 ps, IR 2.15% (estimate), 42,786 cells, 58.1 mW (estimate).

The project scripts on the trial database (its SS extraction, step limit
0; negative runs not repeated) all passed:

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6100 flops, 972 shift cycles, 4971010 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.7% of 42786 cells (limit 35%)
   CLOCK_REPORT PASS  port registers within 12.4 ps of their mean (limit 30), TT clock-pin slew 43.9 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 226.5 ps at SS, limit 0.0 ps

No views were built from it.

Conclusion
==========

Reading the extraction before the constraints removes the last open class
of C0 on this database. The make flow with ``405a384`` reruns both passes
from the finish database; that build, its recorded sign-off and then
``make signoff-c0`` from a clean checkout are what remain for release
1.1. This trial database is not kept as C0's result.
