Placed timing of the trial netlist
==================================

The placement of the trial netlist aims at setup slack no worse than -44 ps
(5% of the period) in the modes func, capture and mbist, at SS with scan
flip-flops, clock gates, 5% OCV and 27 ps of setup uncertainty. The placement
of run R11 meets it with 32.9 ps of slack in all three modes, no failing
endpoint, 0.7% SLVT and no SLVT cell in the CORDICs. Shift mode is not part
of this aim and is not timed at placement.

Every figure below comes from the working tree on top of commit 12db8dd
(RTL with the BIST controls registered in each channel), except runs R1 to
R4, which used the RTL of commit 23ecf1d. Slack is read by
``scripts/report_placed.tcl`` on the saved placement, with wires estimated
from placement and ideal clocks.


1. Result
---------

.. list-table:: Worst setup slack at placement, identical in func, capture and mbist
   :header-rows: 1

   * - Run
     - Netlist
     - Placement stage
     - WNS (ps)
     - TNS, func (ps)
     - Failing endpoints, func
   * - R6
     - units kept
     - as committed (no timing repair)
     - -12.5
     - -14.5
     - 2
   * - R7
     - flat
     - as committed (no timing repair)
     - -54.0
     - -392.8
     - 16
   * - R11
     - units kept
     - timing repair, SLVT barred, CORDIC in LVT
     - +32.9
     - 0.0
     - 0

R11 has 44,097 cells, 7,236.1 um2 of cell area and 299 SLVT cells (0.7%). The
stage took 56 s on 4 threads. A second run of the same stage wrote the same
DEF byte for byte.


2. Causes and fixes
-------------------

2.1 Unit names in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the flat netlist 28,557 of 39,915 cells had made-up names without their
unit, so paths and SLVT could only be sorted by register names. Synthesis now
keeps each unit's module, built in place with the whole design's times, and
writes the netlist flat with the unit's path in front of every made-up name
(``g_lane[0].u_cordic._0620_``). 36 cells are left without a unit: top-level
glue and port buffers. Cells that layout adds take the unit of the cell that
drives them, both in ``flow/cordic_lvt.tcl`` and in ``scripts/check_slvt.py``.

.. list-table:: Synthesis, functional constraints, SS (RTL of commit 12db8dd)
   :header-rows: 1

   * - Figure
     - Units kept
     - Flat
   * - Cells (with 8 macros)
     - 41,580
     - 39,923
   * - Registers
     - 11,274
     - 11,252
   * - Area with macros (um2)
     - 17,131.8
     - 17,063.4
   * - Cells without a unit in their name
     - 36
     - 28,557
   * - Worst slack, ideal clock, wire by fan-out (ps)
     - -81.7
     - -71.7
   * - Total negative slack, same estimate (ps)
     - -38,680.9
     - -36,701.9
   * - Miss against the layout estimate (ps)
     - 5
     - 3
   * - Worst setup slack placed without repair (ps)
     - -12.5 (R6)
     - -54.0 (R7)
   * - Worst setup slack placed with repair, first form (ps)
     - +14.3 (R5)
     - +15.5 (R8)

Keeping the units costs 4.1% more cells and 0.4% more area, and the synthesis
estimate reads 10 ps worse. Placed without repair, the kept netlist is 41.5 ps
better. The flat netlist's worst path (R7) runs from the capture register
``u_maps.g_chan[5].cap_q[24]`` into the score of lane 1: three buffers on the
capture bit take 313.8 ps, then a ripple adder of seven FAx1 carry stages,
mostly RVT, arrives at 891.8 ps. The worst capture-to-score path of the kept
netlist (R6) has the same adder, mostly LVT, behind the score unit's own
input inverter and two buffers, and arrives at 785.8 ps (+47.3 ps). With
timing repair the two netlists end within 1.2 ps of each other (R5, R8).

2.2 CORDIC threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture's budgets (section 9) and the design review (DR1) bar SLVT
from the CORDIC. Synthesis chooses threshold voltages for the whole design
and put 476 SLVT cells in the two CORDICs. Timing-driven global placement
sizes cells too, and the committed stage left 378 SLVT cells there (R6).

``flow/cordic_lvt.tcl`` swaps every SLVT cell of a CORDIC for its LVT twin,
which has the same footprint. The placement stage runs it on the scan
netlist before global placement, then bars SLVT cells from every step of the
stage, so that no later sizing or buffer brings SLVT back. It runs the swap
again after each repair as a check: it found none in R11.

The swap costs time in the CORDIC: after repair_design the worst slack is
-47.9 ps, all in CORDIC iterations. repair_timing takes it to +16.9 ps.

2.3 Legalization
~~~~~~~~~~~~~~~~

Legalizing after the repair moved cells by up to 18.4 um and took the worst
slack from +16.9 ps to +2.2 ps (R10), on a CORDIC path (S6 to S7). The stage
now estimates wires again on the legal placement, repairs once more (59
buffers, 3,606 cells resized) and legalizes again: +32.9 ps (R11).

2.4 BIST controls
~~~~~~~~~~~~~~~~~

With the RTL of commit 23ecf1d, one controller register (``u_mbist.bg[1]``)
drove the write-data select of 1,144 channel registers across the macro row.
Its worst path into a channel was -5.2 ps with units kept (R1) and -56.4 ps
flat (R2), before repair; repair buffered it to +102.8 ps (R3). Commit
12db8dd registers the controls in each channel (15 flip-flops a channel,
120 in all), and the controller then drives 120 endpoints.

.. list-table:: BIST control paths into the channels, mbist mode, units kept, no timing repair
   :header-rows: 1

   * - Path
     - R1 (23ecf1d)
     - R6 (12db8dd)
   * - Controller to channel, endpoints
     - 1,144
     - 120
   * - Controller to channel, worst slack (ps)
     - -5.2
     - +213.6
   * - Channel copy to channel registers, worst slack (ps)
     - (none)
     - +174.0 over 26.3 um

2.5 Half-cycle paths
~~~~~~~~~~~~~~~~~~~~

The architecture (section 5, and the budgets of section 9) keeps only local
wire on the two half cycles around the relaunch flip-flops. Lines of R11:

.. code-block:: text

   func     half cycle S13 -> S13.5   2208 paths
   func     half cycle S13 -> S13.5  worst    205.4 ps   43.9 um  u_maps.g_chan[2].g_word[0].wd_word[5] -> u_maps.g_chan[2].wd_relaunch[5]
   func     half cycle S13.5 -> S14   1104 paths
   func     half cycle S13.5 -> S14  worst    173.9 ps   53.1 um  u_maps.g_chan[5].ce_relaunch -> u_maps.g_chan[5].u_ram.u_mem/ce_in
   func     half cycle S13.5 -> S14  longest  223.5 ps   66.9 um  u_maps.g_chan[3].addr_relaunch[7] -> u_maps.g_chan[3].u_ram.u_mem/addr_in[7]

The longest S13 to relaunch path is 43.9 um, inside the 150 um of the budget.
Lengths are Manhattan distances between the two pins.

2.6 Worst paths by stage
~~~~~~~~~~~~~~~~~~~~~~~~

Lines of R11, func (the same in capture and mbist):

.. code-block:: text

   func     S2 -> S3           32.9 ps       0    6.7 um  g_lane[0].u_cordic.g_iter[1].z_stage[1] -> g_lane[0].u_cordic.g_iter[2].z_stage[15]
   func     S7 -> S8           33.0 ps       0    8.2 um  g_lane[1].u_cordic.g_iter[6].g_y.y_stage[19] -> g_lane[1].u_cordic.g_iter[7].g_y.y_stage[18]
   func     S19 -> S20         42.1 ps       0  116.9 um  u_select.c0_q[1] -> u_out.o_phase_a[10]
   func     S0 -> S1           62.9 ps       0  117.4 um  u_in.smp[54] -> g_lane[1].u_cordic.y_quarter[16]
   func     S15 -> S16         73.0 ps       0   21.1 um  u_maps.g_chan[0].bg_s15[1] -> u_maps.bist_mismatch[0]
   func     S16 -> S17         77.9 ps       0    7.4 um  g_lane[1].u_score.g_pair[5].g_candidate.score_q[2][0] -> g_lane[1].u_argmin.group_val_q[1][0][2][10]

The CORDIC iterations in LVT are the tightest stages. Their worst paths are
logic with local wire: the S2 to S3 path is the angle accumulator of
iteration 2, a ripple adder of 14 FAx1 carry stages (about 680 ps of the
798.7 ps arrival), over 6.7 um. The S19 to S20 path crosses 116.9 um from the
selection to the output stage. The argmin (S17 to S18)
and the selection loop (S19) have more than 80 ps. ``runs/placed_timing.txt``
holds the whole report of R11, ``runs/placed_timing_before.txt`` that of R6.


2.7 Synthesis without SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis chose SLVT for the CORDIC's ripple adders and the stage then swaps
them to LVT. A trial synthesized with RVT and LVT alone: at the default
effort it missed the layout estimate by 39 ps in the CORDIC; at high effort
by 5 ps (an output port), in 27 s of CPU against 8 s. Placed with the
committed stage (R12) it reached +26.4 ps, worst on S19 to S20 over
127.7 um, with the CORDIC paths at +32.0 ps and more, and no SLVT. That is no
gain over R11 (+32.9 ps), so synthesis keeps all three threshold voltages at
its default effort.

3. SLVT share and utilization
-----------------------------

.. list-table:: SLVT by unit, R11 (``scripts/check_slvt.py``)
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
   * - ``g_lane[0].u_argmin``, ``g_lane[1].u_argmin``
     - 5,834, 5,813
     - 138, 131
   * - ``g_lane[0].u_cordic``, ``g_lane[1].u_cordic``
     - 2,800, 2,792
     - 0, 0
   * - ``g_lane[0].u_score``, ``g_lane[1].u_score``
     - 2,874, 2,842
     - 6, 11
   * - ``u_out``
     - 778
     - 11
   * - ``u_maps``
     - 14,961
     - 1
   * - all others
     - 5,403
     - 1
   * - all units
     - 44,097
     - 299 (0.7%, limit 32%)

Utilization (``scripts/check_util.py``, cells and macros over the core of
216.216 x 154.440 um) is 51.99% at the floorplan, 54.44% after the scan swap
and 55.32% placed. The check holds the 52% target for the floorplan only.


4. What failed or went unchecked
--------------------------------

- Shift mode is left out of placement, as in the later stages until the
  chains are stitched: the falling-edge group's scan enable has no lockup
  latch yet, and its 1,104 paths cannot be met before that.
- Hold is not repaired or reported at placement.
- The scan stitch stage and the clock tree stage stop on this placement, and
  on the committed one, because the clock-branch regions are given as fixed
  numbers of an earlier floorplan (core 214.1 x 152.8 um). The current core
  is 216.216 x 154.440 um and its east pairs sit 2.16 um further east. The
  stitch finds 2 relaunch flip-flops outside the stated pair boxes on R11
  (10 on R6), and the tree finds 35 clock pins in no region. Setup after the
  clock tree is therefore not known.
- The early sign-off (constraints and taps) on the R11 placement fails
  its exceptions check: the bounds on the scan inputs (``tst_si``) in the
  func, capture and shift constraints match no path, because the scan inputs
  drive nothing until the chains are stitched. The committed placement (R6)
  fails in the same way. Its other checks (lock, placement taps,
  constrained, sdc) pass.
- The repaired netlist was not proved equal to the RTL. Repair rebuilt some
  cones of logic, which the equivalence check must then prove.
- In synthesis with units kept, the functional mode's case analysis on the
  BIST owner register (``u_mbist.own$*/QN``) names nothing, because that
  register lies inside a kept module. Synthesis then also times the owner
  paths in the functional build. Layout and sign-off read the flat names,
  where it matches.
- Run R5 (first form of repair on the kept netlist of 12db8dd) was
  overwritten; its figures above are from its log as printed.


5. Commands
-----------

R11, from the working tree on top of commit 12db8dd::

   make NETLIST=build/synth-t/scs.v RESULTS_DIR=build/pnr-t synth place placed-reports

The flat netlist comes from the same synthesis script with ``SYNTH_FLAT=1``
in the environment, for example
``SYNTH_FLAT=1 make NETLIST=build/synth-t/flat/scs.v synth``. Runs without
timing repair (R1, R2, R6, R7) used the placement stage of commit 42daf1c
with the stages before it unchanged. Run times on 4 threads: synthesis 8 s of
CPU, floorplan, power grid and scan swap 40 s, placement 30 to 56 s, the
placed reports 5 s.
