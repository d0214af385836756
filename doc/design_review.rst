..
   ==========================================================================
   design_review.rst -- plan review findings and their cover
   ==========================================================================

####################################
Fortore-HMM design review
####################################

1 Scope
=======

The architecture plan was reviewed before any design work by readers who had
only the requirements and the plan. Each finding below was shown with a
failing case, and the specification carries its fix. A second reading of the
plan, made later, gave the cases of section 3. The bench runs named here are
those of the verification plan.

2 First review
==============

The findings of the first review are listed below with their cover.

===== ======================================================== ======== ============================================================ ============================================
No.   Failing case                                             Severity Fix                                                          Covered by
===== ======================================================== ======== ============================================================ ============================================
R1    A stalled step kept its bucket in the shared lookup      high     The engine captures its bucket in its own 384-bit step       bench run ``walk_bursts``
      capture flops; a lookup overwrote them and the retried            register, which a stall holds.
      step lost one rule and duplicated another.
R2    Candidates lost their priority and metadata after the    high     Stash winner and in-hand hit are latched with their fields   bench runs ``workload``, ``walk_bursts``
      hit was latched, so back-to-back hits returned the                at t+4, the way winner at t+6.
      next header's metadata.
R3    After a ring reset, the old command's acknowledge        high     The ring raises a request only while the synchronized busy   bench run ``ring_reset``
      completed the next command.                                       level is low, and busy covers the whole handshake.
R4    The planned units cannot reach about 51,000 placed       high     Counted at the first synthesis and placement; the stash      flow runs, specification section 13
      cells.                                                            depth is set within 8 to 24 and the planned size corrected
                                                                        with measured figures. No padding, no cut.
R5    The policy enable and staging words could change         medium   The core copies them once, at the take edge; writes while a  bench run ``ring_registers``
      during a stalled walk.                                            command is pending are refused with ack code 1.
R6    Table full was decided before the identity check.        medium   An add is refused only when its identity is absent, both     bench run ``fill``
                                                                        buckets are full and no stash entry is free.
R7    Reset edges were stated at the pins, not at the          medium   Each reset is defined by its domain's clock edges: effect    bench runs ``core_reset``, ``ring_reset``,
      synchronized edges.                                               and end at the third edge after the pin changes.             ``both_resets``
R8    Stash and in-hand compares ignored ``b1``.               low      Stash, in-hand and identity compares include ``b1``.         bench run ``commands``
R9    Tenant and name were folded on every beat.               low      Tenant and name enter the hash with the end beat only.       bench run ``multibeat``
R10   With ``scan_en`` held at 1 in the flow, shift hold       low      The flow's SDC leaves ``scan_en`` free; the sign-off modes   clean rebuild (r10): shift hold at FF
      behind the clock gates was never repaired.                        hold it by case analysis.                                    +3.8 ps, pass
R11   A result bank without a VDD and a VSS strap on M9 over   medium   The M9 pitch puts both straps over every macro, and every    clean rebuild (r09): grid passes, ir
      it has no supply path.                                            M8 strap over a bank lands on its M4 stripes.                1.94%, pass
===== ======================================================== ======== ============================================================ ============================================

3 Second review
===============

Each case of the second reading held for the plan as written. The table gives
the fix now in the specification and the test that shows it.

===== ======================================================== ======== ============================================================ ============================================
No.   Failing case                                             Severity Fix                                                          Covered by
===== ======================================================== ======== ============================================================ ============================================
S1    An asynchronously asserted reset reached the             high     Each reset pin passes through a plain two-flop synchronizer, bench runs ``core_reset``, ``ring_reset``,
      synchronous reset logic of thousands of flops inside              so assertion is synchronous too; the effect edge is the      ``both_resets``
      their setup window.                                               third after the pin falls.
S2    After a ring reset during a stalled command, the         high     The ring's synchronizers of the core's levels take no        bench run ``ring_reset``
      cleared busy synchronizer let a new command be                    reset, busy covers the handshake, and the minimum reset
      acknowledged by the old one.                                      (40 ns) lets a command taken at its start show as busy.
S3    A reset cleared held crossing data (staging words,       high     Staging, command copy, result code and counter snapshot      bench runs ``ring_reset``, ``core_reset``
      result code) while the other domain still saw it as               take no reset; only the handshake levels do.
      valid.
S4    STATUS read idle with the old result right after a       medium   Busy is the ring's own request or the synchronized busy      bench run ``ring_registers``
      COMMAND write.                                                    level; the result reads none from the accepted write.
S5    A clear command under traffic had two readings: owning   medium   A clear owns every bank for 256 edges and empties the        bench run ``clear``
      the banks or waiting for free edges.                              stash at its first; headers whose edge t+4 falls in it miss.
S6    The B0 tie rule named no victim when the pointer stood   medium   The victim is the first lowest-priority way found            B0 bench run ``b0_policy``: priorities 3,
      on a way that was not tied.                                       cyclically from the pointer, starting at the pointer's own   7, 3 and 9 with the pointer at way 1 evict
                                                                        way; the pointer advances by one after every eviction.       way 2
===== ======================================================== ======== ============================================================ ============================================

4 C0 plan review
================

The C0 plan of specification section 10.6 (outline, floorplan, pins, grid
and tree) was read before the first C0 run by a reader with only the
requirements and the plan, who recomputed its figures and reported the
faults below. The outline, channel and band track counts, pin spans, strap
cover of every bank, static drop per bank, hold at FF and the cell fit were
recomputed and found sound (band 81% of its own M4 and M6 tracks once the
rail stacks are counted, 47% with M6 over the bank rows).

===== ======================================================== ======== ============================================================ ============================================
No.   Failing case                                             Severity Fix                                                          Covered by
===== ======================================================== ======== ============================================================ ============================================
C1    C0's clock-tree hook was still A0's, which moves port    high     C0's hook builds leaves of their own for each edge's port    ``clock_report`` on C0's signed-off
      registers between leaves, the step that held A0 at                registers and no longer moves registers between leaves.      block
      33 ps against the 30 ps per-edge limit.
C2    One branch buffer per edge driving 45 west leaves takes  medium   The join net is chosen from the predicted register arrival   ``clock_report`` on C0's signed-off
      67 ps at SS and slews near 60 ps at TT; joined at the             (join net, gate, branch and leaf delay); leaf drivers take   block, TT slew and both edges
      mean's net the west registers land about 105 ps late,             at most about 12 leaves each, and the branches of the
      and branches of 3 and 45 leaves differ by 33 ps.                  gates of one edge are balanced by load.
C3    The 50% starting utilization cannot hold: it needs a     medium   C0's outline follows its area goal, which replaces the 50%   ``check-floorplan-c0`` (die area at most
      26,528 um2 core, more than the 23,800 um2 die.                    rule; the starting utilization is reported (59.3%).          23,800 um2, utilization reported)
===== ======================================================== ======== ============================================================ ============================================
