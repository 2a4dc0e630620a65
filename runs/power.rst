Power recovery: the table before any change
===========================================

Release 1.2 is to lower the block's power at the peak workload by a scripted
recovery stage on release 1.1.2's routed database. This record holds the
reading that comes before that stage: where the logic's power goes, by
class, and what each lever can reach. The stage itself is not built yet.

P1: classes of release 1.1.2
----------------------------

Run P1 read the final layout of release 1.1.2 (E12's database, commit
c436bb8, the layout of runs E13 and E14) and the power report of run E14
(``power/instances.tsv``, TT, the workload's throughput window of 4,580 to
8,198 ns):

.. code-block:: text

   SLACK_DB=build/level_force/pnr/final.odb SLACK_OUT=cell_slack.txt <layout tool> scripts/report_cell_slack.tcl
   python3 scripts/report_power_classes.py instances.tsv cell_slack.txt

``scripts/report_cell_slack.tcl`` times the layout at SS in the four modes
(the flow's extraction) and writes each cell's worst setup slack through its
outputs, its class and the smallest master of its family. It took 47 s on 4
threads. ``scripts/report_power_classes.py`` joins that with the power
report, in 17 s. The classes are found by query: flip-flops and latches by
the timer's register lists, clock-tree cells by a walk from ``clk`` and
``tst_tck`` through buffers, inverters and clock gates, hold buffers by
their ``hold<N>`` names, repair buffers and inverters by the repair steps'
names (``rebuffer``, ``split``, ``wire``, ``max_``, ``load_slew``) and the
port buffers. A master is above the smallest drive where its family (the
function and threshold flavour) has a smaller drive in the kit.

.. list-table:: Logic power at TT by class, release 1.1.2 (P1)
   :header-rows: 1

   * - Class
     - Cells
     - Power, mW
     - Worst setup at SS, ps
     - Median setup at SS, ps
   * - Flip-flops x1
     - 10,025
     - 16.30
     - 0.0 (into a lockup that borrows)
     - 231.9
   * - Flip-flops above x1
     - 1,264
     - 3.41
     - 19.1
     - 356.0
   * - Lockup latches
     - 92
     - 0.11
     - 146.0
     - 271.2
   * - Clock-tree cells
     - 582
     - 6.07
     - untimed
     -
   * - Clock gates
     - 106
     - 0.50
     - untimed
     -
   * - Hold buffers
     - 3,767
     - 0.69
     - 0.0
     - 680.4
   * - Repair buffers and inverters
     - 3,453
     - 3.34
     - 0.0
     - 234.8
   * - Inverters
     - 12,728
     - 2.86
     - 19.1
     - 239.7
   * - Other logic
     - 17,273
     - 3.75
     - 0.0
     - 125.9
   * - Above the smallest drive (across the classes)
     - 20,199
     - 16.49
     - 0.0
     - 243.1
   * - Logic
     - 49,290
     - 37.03
     -
     -

The eight SRAMs add 25.39 mW from Liberty and 16 mW more as the requirements
count them (5 mW each), which sign-off's ``power_mw`` includes. Logic leakage
is 0.019 mW. Of the repair class, 1,415 cells are inverting repair cells
(1.25 mW); with them the inverters would be 4.12 mW and the repair buffers
2.09 mW. The above-the-smallest-drive class holds the whole clock tree, the
flip-flops above x1 and the clock gates; without them it is 6.52 mW.

Estimates of each lever
-----------------------

Each estimate counts only cells with at least 30 ps of setup at SS (the
stage's 20 ps margin and 10 ps for the difference between the flow's
timing and sign-off's, 5.4 ps at the worst path). It takes each lever alone
and uses no slack that a change spends, so each is an upper bound.

.. list-table:: Recovery estimates, P1
   :header-rows: 1

   * - Lever
     - Cells
     - Estimate, mW
     - Rule
   * - Downsizing, flip-flops above x1 included
     - 10,678
     - 0.81 (flip-flops 0.05 of it)
     - internal power by the ratio of the masters' mean internal-power
       tables at TT, and each input pin's share of its driver's switching
       power by the ratio of pin capacitances
   * - Removing repair buffers
     - 1,699
     - 0.40
     - the buffer's internal and leakage power and its input pin's share,
       less the rise of the driver's internal power at the new load
   * - Smaller hold cells (BUFx4 to BUFx2)
     - 320
     - 0.06
     - as for downsizing; hold is not checked here
   * - Sum
     -
     - 1.27
     -

The sum falls short of the 2 to 2.5 mW that the plan of release 1.2
expects, by 0.7 to 1.2 mW. The flip-flops fall short most. The 1,264
flip-flops above x1 draw 3.41 mW, but their internal power sits mostly in
the clock and data pins' tables, which hardly change with the drive
(SDFHx2 to SDFHx1 ratio 0.988 over all tables), so downsizing them gains
0.05 mW. With the output stage's tables alone the gain would be 0.36 mW,
and the sum 1.58 mW. The repair buffers fall short next: the 1,415
inverting repair cells (1.25 mW) can only go in pairs and are not counted,
and a removed buffer's load moves to its driver, so only 0.40 mW of their
3.34 mW is saved. Clock-tree cells and clock gates carry 6.57 mW but must
stay as they are.

The goal on ``power_mw`` for release 1.2 is therefore set from the sum, above
76.0 mW: 78.42 mW less 1.27 mW, at most 77.2 mW (*Reticulum-SCS
specification*, section Power recovery).

Both scripts were seen to fail on bad inputs (a missing and a truncated
database; a power report cut short or cut mid-line; a slack file without one
hold buffer; a garbled slack line), each with a line naming the fault and
exit 1. Hold was not analysed in P1, and no sign-off run was made on a
recovered layout.
