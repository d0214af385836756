================================================================================
r16_release  make signoff from a clean checkout: A0 and B0
================================================================================

Run
===

A clean clone of commit ``8ef5bb2`` in a new folder, with an empty build
folder, ran ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 B0_CORES=8
SIGNOFF_FLAGS=--record`` on a freshly set-up machine (signoff 1.6d). The
flow, the repair stage, A0's sign-off and A0's project scripts ran from that
commit. Commit ``90b02d4`` (pending rows of B0 removed after r15, the
step-path check, the timing table formatter) was pulled into the clone while
B0's ECO was routing, before B0's sign-off and scripts ran; it changes no
input of the flow, the repair stage or the ECO stage.

A0
==

Synthesis to the finish stage took 2 h 22 min (the route stage 2 h, the
first 30 minutes beside the continuous-integration run of the same commit),
and the repair stage 1 h 55 min, beside the r15 ECO route; both routes ended
with no violation. The ``signoff`` command on
``signoff/fortore_hmm.toml`` gave **SIGNOFF PASS** (27 checks passed; lock,
frozen, antenna, rebuilt, levels, faults and record not applicable; lock is
not applicable because the clone's folder has no locked limits beside it,
and the configuration includes the committed copy). Its recorded figures
equal those of r13 to the last digit, so ``runs/signoff.csv`` did not change:
the flow repeats exactly at 8 threads.

Timing and IR, from the command's report (``scripts/timing_table.py``):

.. code-block:: text

   fortore_hmm: PASS
   
   ===== ====== ============ ========= ====== =================================================================================================
   Mode  Corner Check        Slack, ps Status Path                                                                                             
   ===== ====== ============ ========= ====== =================================================================================================
   func  FF     hold               7.3 pass   u_core.u_carry.result_key[13]$_DFF_P_/QN to u_core.u_resolve.res_fingerprint[13]$_SDFF_PN0_/D
   func  SS     hold              23.6 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   func  TT     hold              14.7 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   func  FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  SS     output_hold       77.4 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  TT     output_hold       49.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  FF     output_setup     450.4 pass   u_core.u_resolve.res_fingerprint[26]$_SDFF_PN0_/QN to res_out_fingerprint[26]
   func  SS     output_setup     298.5 pass   u_core.u_resolve.res_fingerprint[24]$_SDFF_PN0_/QN to res_out_fingerprint[24]
   func  TT     output_setup     395.7 pass   u_core.u_resolve.res_fingerprint[24]$_SDFF_PN0_/QN to res_out_fingerprint[24]
   func  FF     setup            534.9 pass   hdr_in_valid to u_input.u_field_gate.u_icg/ENA
   func  SS     setup            128.2 pass   u_core.u_engine.stash_refill_select[14]$_DFF_P_/QN to u_core.u_banks.result_a0.u_macro/wd_in[24]
   func  TT     setup            424.9 pass   u_core.u_banks.key_b3.u_macro/rd_out[14] to u_core.u_engine.stash_refill_select[16]$_DFF_P_/D
   shift FF     hold               7.3 pass   u_core.u_carry.result_key[13]$_DFF_P_/QN to u_core.u_resolve.res_fingerprint[13]$_SDFF_PN0_/D
   shift SS     hold              23.6 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   shift TT     hold              14.7 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   shift FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift SS     output_hold       77.4 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift TT     output_hold       49.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift FF     output_setup    7246.4 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift SS     output_setup    7106.2 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift TT     output_setup    7194.4 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift FF     setup           7292.5 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift SS     setup           7174.7 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift TT     setup           7253.4 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   ===== ====== ============ ========= ====== =================================================================================================
   
   IR drop/VDD: 2.1517 % (at most 3), 15.1 mV at u_core.u_banks.key_a3.u_macro (149.76, 23.328) [pass]
   IR drop/VSS: 1.9047 % (at most 3), 13.3 mV at u_core.u_banks.key_a2.u_macro (114.68, 22.944) [pass]

Project scripts on A0 (``make -k signoff-scripts`` and the negative runs):

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6098 flops, 972 shift cycles, 4969526 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.6% of 42717 cells (limit 35%)
   CLOCK_REPORT FAIL  2 problems, port registers within 33.0 ps of their mean (limit 30), TT clock-pin slew 55.4 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   failed as expected: scan_shift_swap.log, scan_shift_cut.log, reset_xcheck_fault.log,
                       vt_mix_slvt_heavy.log, clock_report_tight.log

The clock report's miss is the open item of ``signoff/pending``. The
step-path check was not yet part of the scripts at ``8ef5bb2``; it ran on the
same database and extraction afterwards from commit ``90b02d4``:

.. code-block:: text

   STEP key    banks: slack   327.3 ps, from u_core.u_engine.step_way[0].key_word[5]$_DFF_P_/QN to u_core.u_banks.key_b3.u_macro/addr_in[5]
   STEP result banks: slack   304.9 ps, from u_core.u_engine.step_way[0].key_word[5]$_DFF_P_/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   STEP_PATH PASS  worst step path slack 304.9 ps at SS, limit 150.0 ps

Views
=====

``make views RESULTS_a0=<this run's repaired A0 folder> VIEWS_THREADS=3``
built every view of both revisions in about 25 minutes, with B0's taken from
the r15 database (this run's B0 was still routing), and read each back:

.. code-block:: text

   a0 VIEWS_CHECK PASS  SS: worst slack func setup 128.2 hold 23.6, shift setup 7092.6 hold 33.6; 771 ports compared, model optimistic by at most: setup 29.4, latest 26.6, hold 48.1, earliest 62.6 ps
   a0 VIEWS_CHECK PASS  FF: worst slack func setup 452.4 hold 7.3, shift setup 7241.4 hold 11.3; 771 ports compared, model optimistic by at most: setup 16.2, latest 16.7, hold 26.3, earliest 34.6 ps
   b0 VIEWS_CHECK PASS  SS: worst slack func setup 57.3 hold 2.0, shift setup 7075.0 hold 34.6; 771 ports compared, model optimistic by at most: setup 29.3, latest 26.9, hold 48.1, earliest 62.3 ps
   b0 VIEWS_CHECK PASS  FF: worst slack func setup 441.3 hold 4.4, shift setup 7231.5 hold 8.9; 771 ports compared, model optimistic by at most: setup 16.2, latest 17.0, hold 26.3, earliest 34.3 ps

``make views-check-negative`` (the FF model judged against the SS block)
failed as it must: ``failed as expected: check_wrong_corner.log``.

Once this run's B0 was signed off, ``make views-b0 RESULTS_b0=<this run's B0
folder> VIEWS_THREADS=4`` built B0's views again from it and read them back:

.. code-block:: text

   b0 VIEWS_CHECK PASS  SS: worst slack func setup 58.1 hold 23.3, shift setup 7070.3 hold 33.3; 771 ports compared, model optimistic by at most: setup 29.2, latest 26.7, hold 45.0, earliest 62.4 ps
   b0 VIEWS_CHECK PASS  FF: worst slack func setup 446.4 hold 7.6, shift setup 7225.1 hold 12.1; 771 ports compared, model optimistic by at most: setup 16.1, latest 16.8, hold 24.8, earliest 34.4 ps

B0
==

``make signoff-b0`` ran the ECO stage on this run's repaired A0 database
(about 90 minutes, detailed routing on 8 threads ending with no violation):

.. code-block:: text

   ECO cells: 292 added, 0 moved, 0 resized, 24 removed; fillers 329 removed, 662 added
   ECO nets: 22687 changed nets routed, 110 other nets with a changed wire

The ``signoff`` command on ``signoff/fortore_hmm_b0.toml`` gave **SIGNOFF
PASS** (28 checks passed; lock, antenna, rebuilt, levels, faults and record
not applicable), among them equiv (the ECO netlist against the resynthesized
patched RTL), rtl (against the patched Verilog), gatesim (24 of 24: every
bench run, the B0 cases ``b0_policy`` and ``b0_ring_registers`` among them,
from four starts on the resynthesized and the ECO netlists), frozen (clock
tree, placement, pins, pin order and outline: 0 changes beyond the listed
ECO registers, clones and removed gates; every ``except`` name matches a
change), crossings (8 of 8, the enable copy among them), goals (ECO cells
292 of 400) and IR. It wrote B0's figures to ``runs/signoff.csv``.

Timing and IR, from the command's report (``scripts/timing_table.py``):

.. code-block:: text

   fortore_hmm_b0: PASS

   ===== ====== ============ ========= ====== ========================================================================================================
   Mode  Corner Check        Slack, ps Status Path                                                                                                    
   ===== ====== ============ ========= ====== ========================================================================================================
   func  FF     hold               7.6 pass   u_core.u_carry.result_key[13]$_DFF_P_/QN to u_core.u_resolve.res_fingerprint[13]$_SDFF_PN0_/D
   func  SS     hold              23.3 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   func  TT     hold              14.4 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   func  FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  SS     output_hold       76.5 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  TT     output_hold       48.4 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  FF     output_setup     448.1 pass   u_core.u_resolve.res_fingerprint[26]$_SDFF_PN0_/QN to res_out_fingerprint[26]
   func  SS     output_setup     299.3 pass   u_core.u_resolve.res_fingerprint[24]$_SDFF_PN0_/QN to res_out_fingerprint[24]
   func  TT     output_setup     395.6 pass   u_core.u_resolve.res_fingerprint[24]$_SDFF_PN0_/QN to res_out_fingerprint[24]
   func  FF     setup            521.7 pass   u_core.u_engine.victim_policy_copy$_DFF_P_/QN to u_core.u_banks.key_a3.u_macro/addr_in[7]
   func  SS     setup             58.1 pass   u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   func  TT     setup            381.2 pass   u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   shift FF     hold               7.6 pass   u_core.u_carry.result_key[13]$_DFF_P_/QN to u_core.u_resolve.res_fingerprint[13]$_SDFF_PN0_/D
   shift SS     hold              23.3 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   shift TT     hold              14.4 pass   u_core.u_banks.capture[3].result_word[6]$_DFF_P_/QN to u_core.u_compare.way_metadata[6]$_DFF_P_/D
   shift FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift SS     output_hold       76.5 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift TT     output_hold       48.4 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift FF     output_setup    7230.1 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift SS     output_setup    7083.0 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift TT     output_setup    7175.1 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift FF     setup           7292.4 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift SS     setup           7174.7 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift TT     setup           7253.5 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   ===== ====== ============ ========= ====== ========================================================================================================

   IR drop/VDD: 2.1516 % (at most 3), 15.1 mV at u_core.u_banks.key_a3.u_macro (149.76, 23.328) [pass]
   IR drop/VSS: 1.9049 % (at most 3), 13.3 mV at u_core.u_banks.key_a2.u_macro (114.68, 22.944) [pass]

Project scripts on B0, on the B0 sign-off extraction, and the A0 bench run
that the B0 configuration has no room for (``make b0-bench``):

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6116 flops, 1008 shift cycles, 5201481 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.9% of 42985 cells (limit 35%)
   CLOCK_REPORT FAIL  2 problems, port registers within 32.0 ps of their mean (limit 30), TT clock-pin slew 55.7 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 58.1 ps at SS, limit 0.0 ps
   PASS  both_resets

The clock report finds the three east port registers of A0's miss
(``res_fingerprint[13]``, ``[14]`` and one more) 31.9 to 32.0 ps from the
east edge's mean at SS, against 30 ps: B0 keeps A0's clock tree.

Displacement step path
======================

.. code-block:: text

   A0  STEP key    banks: slack   327.3 ps, from u_core.u_engine.step_way[0].key_word[5]$_DFF_P_/QN to u_core.u_banks.key_b3.u_macro/addr_in[5]
   A0  STEP result banks: slack   304.9 ps, from u_core.u_engine.step_way[0].key_word[5]$_DFF_P_/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   B0  STEP key    banks: slack    80.3 ps, from u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.key_b3.u_macro/addr_in[5]
   B0  STEP result banks: slack    58.1 ps, from u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]

In B0 the path runs from a clone of a step-register priority bit through
the victim select, the fingerprint fold and the bank address mux; the victim
select costs about 247 ps of it.

Result
======

``make signoff`` ended with exit status 2 at about 20:40, after 6 h 31 min:
both ``signoff`` runs passed, and the only failing part was the clock
report's per-edge port-register limit, on A0 (33.0 ps) and on B0 (32.0 ps),
the item that ``signoff/pending`` lists after three attempts. Every other
project script and every negative run passed.

Continuous integration (``.ci/run`` with an empty HOME) passed on commit
``8ef5bb2`` before this run and on ``1ad8e96``, the commit that records it
(``ci: 4 passed, 0 failed``).

Not checked
===========

Figures through the banks rest on their typical-only
timing views and are estimates.
