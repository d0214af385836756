================================================================================
r01_first_synthesis  First synthesis of the full RTL
================================================================================

Cause
=====

The first synthesis ran with ``ASAP7_USE_VT = LVT RVT SLVT``, which loads the
RVT libraries so that the port driver of the constraints (BUFx2_ASAP7_75t_R)
resolves. ABC then mapped two thirds of the logic to RVT, because RVT and LVT
cells have equal area and the delay target was easy to meet. That leaves LVT
as a minority flavour, against the plan.

.. code-block:: text

   25124 1.23E+04 cells
    5262  1.53E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\fortore_hmm': 12278.824040

Counted by flavour in the netlist, 16,178 of those cells were RVT.

Fix
===

The RVT cells are added to ``DONT_USE_CELLS`` (passed on make's command line,
because the platform sets the list itself). The libraries stay loaded, so the
driver in the constraints still resolves, but no RVT cell is instantiated.

Result
======

The table below compares the two synthesis runs (Yosys ``stat``, macros
counted in the cells and in the area with their Liberty area).

====================  ==============  ==============
Figure                RVT allowed     RVT not used
====================  ==============  ==============
Cells                 25,124          24,564
LVT / RVT / SLVT      5,763 / 16,178  21,729 / 0
                      / 3,167         / 2,819
SLVT share            12.6%           11.5%
Flops                 5,262           5,262
Clock gates (ICG)     42              42
Area incl. macros     12,279 um2      12,237 um2
====================  ==============  ==============

The standard-cell area of the second run (3,981 um2, read from the netlist by
the floorplan step) sets the core at 50% starting utilization. The SLVT
share is well inside the 35% limit, and placement repair may raise it.

Not checked
===========

Timing was not compared between the two runs at synthesis. Both use the same
ABC delay script at 1,250 ps.
