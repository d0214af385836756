================================================================================
r12_slew_and_ports  Slew repair on the final global routes; port balance by edge
================================================================================

Cause
=====

Run r10 left 79 pins over the 320 ps slew limit at SS, on 23 nets. Each was
traced on the r10 database: its driver, the stage that made the driver, the
fan-out, the routed length and layers, the flow's own estimate at the pin at
placement and at the end of the global-route stage, and the sign-off figure.
The table below gives the worst pin of each net (slews in ps, SS).

==========================  ==================================================  =========  =======  ==========  ==================================  ==========  ==========  ========
Net                         Driver                                              Made at    Fan-out  Routed, um  Layers, um                          Place est.  Route est.  Sign-off
==========================  ==================================================  =========  =======  ==========  ==================================  ==========  ==========  ========
``_01290_``                 ``u_core.u_engine.command_fp[18]$_DFF_P_`` SDFHx1   register   3        187         M2:53 M3:116 M4:7 M5:7 M6:5         215         561         485
``_03470_``                 ``u_core.u_stash.slot[9].key[14]$_DFF_P_`` SDFHx1   register   5        184         M2:33 M3:70 M4:17 M5:61 M6:3        165         504         443
``_02980_``                 ``u_core.u_stash.slot[18].key[43]$_DFF_P_`` SDFHx1  register   4        157         M2:5 M3:52 M4:9 M5:52 M6:39         159         410         410
``u_core.compare_key[32]``  ``_36565_`` INVx1                                   synthesis  4        174         M2:37 M3:42 M4:11 M5:66 M6:18       175         448         406
``_04350_``                 ``u_core.u_carry.compare_key[11]$_DFF_P_`` SDFHx1   register   5        162         M2:39 M3:85 M4:12 M5:18 M6:8        189         451         401
``net5850``                 ``place5871`` BUFx2                                 placement  5        216         M2:9 M3:54 M4:37 M5:79 M6:34 M7:3   163         394         391
``_10806_``                 ``_33149_`` AND5x1                                  synthesis  1        144         M2:2 M3:34 M4:14 M5:65 M6:29        112         346         370
``net5465``                 ``place5486`` BUFx3                                 placement  10       252         M2:4 M3:6 M4:17 M5:105 M6:83 M7:38  186         358         361
``_01293_``                 ``u_core.u_engine.command_fp[15]$_DFF_P_`` SDFHx1   register   5        158         M2:16 M3:58 M4:9 M5:33 M6:41        201         436         358
``net7261``                 ``place7282`` BUFx2                                 placement  4        196         M2:69 M3:75 M4:10 M5:37 M6:4 M7:2   161         449         356
``net5478``                 ``place5499`` BUFx5                                 placement  9        233         M2:6 M3:57 M4:46 M5:71 M6:52        147         379         356
``u_core.compare_key[16]``  ``_36597_`` INVx1                                   synthesis  5        151         M3:1 M4:2 M5:74 M6:74               215         351         354
``_12561_``                 ``_35009_`` OR3x1                                   synthesis  4        171         M2:61 M3:101 M4:1 M5:8              156         537         354
``net6881``                 ``place6902`` BUFx3                                 placement  8        213         M2:12 M3:29 M4:31 M5:96 M6:45       143         329         344
``_18006_``                 ``_41860_`` XOR2x2                                  synthesis  1        221         M2:3 M3:41 M4:7 M5:35 M6:100 M7:34  159         334         339
``net6801``                 ``place6822`` BUFx3                                 placement  3        201         M2:21 M3:63 M4:18 M5:38 M6:61       129         350         337
``_00744_``                 ``u_core.u_engine.hand_key[12]$_DFF_P_`` SDFHx1     register   2        149         M2:35 M3:99 M4:7 M5:7 M6:1          122         402         334
``_00713_``                 ``u_core.u_engine.hand_key[43]$_DFF_P_`` SDFHx1     register   2        144         M2:2 M3:50 M4:8 M5:28 M6:55         157         360         333
``_02807_``                 ``u_core.u_stash.slot[19].key[32]$_DFF_P_`` SDFHx1  register   4        115         M2:3 M3:1 M4:14 M5:57 M6:39         165         -           327
``_10971_``                 ``_33324_`` AND4x1                                  synthesis  1        145         M2:1 M3:24 M4:4 M5:84 M6:32         76          -           325
``_18351_``                 ``_42210_`` XOR2x2                                  synthesis  1        232         M2:1 M3:11 M4:11 M5:109 M6:99       160         377         324
``_11432_``                 ``_33813_`` AND4x1                                  synthesis  1        155         M2:5 M3:60 M4:5 M5:29 M6:37 M7:18   103         322         321
``net5785``                 ``place5806`` BUFx2                                 placement  2        208         M2:11 M3:61 M4:49 M5:70 M6:17       109         394         321
==========================  ==================================================  =========  =======  ==========  ==================================  ==========  ==========  ========

Neither of the two suspected causes held. The flow's estimate at the end of
the global-route stage did not read low: on 21 of the 23 nets it already
showed a miss, between 6% below and 52% above the sign-off figure (16 of
them at or above it), and its own report listed 117 pins over the limit, 73
of sign-off's 79 among them. The two nets it did not list were under the
limit in that estimate. A least-squares fit of the sign-off
extraction against the routed length per layer over 13,804 nets gave
0.14 to 0.22 fF/um on M2 to M7, against the platform's 0.15 to 0.19, so the
layer RC was not the cause either (resistance read 15% above the platform's
on nets over 100 um, the cuts included). Most drivers are old (registers,
synthesis cells, placement repeaters). The stage repairs slew first and then
hold, and the incremental routes after each repair lengthened the nets again
(r10: 168 misses found and repaired, 117 left at the end of the stage). Nine
of the 23 drivers are SDFHx1 outputs, which the resizer could not upsize
because every scan flop is barred for synthesis.

The west port registers ``beat_start``, ``beat_end`` and ``beat_valid`` sat
on the ungated tree while the other 532 west registers hang behind the field
gate, and the tree step balanced every port register to the mean of the whole
clock (420 ps in its estimate), not of its own edge (402 ps).

Fix
===

* A hook after the global-route stage's repairs (``flow/route_slew.tcl``)
  repeats slew, load and hold repair on the final global routes until the
  estimate shows no miss, with SDFHx2 to SDFHx4 allowed for upsizing.
* The tree step balances each port register to the mean of its own edge, in
  two passes. A late register with no nearer net gets a BUFx12 of its own on
  an upper net of its clock path. A west register off the field gate aims
  18 ps ahead of the mean, the offset that r10 showed between estimate and
  sign-off.

.. code-block:: text

   CTS: port register u_input.beat_end$_SDFF_PN0_ +14.3 ps off the west mean, to a buffer on clknet_1_0_0_clk_core_regs (333.2 ps)
   CTS: west port registers within 17.2 ps of their mean 399.7 ps (all registers 419.8 ps), worst u_input.beat_start$_SDFF_PN0_
   Slew and load misses on the global routes: 19
   [INFO RSZ-0038] Inserted 24 buffers in 14 nets.
   Slew and load misses on the global routes: 0

Run
===

``make signoff`` ran in a fresh clone of commit ``d41db77`` on 8 threads.
Global routing ended with no overflow; detailed routing took about
55 minutes and ended with no violation. The ``signoff`` command gave SIGNOFF
FAIL: slew and load pass at every corner, and ``electrical`` fails only
because its pending row is no longer needed. Hold at SS misses by 0.4 ps on
one endpoint, the input path from ``scan_in[16]`` to
``u_core.u_stash.slot[2].key[52]$_DFF_P_/SI``, and ``record`` fails because
setup moved by more than the 25 ps band.

The project's clock report fails: the three ``beat_*`` registers read
-39.8 ps from the west mean at SS, and ``res_fingerprint[2]``, ``[3]`` and
``[24]`` +38.9 ps from the east mean. The 18 ps lead overshot: the buffered
registers arrived 24 ps earlier at the end than the tree step's estimate had
them, while the west mean moved by 1 ps. The placement estimate cannot place
single registers within the 30 ps limit, so the final balance moved to the
repair stage, which reads the sign-off extraction (run r13).

Result
======

Both columns are whole runs of the ``signoff`` command on the flow's final
database.

=====================================  ==============================  ==============================
Figure                                 r10                             r12
=====================================  ==============================  ==============================
Verdict                                SIGNOFF OPEN                    SIGNOFF FAIL (hold, record)
Slew, SS                               79 pins over, worst 486.4 ps    0 over, worst 297.3 ps
Slew, TT and FF                        13 and 8 pins over              0 and 0, worst 284.9 and 287.5 ps
Setup, func SS                         +84.4 ps                        +125.4 ps
Hold, SS / TT / FF                     +16.3 / +12.4 / +3.8 ps         -0.4 / +8.7 / +4.3 ps
Clock-pin slew, TT                     53.9 ps                         46.8 ps
Port registers from the clock mean     40.2 ps (limit 62.5)            55.8 ps
Port registers from the edge mean, SS  37.1 ps (limit 30)              39.8 ps
Static IR drop, VDD                    2.15% (estimate)                2.15% (estimate)
Placed cells, SLVT share               41,008, 4.8%                    42,295, 4.7%
Cell area                              6,303 um2                       6,400 um2
Die area goal (28,010 um2)             not locked                      28,005 um2, pass
DRC, LVS, routing                      pass                            pass
=====================================  ==============================  ==============================

Worst paths
===========

* func SS, setup +125.4 ps: ``u_core.u_engine.stash_refill_select[14]`` to
  the write data of ``result_a0`` (``wd_in[24]``). Of the 1.05 ns from the
  register to the pin, the refill select's AND and OA levels take about
  0.45 ns, six hold buffers in front of the bank pin 0.13 ns, and three
  placement repeaters over the 80 um to the bank 0.22 ns.
* shift SS, setup +7.17 ns: ``scan_in[18]`` to
  ``u_ring.u_ack_sync.stage_2``, a port path against the 10 ns shift clock.
* func and shift FF, hold +4.3 ps:
  ``u_core.u_engine.hand_entry_metadata[17]`` to ``result_b2``
  ``wd_in[17]``; SS, hold -0.4 ps: ``scan_in[16]`` to the SI of
  ``u_core.u_stash.slot[2].key[52]``.
* Displacement step, SS (openroad on the sign-off database and extraction,
  func constraints): from the step register through empty-way detect, victim
  select, fold and conflict check, +323.7 ps to the key bank address pins and
  +297.5 ps to the result bank pins (r10: +350.8 and +327.8 ps). The
  specification keeps at least 150 ps there for B0.

Not checked
===========

The estimate-against-extraction comparison used the r10 database; the fit
counts a net's cuts into its per-layer resistance. The shift-mode worst
path was not broken down further.
