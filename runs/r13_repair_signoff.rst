================================================================================
r13_repair_signoff  Repair stage on the r12 block; A0 signs off
================================================================================

Cause
=====

Run r12 left one hold miss at SS, 0.4 ps on the input path from
``scan_in[16]`` to the SI pin of ``u_core.u_stash.slot[2].key[52]``, and the
project's clock report found port registers up to 39.8 ps from their edge's
mean, against 30 ps. Both are small, late changes on a routed block, the work
of the repair stage. That stage had never finished: in r11 its detailed route
of the changed nets stopped on pins of unchanged neighbours (DRT-1231).

Fix
===

* The repair stage reads the sign-off extraction of the r12 block at SS and
  FF, moves each port register more than 15 ps from its edge's mean to a
  nearby leaf of the same clock root whose registers arrive nearest that mean
  (three to a leaf at most), removes a leaf buffer left without sinks, and
  repairs slew, load and hold with a 15 ps hold margin.
* Cells that kept their master and place are locked while the new and
  resized ones are legalized.
* Every signal wire but the clock tree's is destroyed, and the router works
  again from the flow's guides, with new guides for the changed nets. A first
  try stopped on a leaf buffer whose output no guide reached (DRT-0222),
  which the buffer removal fixed.
* ``make signoff`` now runs the repair stage, which is stamped by the content
  of its inputs, and the sign-off configuration, the project's scripts and the
  views read the repaired database.

.. code-block:: text

   worst slack min -13.5
   Repair: port register u_input.beat_end$_SDFF_PN0_ from -39.7 ps to about 17.1 ps off the west mean, on clknet_leaf_4_clk_core_regs
   Repair: 13 port registers moved
   Repair: clkbuf_port_1 drives nothing and is removed
   [INFO RSZ-0046] Found 382 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.
   worst slack min 15.0
   Repair: 423 cells added, moved or resized, 843 nets changed
   Repair: 41731 signal wires destroyed, clock wires kept
   [INFO DRT-0267] cpu time = 09:50:05, elapsed time = 01:18:40, memory = 18344.41 (MB), peak = 21681.07 (MB)

Run
===

``make repair`` ran in the r12 clone after the commits that changed only the
repair stage and the sign-off wiring were pulled (``cb4d7e1``); the flow's
stages were up to date by content and did not run again. Detailed routing on
8 threads took 79 minutes and ended with no violation and no antenna
violation. ``make signoff`` with ``--record`` then ran the ``signoff``
command on the repaired database (commit ``32f4758``): **SIGNOFF PASS**, 27
checks passed, lock, frozen, antenna, rebuilt, levels and faults not
applicable, and the figures written to ``runs/signoff.csv``.

The project's scripts: scan shift simulation, four-state reset check, Vt mix,
M9 straps and the floorplan check pass, and each negative run fails as
expected. The clock report fails. In that run it extracted the repaired block
itself, since the stage writes no extraction, and read insertion delays about
half of sign-off's, with the west ``beat_valid`` 34.5 ps from its mean. Run
again on the sign-off extraction (the form ``make signoff`` now uses), the
west edge passes at 10.5 ps and three east registers, ``res_fingerprint[13]``,
``[14]`` and one more, read 33.0 ps from the east mean at SS. They moved to a
split leaf that the balance expected 15.8 ps from the mean; the three extra
loads lengthened that leaf once it was routed again. TT (22.5 ps) and FF
(16.6 ps) pass.

Result
======

Both columns are whole runs of the ``signoff`` command.

=====================================  ==============================  ==============================
Figure                                 r12 (flow's final database)     r13 (repaired database)
=====================================  ==============================  ==============================
Verdict                                SIGNOFF FAIL (hold, record)     SIGNOFF PASS
Setup, func SS                         +125.4 ps                       +128.2 ps
Hold, SS / TT / FF                     -0.4 / +8.7 / +4.3 ps           +23.6 / +14.7 / +7.3 ps
Slew, SS                               0 over, worst 297.3 ps          0 over, worst 279.5 ps
Clock-pin slew, TT                     46.8 ps                         55.4 ps (limit 60)
Port registers from the clock mean     55.8 ps (limit 62.5)            50.5 ps
Port registers from the edge mean, SS  39.8 ps (limit 30)              33.0 ps, sign-off extraction
Static IR drop, VDD / VSS              2.15% / 1.91% (estimate)        2.15% / 1.90% (estimate)
Placed cells, utilization              42,295                          42,717, 56.3%
Cell area                              6,400 um2                       6,431 um2
Power, workload at TT                  57.8 mW (estimate)              57.8 mW (estimate)
DRC, LVS, routing                      pass                            pass, router 0
=====================================  ==============================  ==============================

Worst paths
===========

* func SS, setup +128.2 ps: ``u_core.u_engine.stash_refill_select[14]`` to
  ``result_a0`` ``wd_in[24]``, the path of r12 (refill select logic, hold
  buffers in front of the bank pin, repeaters to the bank).
* shift SS, setup +7.11 ns: ``scan_in[18]`` to ``u_ring.u_ack_sync.stage_2``.
* func and shift SS, hold +23.6 ps: ``u_core.u_banks.capture[3].result_word[6]``
  to ``u_core.u_compare.way_metadata[6]``.
* func and shift FF, hold +7.3 ps: ``u_core.u_carry.result_key[13]`` to
  ``u_core.u_resolve.res_fingerprint[13]``; setup +450 ps.

Not checked
===========

The displacement step path, measured with openroad on the sign-off database
and extraction (func constraints, SS), keeps +327.3 ps to the key bank
address pins and +304.9 ps to the result bank pins, against the 150 ps that
the specification keeps for B0. The routed picture in ``runs/`` is the flow's final
database of r12, before the repair stage, which writes no picture.
