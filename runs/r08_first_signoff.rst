================================================================================
r08_first_signoff  First whole sign-off run on the routed database
================================================================================

Run
===

``signoff run signoff/fortore_hmm.toml`` on the r06 database and GDS
(``6_final.odb``, ``6_final.gds``), both modes at SS, TT and FF with
extracted parasitics, power on the ``workload`` run, static IR with the
macro powers of the specification, DRC and LVS. The project's own scripts
ran on the same database (``make signoff-scripts``).

The checks below pass.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, size, structure, crossings
   PASS  constrained, exceptions, sdc, goals
   gatesim 24 of 24 runs, equiv and rtl proved, placement, macros, grid,
   routing, antenna, power, lvs, corners and parasitics without a failing item

The misses, in the tool's own lines:

.. code-block:: text

   fail slew/func/SS: 79 pins over; worst u_core.u_engine.stash_command_key[4]$_DFF_P_/D 0.3846 ns (at most 0.32)
   fail hold/func/FF: -0.004906 ns (at least 0), u_core.u_stash.slot[3].key[50]$_DFF_P_/QN to
        u_core.u_stash.slot[15].key[50]$_DFF_P_/SI; 3 of 13021 endpoints miss
   fail port_skew/func/SS/clk_core: 0.078615 ns (at most 0.0625), u_core.u_resolve.res_fingerprint[30]$_SDFF_PN0_/CLK
   fail slew/func/TT: 157.6 ps (at most 60), u_core.u_stash.slot[16].key[50]$_DFF_P_/CLK; 55 of 6102 pins over
   fail drop/VDD: 22.442 % (at most 3), 157 mV at u_core.u_banks.result_b0.u_macro (67.06, 108.936)
   fail drop/VSS: 22.03 % (at most 3), 154 mV at u_core.u_banks.result_a1.u_macro (102.14, 22.944)
   fail rule/V6.S.1-2-3: 3122 of 'Min. spacing between V6 : 45nm'

The project's scripts on the same database:

.. code-block:: text

   SCAN_SHIFT PASS  0 mismatches, 20 chains, 6098 flops, 972 shift cycles, 4969526 flop checks
   RESET_XCHECK PASS  0 unknown outputs after reset (rtl 0 in 1340 cycles, netlist 0 in 1340 cycles)
   VT_MIX PASS  SLVT 5.1% of 39748 cells (limit 35%)
   CLOCK_REPORT FAIL  4 problems, port registers within 39.9 ps of their mean (limit 30)
   MACRO_STRAPS PASS  16 banks, fewest M9 straps of one supply over a bank 1 (needed 1), 0 short

The main figures of the run are listed below (report.json of the run).

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Worst setup slack, func SS / TT / FF   +107.5 / +373.4 / +421.5 ps
Worst hold slack, func SS / TT / FF    +9.0 / +8.7 / -4.9 ps
Placed cells (no taps or fill)         39,748
Cell area                              6,126 um2
Utilization (cells, taps, macros)      55.1%
Clock insertion, skew (clk_core)       354 ps, 115 ps
Power (workload, TT)                   57.5 mW, of which macros 52.0
Static IR drop, VDD / VSS              22.4% / 22.0%
Router violations, DRC markers         0, 3,122 (V6 only)
Wire length                            531,456 um
=====================================  ==========================

Diagnosis
=========

* Slew and hold: no repair runs after detailed routing, and spreading the
  band in r06 lengthened the stash leaf clock nets. The hold misses are the
  scan paths between stash slots on the slowest leaf.
* Clock-pin slew at TT and port-register spread: the stash leaves and the
  output register sit on long leaf nets; the tree was built on placement
  estimates and never checked against the 60 ps typical-corner limit.
* IR drop: the grid is connected (grid and macros pass). The banks draw
  52.0 mW in this run, the SRAM Liberty's internal power with the
  specification's 1.2 and 0.7 mW added on top, so the figure is an estimate
  resting on the typical-only SRAM views. Even scaled to the specification's
  15.2 mW alone the drop would stay above 3%, so the feed is too weak. The feed from
  the M9 straps through the via stacks to the banks' M4 supply pins was not
  traced yet.
* DRC: the grid's via arrays between M6 and M7 keep the tool's default cut
  pitch, which the deck's V6 spacing rule refuses, as the sign-off notes warn.

Next
====

A repair stage on the routed database for slew and hold; leaf clustering of
the stash and output registers for the clock-pin slew and port spread;
``add_pdn_connect -cut_pitch`` for the V6 arrays; and a traced and widened
feed from M9 to the banks' M4 supply pins. Each stays in ``signoff/pending``
until a whole run passes it.
