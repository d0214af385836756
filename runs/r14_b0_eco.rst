================================================================================
r14_b0_eco  B0 victim-policy ECO on the repaired A0 block
================================================================================

Change
======

B0 adds the victim policy of the specification, section 12, as a functional
ECO on the A0 database that r13 signed off. ``make b0`` applies
``eco/b0_rtl.patch`` to a copy of the sources, synthesizes the copy with A0's
settings as the equivalence reference, and runs ``eco/b0_eco.tcl`` on a copy
of the repaired A0 database.

The stage takes the next-state logic of the changed registers from the B0
netlist, rewires the round-robin pointer's loads to the new victim nets,
clones the sixteen priority registers of the step register for the new
select, and removes the A0 gates that only the replaced logic read. The new
cells are legalized with every A0 cell locked, the two new flops and the
clones join existing clock leaves and scan chains of their own domain, and
the fillers are restored around them.

The first route of only the changed nets and the nets of their neighbours
stopped on a pin without access (DRT-1231), on the r10 block and on the
repaired r12 block alike. The stage now destroys every signal wire but the
clock tree's and routes from the guides, as the A0 repair stage does.

.. code-block:: text

   ECO: 7 registers take next-state logic from the B0 netlist, 119 cells so far
   ECO: 24 pointer loads moved to the victim nets
   ECO: 24 cells of dead logic removed
   ECO: 252 new cells legalized, at most 16.4 um from their targets
   ECO cells: 252 added, 0 moved, 0 resized, 24 removed; fillers 284 removed, 585 added
   ECO nets: 22624 changed nets routed, 116 other nets with a changed wire
   ECO b0_routed: victim path slow max slack 102.832741

Run
===

``make signoff-b0`` ran in the r12 clone after the B0 commits were pulled
(``bbff186``); A0's stages were up to date by content. Detailed routing on 8
threads took about 100 minutes, part of it beside another route of the same
size, and ended with no violation. The ``signoff`` command on
``signoff/fortore_hmm_b0.toml`` gave the results below.

* ``slack`` fails: setup at func SS is -25.0 ps on 6 endpoints, from the new
  enable copy ``u_core.u_engine.victim_policy_copy`` (SDFHx1) to the result
  bank address pins. The flop drives the select of the new victim mux in
  front of the fold and the address logic, and the stage neither sizes nor
  buffers it.
* ``electrical`` fails on ``port_buffers``: nine ``ring_in_addr`` ports meet
  new ECO gates ahead of A0's input buffers. Slew and load pass.
* ``frozen`` failed on the 24 removed A0 gates, which the configuration did
  not list, and on an ``except`` entry for the added cells, which the
  placement check does not count. The configuration now lists the removed
  gates by name.
* ``gatesim`` fails: the resynthesized B0 netlist passes all twelve bench
  runs from every start, but the ECO netlist fails all twelve, the A0 runs
  with the enable clear among them. In ``commands`` the first miss is a
  lookup after an add that returns no hit (core cycle 547); in ``workload``
  a counter read differs (ring cycle 922). The ECO's rewiring therefore
  breaks A0 behaviour, most likely in the loads moved from the pointer to the
  victim nets or in the logic removed as dead, and B0 as built is not
  usable. The cause was not found in this run.
* Every other check that had finished when this record was written passes,
  among them crossings (with the new copy of the enable), clocks, routing,
  LVS, placement, bench and coverage.

The cells added and moved total 252, against the 400 that the ECO may use.

Not checked
===========

Cause, found after the run from the equivalence check's points: inserting
the enable copy into the scan chain after ``command_word[31]`` moved that
flop's output buffer, which also drives logic, onto the copy, so
``command_b1[7]`` read the enable copy. The ECO script now leaves a shared
buffer in place and gives each new flop a scan buffer of its own, keeps the
copy's output net to new cells so that repair can size it, and connects new
gates behind the port buffers. On the placed, unrouted database of the r10
block that script passes equiv, frozen, rtl and gatesim (24 of 24) and the
scan shift simulation; it has not been routed or signed off. The
and the equivalence check had not
finished when this record was written. The fixes for the three misses need
another run of the ECO stage, about two hours with its route, which did not
fit. They stand in ``signoff/pending``.
