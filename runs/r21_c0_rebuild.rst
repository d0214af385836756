================================================================================
r21_c0_rebuild  C0 from the tree step: 30 um leaf split, repair without splits
================================================================================

Run
===

C0 was built again from its tree step with the flow inputs of commit
``0476913``, on 8 threads (``make c0 NUM_CORES=8``), on r18's placement
(its synthesis, floorplan and placement stamps matched, so those stages
did not run). Two inputs differ from r18 and r20:

* the tree step splits every leaf whose half-perimeter exceeds 30 um
  (40 um in r18), committed in ``d1c58ad``;
* the repair stage no longer splits clock leaves, loads the typical corner
  with its sign-off extraction beside SS and FF, and repairs slew and load
  with the flow's 20% margins (``0476913``).

Diagnosis that led to it
========================

Each of r20's open classes traced back to the repair stage's clock-leaf
split, which r20's record had not seen:

* Hold at FF, -58.3 ps on 156 endpoints, all at a key bank's write data.
  The capture clock of ``u_core.u_banks.key_b0.u_macro`` ran through
  ``clkbuf_repair_0``, the split's new buffer, whose stage took 124.3 ps at
  FF (a BUFx12 driving 35.5 fF). The buffer stood at the centroid of the
  far sinks and was fed from ``clknet_2_3__leaf_clk_core_regs``, so most of
  that stage is the new wire to it.
* Hold at TT on the west input ports and the port skew of 89.7 ps. The same
  feed net then carried 74 fF over eleven loads, and its stage to
  ``clkbuf_port_west_1`` took 150.1 ps at TT.
* Setup at SS, -54.2 ps from ``compare_key`` to ``way_metadata``. The data
  path held seven hold buffers (about 230 ps), inserted against a capture
  clock that the session had timed without the new wire.

The repair session times the finish database's extraction. The split changed
the feed net's pins after the extraction was read, so the session never saw
the new branch's wire, and its hold repair and timing figures were wrong
around it. The split's purpose, clock-pin slew at TT, belongs to the tree
step. The three leaves that r20 split spanned 33.7 to 37.0 um (half-perimeter,
r18's finish database), so the 30 um span already covers them.

The one slew miss of r20, the scan input of ``res_fingerprint[31]`` at
320.3 ps, sits on a 158 um net from ``place5844`` to the east port
registers. The repair session called ``repair_design`` without the flow's
margins, so it left that net alone.

Tool lines
==========

.. code-block:: text

   CTS: 108 registers moved to a nearer leaf; 74 buffers added beside 368 others
   CTS: 198 leaves over 30 um split into 402 groups
   CTS: west port registers 535 on 24 leaves, spread  15.1 ps, within   7.9 ps of their mean 468.2 ps (+23.0 ps from the clock mean 445.1 ps)
   CTS: east port registers  90 on  4 leaves, spread   2.3 ps, within   1.3 ps of their mean 457.2 ps (+12.1 ps from the clock mean 445.1 ps)
   worst slack max 111.2
   worst slack min 7.6
   [INFO GRT-0018] Total wirelength: 616626 um
   Total          2608948        926391           35.51%             0 /  0 /  0
   worst slack max 56.0
   worst slack min -19.4
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:07:18[h:]min:sec. ... Peak memory: 19048536KB.

The global route ran at 35.5% with no overflow (M6 40.6%, M7 8.1%), and the
detailed route ended with no violation after 1 h 07 min.

Finish database
===============

The ``signoff`` command on the finish database (``-D results=`` the flow's
results, not recorded) passed everything but hold and the record:

.. code-block:: text

   func  SS     setup            133.3 pass   u_core.u_banks.key_b3.u_macro/rd_out[55] to u_core.u_engine.stash_refill_select[21]$_DFF_P_/D
   func  SS     hold              -0.4 fail   u_hash.name_partial[29]$_SDFF_PN0_/QN to u_input.beat_data[343]$_DFF_P_/SI; 1 of 13024 endpoints miss
   func  TT     hold             -10.8 fail   u_core.u_carry.compare_key[31]$_DFF_P_/QN to u_core.u_engine.clear_row[5]$_SDFFE_PN0P_/SI; 14 of 13024 endpoints miss
   func  FF     hold             -18.0 fail   u_core.u_carry.compare_key[31]$_DFF_P_/QN to u_core.u_engine.clear_row[5]$_SDFFE_PN0P_/SI; 193 of 13024 endpoints miss
   port_skew/func/SS/clk_core: 0.047744 ns (at most 0.0625); 0 of 650 port registers over
   slew/func/TT: 43.726 ps (at most 60), u_core.u_stash.key_match[16]$_DFF_P_/CLK; 0 of 6104 pins over
   slew/func/SS: 0 pins over; worst place5088/A 0.3186 ns (at most 0.32)

Repair stage
============

.. code-block:: text

   Clock leaves: 0 with pins over 56.0 ps at TT, worst clock pin 43.7 ps
   worst slack max -15.3
   worst slack min -18.0
   Repair: 0 clock leaves within 4 ps of the TT slew limit, none changed
   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 38 buffers in 36 nets.
   [INFO RSZ-0046] Found 1974 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2692 hold buffers.
   worst slack min 15.0
   Repair: 2731 cells added, moved or resized, 5265 nets changed
   Repair: 37048 signal wires destroyed, clock wires kept

The stage took 1 h 34 min (the session about 20 minutes, the detailed
route the rest), alone on the machine but for the sign-off run of the
finish database during its first 15 minutes.

Sign-off of the first pass
==========================

``make signoff-c0-run SIGNOFF_FLAGS=--record`` on the first pass's
database gave 25 checks passed, with two classes left:

.. code-block:: text

   SIGNOFF FAIL fortore_hmm_c0 (not signed off): 25 passed; failed: clocks; open: slack, electrical
   fail slew/func/SS: 19 pins over; worst place5091/A 0.3825 ns (at most 0.32), place5090/A 0.3824 ns (at most 0.32)
   fail hold/func/FF: -0.003338 ns (at least 0), scan_in[3] to u_input.beat_data[155]$_DFF_P_/SI; 3 of 13024 endpoints miss, by 0.006435 ns in all
   fail pending/*: nothing fails under the pending row fortore_hmm_c0:clocks: remove the row

Clocks failed only because its pending row had nothing left to cover:
the port registers lie within 46.5 ps of the clock's mean at SS (limit
62.5) and the TT clock-pin slew is 43.7 ps (limit 60).

.. code-block:: text

   func  SS     setup              3.6 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  TT     setup            360.1 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  FF     setup            455.9 pass   hdr_in_data[293] to u_input.beat_data[293]$_DFF_P_/D
   func  SS     hold               2.3 pass   scan_in[15] to u_core.u_stash.slot[11].key[53]$_DFF_P_/SI
   func  TT     hold               3.7 pass   scan_in[15] to u_core.u_stash.slot[11].key[53]$_DFF_P_/SI
   func  FF     hold              -3.3 fail   scan_in[3] to u_input.beat_data[155]$_DFF_P_/SI; 3 of 13024 endpoints miss, by 0.006435 ns in all

Shift mode reads the same in every row. The project scripts on the first
pass (SS extraction of this sign-off run, step limit 0) all passed:

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6100 flops, 972 shift cycles, 4971010 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.7% of 42592 cells (limit 35%)
   CLOCK_REPORT PASS  port registers within 12.3 ps of their mean (limit 30), TT clock-pin slew 43.7 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 229.7 ps at SS, limit 0.0 ps

Diagnosis of the first pass
---------------------------

* Slew. The worst net, ``u_core.u_banks.address_b[4]``, runs 45.5 um from
  an AOI211x1 (``_37212_``) at x 83.8 um to two repeaters at x 123.8 and
  128.4 um, and the pass added a hold buffer at the driver. The pass's
  session timed the nets that it created or changed on the finish
  database's extraction or with no wire at all, and every net was then
  routed again. On the first pass's own extraction, a session of the same
  script found these nets and repaired them (15 nets, 14 buffers).
* Hold at FF. Three scan inputs of the west edge end 3.3 ps short after
  the final route, against the 15 ps the session left.
* Setup at SS fell from +133.3 ps (finish) to +3.6 ps. The worst path
  carries six hold buffers in front of ``way_metadata[10]`` (about 180 ps),
  which hold repair put at the endpoint for a short path into the same
  pin.

The first pass cannot see its own new wires, so the stage now runs twice
(``7667d0f``): the second pass repairs on the first pass's sign-off
extraction, with the same script and margins.

Second pass
===========

The second pass ran with the flow inputs of ``7667d0f``
(``make c0 NUM_CORES=8``; the first pass's database was kept as
``build/c0/repair_1`` and its stamp set, so only the second pass ran). It
took 1 h 36 min, beside the continuous-integration run of ``7667d0f``
(4 threads, passed in 25.8 min) for its first half hour:

.. code-block:: text

   Clock leaves: 0 with pins over 56.0 ps at TT, worst clock pin 43.7 ps
   worst slack max -12.8
   worst slack min -1.4
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 15 nets.
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.
   worst slack min 15.0
   Repair: 132 cells added, moved or resized, 257 nets changed
   Repair: 42188 signal wires destroyed, clock wires kept
   [INFO DRT-0199]   Number of violations = 0.

(``worst slack max`` here is under the flow's constraints, whose worst
paths are the ring's scan enable ``set_max_delay`` paths; sign-off's func
mode times them otherwise.)

Sign-off of the second pass
===========================

``make signoff-c0-run SIGNOFF_FLAGS=--record``, whose figures are now
C0's row in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL fortore_hmm_c0 (not signed off): 25 passed; failed: clocks, electrical; open: slack
   fail hold/func/FF: -0.002912 ns (at least 0), scan_in[3] to u_input.beat_data[155]$_DFF_P_/SI; 2 of 13024 endpoints miss, by 0.003697 ns in all
   fail pending/*: nothing fails under the pending row fortore_hmm_c0:electrical: remove the row
   fail pending/*: nothing fails under the pending row fortore_hmm_c0:clocks: remove the row

Electrical and clocks failed only on their pending rows, which are now
removed. Timing (``scripts/timing_table.py``; shift mode equals func in
every row):

.. code-block:: text

   func  SS     setup              1.1 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  TT     setup            358.3 pass   u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D
   func  FF     setup            454.1 pass   hdr_in_data[293] to u_input.beat_data[293]$_DFF_P_/D
   func  SS     hold               2.5 pass   scan_in[15] to u_core.u_stash.slot[11].key[53]$_DFF_P_/SI
   func  TT     hold               3.5 pass   scan_in[15] to u_core.u_stash.slot[11].key[53]$_DFF_P_/SI
   func  FF     hold              -2.9 fail   scan_in[3] to u_input.beat_data[155]$_DFF_P_/SI; 2 of 13024 endpoints miss, by 0.003697 ns in all
   func  SS     output_setup     340.3 pass   u_core.u_resolve.res_fingerprint[9]$_SDFF_PN0_/QN to res_out_fingerprint[9]
   func  FF     output_hold       45.3 pass   u_ring.ring_out_addr[5]$_SDFF_PP0_/QN to ring_out_addr[5]
   IR drop/VDD: 2.154 % (at most 3), 15.1 mV at u_core.u_banks.key_a2.u_macro (110.68, 23.328) [pass]
   IR drop/VSS: 1.89 % (at most 3), 13.2 mV at u_core.u_banks.key_a1.u_macro (79.6, 22.944) [pass]

Project scripts on the second pass (``make signoff-c0-scripts``, SS
extraction of this sign-off run, step limit 0):

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6100 flops, 972 shift cycles, 4971010 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.7% of 42724 cells (limit 35%)
   CLOCK_REPORT PASS  port registers within 12.1 ps of their mean (limit 30), TT clock-pin slew 43.8 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 232.4 ps at SS, limit 0.0 ps

Before and after
================

Sign-off figures; shift mode equals func in every row.

=================================== ======================== ======================== ========================== ==========================
Check                               r20 repaired             r21 finish               r21 first pass             r21 second pass
=================================== ======================== ======================== ========================== ==========================
Setup, SS                           -54.2 ps, 3 endpoints    +133.3 ps                +3.6 ps                    +1.1 ps
Hold, SS                            -11.0 ps, 2 endpoints    -0.4 ps, 1 endpoint      +2.3 ps                    +2.5 ps
Hold, TT                            -35.5 ps, 55 endpoints   -10.8 ps, 14 endpoints   +3.7 ps                    +3.5 ps
Hold, FF                            -58.3 ps, 156 endpoints  -18.0 ps, 193 endpoints  -3.3 ps, 3 endpoints       -2.9 ps, 2 endpoints
Data-pin slew, worst                320.3 ps, 1 pin over     318.6 ps, none over      382.5 ps, 19 pins over     255.9 ps, none over
Clock-pin slew, TT                  53.7 ps                  43.7 ps                  43.7 ps                    43.8 ps
Port registers from clock mean, SS  89.7 ps, 3 over          47.7 ps                  46.5 ps                    45.9 ps
Port registers from edge mean       48.4 ps west             not run                  12.3 ps                    12.1 ps
Step path, SS                       +230.3 ps                not run                  +229.7 ps                  +232.4 ps
Static IR, VDD and VSS              2.15%, 1.89%             2.15%, 1.89%             2.15%, 1.89%               2.15%, 1.89%
Placed cells, cell area             42,673; 6,413 um2        39,862; 6,228 um2        42,592; 6,428 um2          42,724; 6,438 um2
Router violations, DRC, LVS         0; pass; pass            0; pass; pass            0; pass; pass              0; pass; pass
=================================== ======================== ======================== ========================== ==========================

IR and power figures rest on the typical-only SRAM views and are
estimates; C0's workload power is 58.0 mW (second pass).

Diagnosis of the second pass
============================

* Hold at FF, -2.9 ps on two scan inputs of the west edge (``scan_in[3]``
  to ``beat_data[155]``, ``scan_in[2]`` to ``beat_data[147]``). The session
  repaired every endpoint to 15 ps, yet these two end short. The port
  budgets of the flow's constraints count from the register nearest the
  clock's mean arrival, which the constraints choose when they are read,
  and the repair session read them before the extraction. A session of
  the same libraries and corners on the second pass's database and
  sign-off extraction timed this path at FF at **+51.1 ps** with the
  constraints read first and at **-2.2 ps** with the extraction read first
  (sign-off: -2.9 ps). The repair stage therefore never saw these misses.
  The fix, reading the extraction first, is committed after this run and
  has not been built.
* Setup at SS, +1.1 ps on ``compare_key[11]`` to ``way_metadata[10]``.
  Timed alone at FF with the func constraints, the endpoint's hold-critical
  path starts at ``u_core.u_banks.capture[1].result_word[10]``, whose gated
  clock arrives at 199.6 ps, and ends at ``way_metadata[10]``, clocked at
  264.1 ps through ``clkbuf_leaf_19_clk_core_regs`` (a 50.2 ps stage of
  long leaf wire). The data passes one gate, so hold needs about 50 ps of
  delay, and the hold buffers stand in front of the endpoint, where the
  long compare path passes too. The margin is thin but met; the tree's
  late leaf is the cause to remove if the next build loses it.

What went unchecked
===================

* ``make signoff-c0`` from a clean checkout was not run; release 1.1 is not
  recorded.
* The second pass ran on the first pass's database, kept aside, rather
  than on a first pass run by the same ``make`` invocation; the two-pass
  recipe has not run end to end.
* The fix of the constraint order in the repair session is not built.
* C0's views were rebuilt from the second pass's database with
  ``make views-c0`` and read back. The FF read-back passed; the SS
  read-back failed on one port:

  .. code-block:: text

     PROBLEM hdr_in_data[369] setup: model 20.9 ps pessimistic (limit 20.0)
     PROBLEM hdr_in_data[369] hold: model 71.0 ps optimistic (limit 70.0)
     VIEWS_CHECK FAIL  SS: worst slack func setup 1.1 hold 2.5, shift setup 7167.5 hold 26.5; 771 ports compared, model optimistic by at most: setup 26.6, latest 21.9, hold 71.0, earliest 60.6 ps
     VIEWS_CHECK PASS  FF: worst slack func setup 453.5 hold -2.0, shift setup 7288.0 hold 8.0; 771 ports compared, model optimistic by at most: setup 15.2, latest 14.1, hold 37.4, earliest 33.7 ps

  The model's arcs take one value from the late analysis; on this input the
  path carries a chain of hold buffers, so its early and late delays lie
  further apart than the limits allow. It is open.
