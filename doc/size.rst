Reticulum-SCS size by unit
==========================

The block's size is counted in synthesis at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, before scan, clock tree and repair.
The eight ``fakeram_256x128`` macros are not in the counts. Both lanes of a
per-lane unit are added together.

Run: ``make size``, at ``NPAIRS`` = 16, on the RTL of the first landing (the
repository had no commit before it). The run keeps each unit as a module,
built in place with the timing of the whole design, so that each cell can be
given to its unit. The flat netlist of ``make synth`` from the same RTL has
37,937 cells, 11,132 of them registers, and 1,587 SLVT cells (4.2%).

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cells
     - Registers
     - SLVT cells
   * - ``scs_in``
     - input register, packet pipeline
     - 1,331
     - 625
     - 6
   * - ``scs_cordic``
     - CORDIC, both lanes
     - 5,626
     - 1,238
     - 440
   * - ``scs_quant``
     - quantizer, both lanes
     - 16
     - 0
     - 0
   * - ``scs_phase_dly``
     - phase delay, both lanes
     - 430
     - 168
     - 0
   * - ``scs_maps``
     - map channels, BIST compare
     - 11,657
     - 3,368
     - 75
   * - ``scs_score``
     - score variants, both lanes
     - 6,027
     - 2,176
     - 70
   * - ``scs_argmin``
     - compare trees, both lanes
     - 11,600
     - 2,496
     - 991
   * - ``scs_select``
     - loop closure
     - 1,647
     - 776
     - 16
   * - ``scs_out``
     - output stage
     - 733
     - 57
     - 59
   * - ``scs_cfg``
     - weights, status, responses
     - 498
     - 150
     - 18
   * - ``scs_mbist``
     - BIST controller
     - 215
     - 37
     - 4
   * - ``scs_tap``
     - test access port
     - 194
     - 59
     - 0
   * - ``scs``
     - top: synchronizers, glue
     - 41
     - 4
     - 13
   * - Total
     - 
     - 40,015
     - 11,154
     - 1,692

SLVT share of the unit run: 4.2% of 40,015 cells.

Candidate pairs
---------------

``NPAIRS`` moves the score and compare units, and the compare trees grow with
its square. At the largest accepted value, 16, the block has about 40,000
cells before scan. Scan swaps flip-flops in place and adds only lockup
latches, so 16 comes nearest the planned 50,000 instances, and no smaller
value is needed.

SLVT
----

The specification allows SLVT on at most 32% of the cells and none in the
CORDIC. Synthesis reads one set of libraries for the whole design and cannot
bar a threshold voltage in one unit alone. Two runs of ``make synth`` on the
same RTL compare the choices, by the synthesis estimate of the layout:

.. list-table::
   :header-rows: 1

   * - Libraries
     - Clock miss (ps)
     - Latest path
     - Worst CORDIC endpoint at ideal clocks (ps)
   * - RVT, LVT, SLVT
     - 8
     - score to compare tree (S16 to S17)
     - -91.5 (fold into S1)
   * - RVT, LVT
     - 17
     - CORDIC iteration 7 to 8
     - -64.4 (fold into S1)

The CORDIC's worst paths are no better with SLVT, so it gains nothing from
it. Its SLVT cells must be taken out after synthesis, by swapping each SLVT
cell in the fan-in of the CORDIC's registers for its LVT twin of the same
footprint, and timing again. The fold into S1 is the CORDIC's longest stage
in both runs.
