Reticulum-SCS size by unit
==========================

The block's size is counted in synthesis at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, before scan, clock tree and repair.
The eight ``fakeram_256x128`` macros are not in the counts. Both lanes of a
per-lane unit are added together.

Run: ``make size``, at ``NPAIRS`` = 16, on the RTL of commit 14401de (the
RTL freeze). Synthesis keeps each unit as a module, built in place with the
timing of the whole design, and names every cell after its unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cells
     - Registers
     - SLVT cells
   * - ``scs_in``
     - input register, packet pipeline
     - 1,332
     - 625
     - 43
   * - ``scs_cordic``
     - CORDIC, both lanes
     - 5,746
     - 1,238
     - 606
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
     - 13,451
     - 3,488
     - 268
   * - ``scs_score``
     - score variants, both lanes
     - 6,044
     - 2,176
     - 758
   * - ``scs_argmin``
     - compare trees, both lanes
     - 11,600
     - 2,496
     - 1,594
   * - ``scs_select``
     - loop closure
     - 1,647
     - 776
     - 8
   * - ``scs_out``
     - output stage
     - 720
     - 57
     - 126
   * - ``scs_cfg``
     - weights, status, responses
     - 493
     - 150
     - 30
   * - ``scs_mbist``
     - BIST controller
     - 221
     - 37
     - 5
   * - ``scs_tap``
     - test access port
     - 198
     - 59
     - 0
   * - ``scs``
     - top: synchronizers, glue
     - 39
     - 4
     - 13
   * - Total
     - 
     - 41,937
     - 11,274
     - 3,451

SLVT share at synthesis: 8.2% of 41,937 cells. The layout stages swap the CORDIC's SLVT
cells to LVT and bar SLVT in every repair (see SLVT below).

The first synthesis, on the first complete RTL with the units flattened, gave
37,937 cells, 11,132 of them registers, and 1,587 SLVT cells (4.2%).

Candidate pairs
---------------

``NPAIRS`` sets how many level pairs the candidate array scores, and with it
the size of the score units, the compare trees and the loop closure. The
specification accepts 13 to 16. The table gives one synthesis at each value,
each in its own copy of commit 762a458 with only ``NPAIRS`` changed in
``rtl/scs_pkg.sv``. The RTL of that commit is the RTL of the freeze. In each
copy you run::

   make synth NETLIST=DIR/scs.v
   make size NETLIST=DIR/scs.v

Synthesis ran on 4 threads, the four copies side by side, each in under 8 s.
At 16 the netlist is the same, byte for byte, as the synthesized netlist of
whole run S5.

.. list-table::
   :header-rows: 1

   * - ``NPAIRS``
     - Cells
     - Registers
     - ``scs_score``
     - ``scs_argmin``
     - ``scs_select``
   * - 13
     - 38,737
     - 10,332
     - 5,344
     - 9,464
     - 1,504
   * - 14
     - 39,987
     - 10,646
     - 5,574
     - 10,271
     - 1,553
   * - 15
     - 40,629
     - 10,960
     - 5,794
     - 10,879
     - 1,602
   * - 16
     - 41,937
     - 11,274
     - 6,044
     - 11,600
     - 1,647

On average each pair adds about 1,070 cells, most of them in the compare
trees. Even at 16 the block has fewer than 42,000 cells before scan. Scan
swaps flip-flops in place and adds only lockup latches, and the clock tree
and repair buffers bring the placed design to 50,113 cells (whole run S5).
The largest value, 16, therefore comes nearest the planned 50,000 instances
and is the one used.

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
it. The placement stage therefore swaps every SLVT cell of the CORDICs for
its LVT twin of the same footprint before global placement, and bars SLVT in
that stage's repair and in every later one.
