1.2 GHz speed grade runs
========================

Release 2.0, ``scs_1200``, is built by ``make fast-final`` in
``build/scs_1200`` from the sources that ``make fast-src`` patches, and
signed off with ``signoff/scs_1200.toml``. Setup slack is at SS and
833.3 ps. Placed figures use the placement's wire estimate with ideal clocks,
and routed figures come from the flow's final report or from sign-off, as
each row says. The plan that these runs test is in the design specification,
section 1.2 GHz speed grade (release 2.0).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
     - Verdict
   * - D0
     - 618d0e6 (layout of W2)
     - release 1.1.4's routed layout timed at 888.9 ps with the
       placement's estimate
     - -3.9 (the loop with the force)
     - not timed
     - 49,290
     - 0.6%
     - record for the plan
   * - D1
     - a6e6c1f
     - placement, pins by the placer
     - +8.7
     - not reached
     - 44,609
     - 8.3%
     - every stage meets; 165 of 364 pin items off release 1.0.1's
   * - D2
     - 5b595d3
     - GDS, pins from release 1.0.1's layout
     - +10.9 placed, +14.4 final (flow)
     - +16.5 (FF, flow)
     - 49,716
     - 8.2%
     - first sign-off FAIL on the bench alone; SIGNOFF PASS (29 checks)
       on the sources of 53c4cd7, every own check passing

D0: release 1.1.4's layout as the plan's record
-----------------------------------------------

The placed-timing report (``scripts/report_placed.tcl``) read the final
database of release 1.1.4 from whole run W2 in place of a placement, with
the released constraints at 888.9 ps. Its stage table is
``runs/scs_1200/d0_timing.txt``. Its worst path is the selection loop with the
force select, -3.9 ps with the placement's estimate (sign-off at the flow's
extraction: +52.5 ps in E1). The CORDIC's iteration 5 to 6 follows at
+24.1 ps, and the output stage at +49.6 ps over 110.6 um. The plan takes its
budgets from these lines and from runs E1, E4, S3 and S15.

D1: trial placement
-------------------

Synthesis of the patched RTL at 833.3 ps gave 42,210 cells (release
1.1.4: 41,711) and a starting utilization of 52.03%, inside the 51% to 56%
bound. Placement took 0.9 min on 8 threads. No stage fails. The CORDIC is
the worst (+8.7 ps), the loop at +94.5 ps is out of the report's 80 ps
window, and the output stage now lies 21 um from the select (+45.8 ps,
against +49.6 ps over 110.6 um in D0 at 888.9 ps).

.. code-block:: text

   func     WNS     8.7 ps, TNS       0.0 ps, 0 failing endpoints
   func     S6 -> S7            8.7 ps       0   10.5 um  g_lane[0].u_cordic.g_iter[5] -> g_iter[6]
   func     S15 -> S16         25.4 ps       0   69.6 um  u_maps.g_chan[2].bg_s15[1] -> u_maps.bist_mismatch[2]
   func     S17 -> S18         39.9 ps       0   16.3 um  g_lane[0].u_argmin.group_val_q -> g_prior[2].best_q[1]
   func     S19 -> S20         45.8 ps       0   21.0 um  u_select.c_prev[2] -> u_out.o_phase_a[23]
   check_slvt: all units 3708 of 44609 cells SLVT (8.3%, limit 32%)

.. list-table:: Plan against D1, worst slack by path class at 833.3 ps
   :header-rows: 1

   * - Path class
     - Plan (records less 55.6 ps)
     - D1 placed
   * - Selection loop
     - about +40.7 ps after RZ1
     - +94.5 ps
   * - CORDIC iterations
     - -31.1 to -7.9 ps, SLVT to mend
     - +8.7 ps, 393 SLVT cells in the CORDICs
   * - S17 to S18 with the force select
     - about +17.7 ps less the select
     - +39.9 ps
   * - S19 to S20
     - -29.2 to -6.0 ps, RZ2 to mend
     - +45.8 ps
   * - Score to argmin (S16 to S17)
     - -6.7 to -1.5 ps
     - +62.5 ps

The floorplan's own pin placement moved 165 of the 364 pin items (place and
shape of 182 pins) against release 1.0.1's routed layout, so the part would
not have been a drop-in. ``scs_1200/pins.tcl`` now places every pin where
that layout has it. ``scripts/write_pin_table.py`` wrote it from the routed
DEF of whole run W2, and it fails on a DEF without pins. The scan stitch no
longer moves the scan pins to the chains' ends.

D2: full pass
-------------

``make fast-final`` took about 15 minutes from synthesis to the GDS on 8
threads. The floorplan's 364 pin items equal those of release 1.0.1's final
DEF. Placement gave +10.9 ps (``runs/scs_1200/d2_placed_timing.txt``),
the clock tree and routing +14.4 ps at SS, and hold +16.5 ps at FF, all from
the flow's reports. The ECO stage found nothing to mend. Routing had 0
violations after the last pass. The own checks read so far:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - D2
   * - Starting utilization
     - 51% to 56%
     - 52.03%
   * - SLVT share, final
     - at most 32%
     - 8.2% (4,078 of 49,716 cells, 452 in the CORDICs)
   * - Skew at SS, TT, FF
     - at most 80 ps
     - 31.2, 26.6, 24.4 ps
   * - Floorplan targets and M7 reservation
     - pass
     - pass (1,150 blockages; no M7 shape on a reserved track)

The first sign-off of D2 (``signoff run signoff/scs_1200.toml``, working tree
of commit a731423) failed on ``bench`` and so on ``coverage`` and
``mutants``, which rerun the bench. Slack (84 items), clocks, crossings,
power, routing, LVS, DRC and IR passed. Two causes, neither in the layout:

- The level-force vectors of the locked bench answer ID_READ with 0x205C in
  the upper beat, the value of release 1.1.4. The bench rewrites only the
  release 1.0 vectors' answers to the part's version, so
  ``random,force_random`` failed on ``r_data`` (0x305C read, 0x205C
  expected). The speed grade's bench patch now rewrites the level-force
  vectors' answers as well, and its model tests do the same.
- ``reset_alone`` failed in the status transfer ("Capture-DR took done 0,
  expected done 1"), at the even positions 4 to 14 of 53 in half 0 in the
  four-state simulator. It fails in the same way on release 1.1.4's RTL at
  833.3 ps and passes on both at 888.9 ps. A probe of the bench showed the test clock's rises at
  146,691,296 and 146,711,296 ps where the bench's own model put T1 at
  146,701,296 ps: the clock had restarted 10 ns off its grid. In
  ``reset_alone`` the bench starts TCK late, and its clock process toggles
  at the first 10 ns step after the start, which at 833 ps is a falling-edge
  slot. The speed grade's bench patch restarts TCK only on its own grid.
  With it, ``reset_alone`` and ``reset_both`` pass in both halves at 833.3
  and at 888.9 ps.

The second sign-off of D2 (``signoff run signoff/scs_1200.toml --record``,
sources of commit 53c4cd7, the layout unchanged) gave SIGNOFF PASS with 29
checks in 51 minutes beside other runs (load 18 to 23), and wrote the
figures to ``runs/signoff.csv``. Not applicable: antenna (the kit has no
rules), rebuilt, levels, faults, and record, which this run wrote.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   figures: ... power_mw=82.67 period_ns=0.83333 setup_slack_ns=0 hold_slack_ns=0.015398 ...
   SIGNOFF PASS scs_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``scripts/report_worst.py`` on the first
sign-off's folder, whose timing the second repeats; latch setup is 0 where a
lockup borrows):

.. code-block:: text

   mode     corner flop setup  flop hold latches latch setup latch hold  (ps)
   func     FF          217.6       15.4      94         0.0       20.3
   func     SS           19.0       35.4      94         0.0       35.4
   func     TT          154.3       24.3      94         0.0       23.5
   shift    SS         3905.6       35.4      98         0.0       35.4

capture and mbist repeat func at each corner.

.. list-table:: Release 1.1.4 at 1.125 GHz against the speed grade at 1.2 GHz
   :header-rows: 1

   * - Figure
     - 1.1.4 (E13, W2)
     - 2.0 (D2)
   * - Worst flip-flop setup, SS
     - +24.5 ps at 888.9 ps
     - +19.0 ps at 833.3 ps
   * - Worst hold, FF
     - +17.2 ps
     - +15.4 ps
   * - Synthesized, placed cells
     - 41,703, 49,290
     - 42,202, 49,716
   * - Cell area
     - 7,751.8 um2
     - 7,761.5 um2
   * - SLVT share
     - 0.3%
     - 8.2%
   * - Power at the peak workload, TT
     - 78.42 mW
     - 82.67 mW (43.01 mW in the macros)
   * - Static IR drop, worst rail
     - 1.22%
     - 1.40% (9.80 mV), 1.75% at 1.25 times the power
   * - Clock-pin slew at TT, skew
     - 48.3 ps, 30.9 ps (SS)
     - 50.4 ps, 31.2 ps (SS)
   * - Wire
     - 537,011 um
     - 505,706 um

The own checks of D2 (``make fast-checks``, then ``make fast-model``,
``make fast-bench-fourstate`` and ``make fast-npairs13`` on the new
sources) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence, synthesized and final netlists against the patched RTL
     - EQUIVALENT, both
   * - Four-state after reset, RTL and synthesized netlist
     - 0 unknown control outputs
   * - Scan structure and flush on the final netlist
     - 16 chains of 701 to 702 shift cycles, 94 lockups, flush passes
   * - Skew at SS, TT, FF
     - 31.2, 26.6, 24.4 ps (limit 80 ps)
   * - Utilization at the floorplan, SLVT share
     - 52.03% (51% to 56%), 8.2% (limit 32%)
   * - Views check: abstract, flat and model timing of func and shift at
       SS, TT and FF, test-port files with IDCODE 0x305C5001
     - 13 sessions and the test-port check pass
   * - SVF replay of the whole BIST on the final netlist
     - 505 TCK cycles, 20,524 clk cycles, 295 TDO bits, 0 errors
   * - LEF against release 1.1.4's
     - SIZE, ORIGIN and 184 pins with 251 shapes equal; the check fails on
       a copy with one pin moved and one missing
   * - SRAM pins, 10% derate
     - setup +88.6 ps (``wd_in``, SS), hold +138.9 ps (``rd_out``, SS)
   * - TCK to TDO
     - 208.1 to 250.8 ps at SS, 105.9 to 124.9 ps at FF
   * - Model tests, four-state bench at 833.3 ps, force runs at NPAIRS 13
     - 35 of 35, every run of the list, both runs pass

Not checked: the loop's routed slack is not reported by stage (the placed
report puts it outside its 80 ps window). The model arcs of the views
were compared with flat timing by the views check only; no arc is held to
release 1.1.4's, since the layout is new.

