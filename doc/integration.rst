..
   ==========================================================================
   integration.rst -- notes for chip integration
   ==========================================================================

####################################
Fortore-HMM integration notes
####################################

1 Block
=======

Fortore-HMM is delivered as one hard block, ``fortore_hmm``, with its own
power grid up to M9. Two copies sit in the NIC, one behind each 400G port's
HPACK decoder. The west edge abuts the decoder, the east edge faces the
steering block, and the north edge joins the register ring.

2 Clocks and resets
===================

``clk_core`` (800 MHz) enters on the west edge and ``clk_ring`` (250 MHz) on
the north edge. The two clocks are asynchronous, and every path between them
passes through the crossings listed in the specification, section 8.3.
Timing between the domains is bounded by ``set_max_delay`` in the block's
constraints and must not be timed as synchronous at the top.

Both reset pins are asynchronous and active low. Each is synchronized in its
own domain on both edges, so the top may drive them from any source. Each pin
must stay low for at least 40 ns while both clocks run. The effect and end
edges are given in the specification, section 2.2.

3 Port budgets
==============

The block's constraints assume the budgets below, counted from the mean clock
arrival at the block's registers. The top's constraints must give the block
at least this much.

============================== =============== ===================== ==========
Ports                          Clock           Budget                Load
============================== =============== ===================== ==========
``hdr_in_*``                   clk_core        500 ps input delay    BUFx2 drive
``res_out_*``                  clk_core        600 ps output delay   4 fF
``ring_in_*``                  clk_ring        1.8 ns input delay    BUFx2 drive
``ring_out_*``                 clk_ring        1.8 ns output delay   8 fF
============================== =============== ===================== ==========

``ring_in_station_id`` is a static strap. It is timed with the ring inputs,
but it must not change while the ring runs.

4 Latency seen by the steering block
====================================

Every result leaves exactly eight ``clk_core`` cycles after its end beat, for
every header, hit or miss. The steering block can align on this latency
without a handshake. There is no backpressure on either side.

5 Power
=======

The supply pins are the M9 straps of ``VDD`` and ``VSS``. The grid is M1 and
M2 rails, M8 horizontal and M9 vertical straps, with via stacks to the rails
and to the macros' M4 supply pins. No strap runs on M3 to M7, so the top may
route signals over the block on those layers only where its own rules allow;
M8 and M9 belong to the block's grid. The static drop limit of 3% per rail is
shared between the block and the top, since their drops add.

6 Test
======

``scan_en`` selects shift. The 20 chains are listed in the layout flow's
chain file: chains 0 to 17 are clocked by ``clk_core``, chains 18 and 19 by
``clk_ring``, and both clocks run at 100 MHz in shift. Every chain inverts at
each flop. The reset synchronizers are not on any chain.

7 Memories
==========

The sixteen banks are the kit's fakeram_256x64 and fakeram7_256x32 macros,
whose Liberty views are typical only. Every timing figure through them is an
estimate and carries a 10% derate in the block's sign-off.
