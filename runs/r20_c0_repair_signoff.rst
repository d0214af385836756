================================================================================
r20_c0_repair_signoff  C0's repair stage and its first sign-off
================================================================================

Run
===

C0's repair stage ran on r18's finish database with the flow inputs of
commit ``76c0a72`` (the repair stage with the clock-leaf split; the tree
step of r18, before the 30 um split span), on 8 threads, alone after the
first attempt was killed for memory (r18). It read the sign-off SS, TT and
FF extraction of the finish database, listed three clock leaves within
4 ps of the TT limit (worst clock pin 66.4 ps) and split them, repaired
slew and hold at SS and FF, and routed the block again:

.. code-block:: text

   Repair: 3 clock leaves split
   [INFO RSZ-0032] Inserted 2856 hold buffers.
   worst slack min 15.0
   Repair: 2860 cells added, moved or resized, 5367 nets changed
   Repair: 37189 signal wires destroyed, clock wires kept
   [INFO DRT-0199]   Number of violations = 18380.
   [INFO DRT-0199]   Number of violations = 1780.
   [INFO DRT-0199]   Number of violations = 1224.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 1 h 25 min, beside the continuous-integration run of commit
``3eca1ce`` for its first 21 minutes.

Sign-off
========

``make signoff-c0-run SIGNOFF_FLAGS=--record`` on the repaired database
gave 25 checks passed and C0's first row in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL fortore_hmm_c0 (not signed off): 25 passed; failed: record; open: slack, clocks, electrical
   fail setup/func/SS: -0.054201 ns (at least 0), u_core.u_carry.compare_key[11]$_DFF_P_/QN to u_core.u_compare.way_metadata[10]$_DFF_P_/D; 3 of 13131 endpoints miss
   fail hold/func/SS: -0.010972 ns (at least 0), u_core.u_carry.result_key[40]$_DFF_P_/QN to u_core.u_engine.step_row[4]$_DFFE_PP_/SI; 2 of 13024 endpoints miss
   fail hold/func/TT: -0.035493 ns (at least 0), hdr_in_valid to u_input.beat_valid$_SDFF_PN0_/D; 55 of 13024 endpoints miss
   fail hold/func/FF: -0.058308 ns (at least 0), u_core.u_stash.slot[22].key[9]$_DFF_P_/QN to u_core.u_banks.key_b0.u_macro/wd_in[9]; 156 of 13024 endpoints miss
   fail port_skew/func/SS/clk_core: 0.089728 ns (at most 0.0625), u_input.beat_valid$_SDFF_PN0_/CLK at 0.4845, mean 0.3947; 3 of 650 port registers over
   fail slew/func/SS: 1 pins over; worst u_core.u_resolve.res_fingerprint[31]$_SDFF_PN0_/SI 0.3203 ns (at most 0.32)
   pass slew/func/TT: 53.68 ps (at most 60), u_core.u_carry.result_key[11]$_DFF_P_/CLK; 0 of 6104 pins over
   fail pending/*: nothing fails under the pending row fortore_hmm_c0:record: remove the row

The table below compares the finish database of r18 with the repaired one
(sign-off figures; shift mode equals func in every row).

=================================== ======================== ========================
Check                               r18 finish               r20 repaired
=================================== ======================== ========================
Setup, SS                           +96.0 ps                 -54.2 ps, 3 endpoints
Hold, SS                            -29.8 ps, 5 endpoints    -11.0 ps, 2 endpoints
Hold, TT                            -29.9 ps, 133 endpoints  -35.5 ps, 55 endpoints
Hold, FF                            -42.1 ps, 366 endpoints  -58.3 ps, 156 endpoints
Data-pin slew                       9 pins at FF, 322.9 ps   1 pin at SS, 320.3 ps
Clock-pin slew, TT                  63.0 ps, 9 pins over     53.7 ps, none over
Port registers from clock mean, SS  54.2 ps                  89.7 ps (beat_valid, 3 over)
Static IR, VDD and VSS              2.15%, 1.89%             2.15%, estimate
Placed cells, cell area             39,813; 6,203 um2        42,673; 6,413 um2
Router violations, DRC, LVS         0; pass; pass            0; pass; pass
=================================== ======================== ========================

Diagnosis
=========

The leaf split cleared the clock-pin slew, but the repair left four
classes open, each with a cause that the next C0 build must address.

* Hold after the route. The stage repaired 1,932 endpoints with 2,856
  buffers to 15 ps past zero on the finish database's extraction and then
  routed every net again, and the new routes moved hold at FF by up to
  73 ps on the bank write-data inputs. In A0 the route stage repaired hold
  at global route, so its repair stage added 103 buffers and disturbed
  little; C0's route stage leaves hold to the repair stage (r18), which
  turns the whole repair into one large change before the final route.
* Hold at TT. The repair session loads the SS and FF libraries only, and
  55 endpoints miss at TT, most of them input ports of the west edge whose
  registers are clocked late (below).
* The three ungated west port registers. Their leaf hangs from
  ``clknet_2_3__leaf_clk_core_regs``, a register-tree net of eleven loads
  that the tree step already showed at 87 ps of TT slew. The repair stage
  split ``clknet_leaf_0_clk_core_regs`` and fed its new buffer from that
  same net, and the added load moved the three registers from within
  12.4 ps of the west edge's mean (finish database) to +48.4 ps, and to
  89.7 ps after the clock's mean at SS, over the 62.5 ps limit. The west
  input ports' hold at TT loses the same time.
* Setup on the compare path (-54.2 ps, 3 endpoints) follows from the
  route around the 2,856 new buffers in the band.

The next build keeps hold repair in the route stage, adds the typical
corner to the repair session, joins the ungated west leaf to a net of low
slew near the clock's mean, and keeps the repair stage's split buffers off
any net that feeds port-register leaves.

Project scripts
===============

``make signoff-c0-scripts`` on the repaired database and the sign-off
extraction (step limit 0, as for B0):

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6100 flops, 972 shift cycles, 4971010 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 4.6% of 42673 cells (limit 35%)
   CLOCK_REPORT FAIL  6 problems, port registers within 53.5 ps of their mean (limit 30), TT clock-pin slew 55.5 ps (limit 60)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short
   STEP_PATH PASS  worst step path slack 230.3 ps at SS, limit 0.0 ps

The clock report's six problems are the three ungated west registers at
SS, TT and FF in both modes (+48.4 ps at SS); every other west register
and all 90 east registers lie within 30 ps of their edge's mean (east
within 1.7 ps). Every negative run failed as it should (shift
simulation with a swapped and a cut chain, the reset check with a fault,
the SLVT-heavy netlist, the clock report at a 1 ps limit and the step path
at a 1,000 ps limit), so ``make signoff-c0-scripts`` exited 1 for the
clock report alone.

Not checked
===========

``make signoff-c0`` from a clean checkout was not run, and release 1.1 is
not recorded. C0's views were built from this database and read back
(``make views-c0``), but they carry its failing slack.
