================================================================================
r15_b0_fixed_eco  Fixed B0 ECO, routed, on the release run's route-stage A0
================================================================================

Change
======

The ECO stage of commit ``4e4a5a8`` (shared scan buffers stay where they
are, the enable copy's output net is open to the stage's timing repair, new
gates read the ring address ports behind A0's input buffers) ran for the
first time through detailed routing. It ran on the finish-stage A0 database
of the release run (r16), before that run's repair stage, so that B0 could be
judged while A0 was still being repaired:
``make b0 B0_BASE=<release run>/build/flow/results/asap7/fortore_hmm/base
B0_CORES=8``. The signoff command then ran on it with
``-D a0=<the same folder>`` so that the frozen check compares against the
database the ECO started from.

.. code-block:: text

   ECO: 7 registers take next-state logic from the B0 netlist, 119 cells so far
   ECO: 24 pointer loads moved to the victim nets
   ECO: 24 cells of dead logic removed
   ECO: 293 new cells legalized, at most 16.4 um from their targets
   ECO cells: 293 added, 0 moved, 0 resized, 24 removed; fillers 326 removed, 652 added
   ECO nets: 27922 changed nets routed, 137 other nets with a changed wire

Detailed routing on 8 threads, beside the release run's repair route of the
same size, took about 115 minutes and ended with no violation.

Sign-off
========

``signoff run signoff/fortore_hmm_b0.toml`` (signoff 1.6d) passed 26 checks,
among them equiv (the ECO netlist against the resynthesized patched RTL),
rtl (against the patched Verilog), gatesim (the ECO netlist passes every
bench run from every start), frozen (clock tree, placement, pins, pin order
and outline against the starting database, with the ECO's registers, clones
and the 24 removed gates excepted), crossings, routing, LVS, DRC, IR, power
and goals (cells added plus moved: 293 of 400). It failed slack, electrical
and gatesim only because the rows that ``signoff/pending`` held for the r14
misses no longer had anything under them ("remove the row"), and record
because ``runs/signoff.csv`` had no B0 row yet (the run was made without
``--record``). The three rows are removed in this commit.

Timing and IR, from the command's report (``scripts/timing_table.py``):

.. code-block:: text

   fortore_hmm_b0: FAIL
   
   ===== ====== ============ ========= ====== ========================================================================================================
   Mode  Corner Check        Slack, ps Status Path                                                                                                    
   ===== ====== ============ ========= ====== ========================================================================================================
   func  FF     hold               4.4 pass   u_core.u_engine.hand_entry_metadata[17]$_DFF_P_/QN to u_core.u_banks.result_b2.u_macro/wd_in[17]
   func  SS     hold               2.0 pass   scan_in[16] to u_core.u_stash.slot[2].key[52]$_DFF_P_/SI
   func  TT     hold               9.2 pass   scan_in[16] to u_core.u_stash.slot[2].key[52]$_DFF_P_/SI
   func  FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  SS     output_hold       74.7 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  TT     output_hold       50.5 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   func  FF     output_setup     445.6 pass   u_core.u_resolve.res_fingerprint[26]$_SDFF_PN0_/QN to res_out_fingerprint[26]
   func  SS     output_setup     334.4 pass   u_core.u_resolve.res_fingerprint[26]$_SDFF_PN0_/QN to res_out_fingerprint[26]
   func  TT     output_setup     406.0 pass   u_core.u_resolve.res_fingerprint[26]$_SDFF_PN0_/QN to res_out_fingerprint[26]
   func  FF     setup            516.5 pass   u_core.u_engine.victim_policy_copy$_DFF_P_/QN to u_core.u_banks.key_a3.u_macro/addr_in[7]
   func  SS     setup             57.3 pass   u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   func  TT     setup            378.1 pass   u_core.u_engine.step_way[0].key_word[54]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]
   shift FF     hold               4.4 pass   u_core.u_engine.hand_entry_metadata[17]$_DFF_P_/QN to u_core.u_banks.result_b2.u_macro/wd_in[17]
   shift SS     hold               2.0 pass   scan_in[16] to u_core.u_stash.slot[2].key[52]$_DFF_P_/SI
   shift TT     hold               9.2 pass   scan_in[16] to u_core.u_stash.slot[2].key[52]$_DFF_P_/SI
   shift FF     output_hold       33.6 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift SS     output_hold       74.7 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift TT     output_hold       50.5 pass   u_core.u_resolve.res_priority[1]$_SDFF_PN0_/QN to res_out_priority[1]
   shift FF     output_setup    7236.5 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift SS     output_setup    7088.0 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift TT     output_setup    7182.2 pass   u_ring.u_busy_sync.stage_2$_DFF_P_/QN to scan_out[19]
   shift FF     setup           7291.2 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift SS     setup           7172.9 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   shift TT     setup           7251.8 pass   scan_in[18] to u_ring.u_ack_sync.stage_2$_DFF_P_/SI
   ===== ====== ============ ========= ====== ========================================================================================================
   
   IR drop/VDD: 2.1517 % (at most 3), 15.1 mV at u_core.u_banks.key_a3.u_macro (149.76, 23.328) [pass]
   IR drop/VSS: 1.9049 % (at most 3), 13.3 mV at u_core.u_banks.key_a2.u_macro (114.68, 22.944) [pass]

The worst setup path of B0 is the displacement step through the new victim
select: a clone of a step-register priority bit, the victim select, the
fingerprint fold and the bank address mux. The hold figures (+2.0 ps at SS,
+4.4 ps at FF) are those of the unrepaired route-stage A0 database the ECO
started from (A0's repair stage raises them to +23.6 and +7.3 ps); they are
not B0's released figures.

Displacement step path
======================

``make step-path`` (``scripts/step_path.tcl``, func constraints, SS, the
sign-off extraction) on this B0 database:

.. code-block:: text

   STEP key    banks: slack    83.7 ps, from u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.key_b3.u_macro/addr_in[5]
   STEP result banks: slack    57.3 ps, from u_core.u_engine.step_way[0].key_word[53]$_DFF_P__clone/QN to u_core.u_banks.result_b3.u_macro/addr_in[5]

On the same A0 database before the ECO, with the flow's own extraction, the
path kept +323.7 ps (key banks) and +297.5 ps (result banks). The victim
select costs about 240 ps on the step path, more than the 150 ps that the
specification keeps in A0 for it; B0 still meets the path by 57.3 ps because
A0 closed it with about twice the reserve.

Project scripts
===============

``make -k signoff-scripts`` on this database and the B0 sign-off extraction:

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6116 flops, 1008 shift cycles, 5201481 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 5.0% of 42564 cells (limit 35%)
   CLOCK_REPORT FAIL  10 problems, port registers within 39.6 ps of their mean (limit 30), TT clock-pin slew 50.2 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 57.3 ps at SS, limit 0.0 ps

The clock report's per-edge miss (three west and four east port registers
up to 39.6 ps from their edge's mean at SS) is that of the unrepaired A0
database: A0's repair stage, which balances the port registers, had not run
on it. It is A0's open item, not one the ECO made.

Not checked
===========

This database is not the released B0: the release run (r16) makes B0 again
on its own repaired A0 database. Figures through the banks rest on their
typical-only timing views and are estimates.
