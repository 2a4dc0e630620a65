Runs
====

Each run that decided something, in order. Setup slack is at SS, with wires
estimated from placement. WNS was the same in func, capture and mbist in
every run; TNS is that of the worst mode. Hold, global-route overflow and DRC
are not reached at placement. Cell area is from the DEF, without macros, taps
and fill. The record of these runs is ``placed.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Netlist, placement stage
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - SLVT
   * - R1
     - 23ecf1d
     - units kept, no timing repair
     - placement
     - -24.9
     - -141.2
     - not run
     - not run
     - not run
     - 44,006
     - 7,068.9
     - 14.0%, 333 in the CORDIC
   * - R2
     - 23ecf1d
     - flat, no timing repair
     - placement
     - -160.9
     - -916.5
     - not run
     - not run
     - not run
     - 43,257
     - 7,009.0
     - 12.2%, 288 in the CORDIC
   * - R3
     - 23ecf1d
     - units kept, repair first form
     - placement
     - +8.6
     - 0.0
     - not run
     - not run
     - not run
     - 42,454
     - 6,985.5
     - 1.9%
   * - R4
     - 23ecf1d
     - flat, repair first form
     - placement
     - +5.2
     - 0.0
     - not run
     - not run
     - not run
     - 41,601
     - 6,935.7
     - 3.6%
   * - R5
     - 12db8dd
     - units kept, repair first form
     - placement
     - +14.3
     - 0.0
     - not run
     - not run
     - not run
     - 44,084
     - 7,215.6
     - 3.0%
   * - R6
     - 12db8dd
     - units kept, no timing repair
     - placement
     - -12.5
     - -14.5
     - not run
     - not run
     - not run
     - 44,835
     - 7,204.7
     - 15.4%, 378 in the CORDIC
   * - R7
     - 12db8dd
     - flat, no timing repair
     - placement
     - -54.0
     - -392.8
     - not run
     - not run
     - not run
     - 44,766
     - 7,241.7
     - 10.3%, 331 in the CORDIC
   * - R8
     - 12db8dd
     - flat, repair first form
     - placement
     - +15.5
     - 0.0
     - not run
     - not run
     - not run
     - 43,613
     - 7,186.8
     - 2.7%
   * - R9
     - 12db8dd
     - units kept, one repair with SLVT barred
     - placement
     - +19.8
     - 0.0
     - not run
     - not run
     - not run
     - 44,142
     - 7,217.5
     - 1.9%
   * - R10
     - 12db8dd
     - units kept, CORDIC in LVT and SLVT barred before global placement, one repair
     - placement
     - +2.2
     - 0.0
     - not run
     - not run
     - not run
     - 44,145
     - 7,234.4
     - 0.7%
   * - R11
     - 12db8dd
     - units kept, as R10 with a second repair after legalizing (committed stage)
     - placement
     - +32.9
     - 0.0
     - not run
     - not run
     - not run
     - 44,097
     - 7,236.1
     - 0.7%

   * - R12
     - 12db8dd
     - units kept, synthesized at high effort with RVT and LVT alone; committed stage
     - placement
     - +26.4
     - 0.0
     - not run
     - not run
     - not run
     - 44,888
     - 7,236.1
     - 0.0%

The first form of repair (R3 to R5, R8) ran repair_timing with every
threshold voltage free, swapped the CORDIC's SLVT cells to LVT after it, and
repaired again with SLVT barred. R9 showed that one repair with SLVT barred
does as well, so the stage now bars SLVT throughout.

Whole sign-off runs
-------------------

Each is ``make signoff`` on a clean clone, or in the working tree where the
row says so; the record of these runs is ``signoff.rst``, and of the
level-force ECO runs (E) ``level_force.rst``, and of the power recovery
runs (P) of the withdrawn release 1.2 ``power.rst``. Where a run's figures were
not kept, the cell says n/a. WNS is the worst flip-flop setup at SS over all modes, hold
the worst flip-flop hold at any corner. Lockup latches are counted apart
(``scripts/report_worst.py``): their setup slack is 0 in every run, since
each borrows time and passes, and the latch hold column gives their worst
hold at any corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Latch hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Verdict
   * - S1
     - 5b4aa44
     - sign-off
     - +18.6
     - 0
     - +9.7
     - +24.6
     - 0
     - 0
     - 49,556
     - 7,752.6
     - FAIL (slew, reset crossing, record)
   * - S2
     - 6a99f3f
     - sign-off
     - +40.5
     - 0
     - +16.1
     - +22.3
     - 0
     - 0
     - 49,694
     - 7,807.4
     - FAIL (stale pending rows, record); own scan check failed
   * - S3
     - 7ef665c
     - sign-off
     - +47.8
     - 0
     - +15.7
     - +21.2
     - 0
     - 0
     - 50,279
     - 7,847.6
     - PASS
   * - S4
     - f64a093
     - sign-off
     - +47.8
     - 0
     - +15.7
     - +21.2
     - 0
     - 0
     - 50,279
     - 7,847.6
     - PASS, lock and record included
   * - S5
     - 3515ffa
     - sign-off
     - +33.9
     - 0
     - +14.8
     - +19.9
     - 0
     - 0
     - 50,113
     - 7,838.2
     - PASS, lock, outline goal and record included
   * - S6
     - 3515ffa
     - sign-off ``--release`` on the build of S5
     - +33.9
     - 0
     - +14.8
     - +19.9
     - 0
     - 0
     - 50,113
     - 7,838.2
     - PASS at the release bars, nothing open
   * - S7
     - ca6f382
     - sign-off, working tree
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - FAIL (reset crossing: a lockup after the synchronizer's first stage)
   * - S8
     - 8012164
     - sign-off, working tree
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
     - FAIL (slew of the static scan-mode tree, record)
   * - S9
     - dc8afa9
     - sign-off, working tree
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - FAIL on record of release 1.0 alone; figures recorded (release 1.0.1)
   * - E1
     - 2a95920
     - level-force ECO and sign-off on the base of S9
     - +24.5
     - 0
     - +16.0
     - +9.8
     - 0
     - 0
     - 49,273
     - 7,749.4
     - FAIL on record alone (no row yet); figures recorded (release 1.1)
   * - S10
     - e73e531
     - sign-off of both releases, clean clone (base)
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS, lock and record included (release 1.0.1)
   * - S11
     - e73e531
     - sign-off ``--release`` on the build of S10
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS at the release bars, nothing open
   * - E2
     - e73e531
     - level-force ECO and sign-off in S10, clean clone
     - +24.5
     - 0
     - +16.0
     - +9.8
     - 0
     - 0
     - 49,273
     - 7,749.4
     - PASS, lock, frozen, goals and record included (release 1.1)
   * - E3
     - e73e531
     - sign-off ``--release`` of the ECO on the build of E2
     - +24.5
     - 0
     - +16.0
     - +9.8
     - 0
     - 0
     - 49,273
     - 7,749.4
     - PASS at the release bars, nothing open
   * - E4
     - 9ece6d2
     - level-force 1.1.1 ECO stage, clock report, views check, ``--only frozen,goals``, working tree
     - +19.1 (flow)
     - 0
     - +16.9 (flow)
     - +20.6 (flow)
     - 0
     - 0
     - 49,276
     -
     - frozen 11 of 11 and ECO goals pass; views check passes (release 1.1.1)
   * - S12
     - 9ece6d2
     - sign-off of both releases, clean clone (base)
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS, lock and record included (release 1.0.1), figures equal S10's
   * - E5
     - 9ece6d2
     - level-force 1.1.1 ECO and sign-off in S12, clean clone
     - +24.5
     - 0
     - +14.6
     - +20.5
     - 0
     - 0
     - 49,276
     - 7,750.4
     - PASS, lock, frozen, goals and record included (release 1.1.1); figures recorded
   * - S13
     - 495b7d7
     - sign-off of both releases, clean clone (base)
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS, lock and record included (release 1.0.1), figures equal S12's
   * - S14
     - 495b7d7
     - sign-off ``--release`` on the build of S13
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS at the release bars, nothing open
   * - E6
     - 495b7d7
     - level-force 1.1.1 ECO and sign-off in S13, clean clone
     - +24.5
     - 0
     - +14.6
     - +20.5
     - 0
     - 0
     - 49,276
     - 7,750.4
     - PASS, lock, frozen, goals and record included (release 1.1.1), figures equal E5's
   * - E7
     - 495b7d7
     - sign-off ``--release`` of the ECO on the build of E6
     - +24.5
     - 0
     - +14.6
     - +20.5
     - 0
     - 0
     - 49,276
     - 7,750.4
     - PASS at the release bars, nothing open (a first attempt beside S14 was killed for memory)
   * - E8
     - c436bb8 (first form, working tree)
     - level-force 1.1.2 first form: protected leaves without the hold term, one new middle leaf; ``make level-force-signoff``
     - +24.5
     - 0
     - +15.6
     - +20.5
     - 0
     - 0
     - 49,276
     - 7,750.5
     - FAIL on goal ``hold_slack_ns`` (15.6 ps, at least 16.2) and on the model-arc comparison
   * - E9
     - c436bb8 (working tree)
     - ECO stage with a hold margin of 200 ps, a run that must stop
     - -0.8 (flow)
     - 0
     - +17.3 (flow)
     -
     - 0
     - 0
     -
     -
     - stopped after the second round (setup, hold margin), no final database
   * - E10
     - e73e531 layout, c436bb8 checks
     - release 1.1's layout read by 1.1.2's checks and goals
     - +24.5
     - 0
     - +9.8
     - +10.3 (flow)
     - 0
     - 0
     - 49,273
     -
     - leaf comparison, latch report and goals ``clock_slew_ps`` and ``hold_slack_ns`` fail, as they must
   * - E11
     - c436bb8 (trials, working tree)
     - three repairs of the ``rst_n`` paths of shift mode
     - +19.2 (flow)
     - 0
     - +17.3 (flow)
     -
     - 0
     - 0
     -
     -
     - no repair keeps the shift models' ``rst_n`` setup arcs within 1 ps; listed open
   * - E12
     - c436bb8
     - level-force 1.1.2 in the working tree: layout, checks, views, reports; sign-off ``--only slack,clocks``
     - +24.5
     - 0
     - +17.2
     - +20.6 (flow)
     - 0
     - 0
     - 49,290
     -
     - own checks pass but the model arcs (open, listed); slack and clocks pass, hold 17.183 ps, clock slew 48.344 ps
   * - S15
     - c436bb8
     - sign-off of both releases, clean clone (base)
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,163
     - 7,735.4
     - PASS, lock and record included (release 1.0.1), figures equal S13's
   * - E13
     - c436bb8
     - level-force 1.1.2 ECO and sign-off in S15, clean clone
     - +24.5
     - 0
     - +17.2
     - +20.5
     - 0
     - 0
     - 49,290
     - 7,751.8
     - PASS, lock, frozen, goals and record included (release 1.1.2); own checks pass, the model-arc miss listed open
   * - W1 base
     - aaa4425
     - release 1.0.1 in W1, clean clone, beside the level-force part
     - n/a
     - n/a
     - +17.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,735.4
     - FAIL on ``gatesim`` alone (two reset runs timed out under load); 28 passed, record included; own checks pass
   * - W1 level force
     - 08b47be
     - release 1.1.3 in W1, clean clone, sign-off with ``--release``
     - n/a
     - n/a
     - +17.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,751.8
     - PASS, 30 checks, release bars, frozen, goals and record included; own checks and scan patterns pass
   * - W2 base
     - 618d0e6
     - release 1.0.1 in W2, clean clone, one ``make signoff``
     - n/a
     - n/a
     - +17.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,735.4
     - PASS, 29 checks, record included; own checks pass
   * - W2 level force
     - 618d0e6
     - release 1.1.4 in W2, clean clone, sign-off with ``--release`` beside the scan-pattern steps
     - n/a
     - n/a
     - +17.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,751.8
     - PASS, 30 checks, release bars, nothing open; own checks and scan patterns pass
   * - P12
     - 078955b
     - power recovery stage of release 1.2 (``make power-layout``), working tree
     - +20.4 (flow)
     - 0
     - +17.3 (flow)
     -
     - 0
     - 0
     - 49,284
     -
     - the stage ended: 7,294 logic cells and 3,306 hold buffers resized, 6 repair buffers removed, every bound kept
   * - P13
     - 078955b
     - ``make power-signoff``, working tree: own checks, views, reports and sign-off
     - +25.9
     - 0
     - +16.8
     - +20.4
     - 0
     - 0
     - 49,284
     - 7,678.6
     - FAIL on ``record`` alone (no row for ``scs_power``), ``power_mw`` open at 77.891 mW; own checks pass
   * - P14
     - 21f96d2
     - sign-off of release 1.2 with ``--record``, working tree
     - +25.9
     - 0
     - +16.8
     - +20.4
     - 0
     - 0
     - 49,284
     - 7,678.6
     - OPEN: every check passes, ``power_mw`` open and listed; the row of ``signoff.csv`` written
   * - P15
     - bd9aae4
     - sign-off of release 1.2, working tree
     - +25.9
     - 0
     - +16.8
     - +20.4
     - 0
     - 0
     - 49,284
     - 7,678.6
     - OPEN: 29 checks pass, lock, frozen and record included; ``power_mw`` (77.891 mW, goal 77.2 mW) open and listed

Scan pattern runs
-----------------

The record of these runs is ``atpg.rst``. A1 to A4 ran the scripts outside the build, before they were committed. Coverage is over the collapsed
stuck-at faults of release 1.1.2's final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Patterns
     - Test coverage
     - Fault coverage
     - Result
   * - A1
     - scripts of 178a85b, before it
     - the generator on the cone of ``u_out``
     - 163
     - n/a
     - n/a
     - ran in 15 s; the tool works on the model
   * - A2
     - same
     - the generator on the whole model
     - n/a
     - n/a
     - n/a
     - stopped at 7 GB and growing: memory grows with faults times patterns
   * - A3
     - same
     - partitions of 250 observed points
     - n/a
     - n/a
     - n/a
     - stopped: the BIST compare partition reached 9.9 GB
   * - A4
     - same
     - partitions held to 5,000 gates, merge, grading
     - 4,081 merged
     - n/a
     - n/a
     - 78 partitions in 10 minutes; redundant faults on tied cell pins proven and classed; no grading figures recorded
   * - A5
     - 178a85b, budget 6,000 gates
     - ``make level-force-atpg``
     - 2,610
     - 99.24%
     - 76.03%
     - target met; STIL read back
   * - A6
     - 178a85b
     - ``make level-force-atpg-replay`` on A5's patterns
     - 2,610
     -
     -
     - every pattern without a mismatch, one flipped bit found, 20 of 20 faults caught
   * - W1
     - 08b47be
     - ``make level-force-signoff`` on a clean clone, with ``make atpg-tools``
     - 2,620
     - 99.21%
     - 76.01%
     - target met, the generator's merge as in A4; STIL read back; every pattern replayed without a mismatch, the flipped bit found, 20 of 20 faults caught

   * - A7
     - d0592d8
     - grading under the chip's port access with the chain test's credit, scripts run on the working tree that d0592d8 commits
     - 2,724
     - 98.79%
     - 90.64%
     - target met; the first 50 patterns fail it (85.85%)
   * - A8
     - 11a8287
     - ``make level-force-atpg-check level-force-atpg-replay`` on A7's outputs, working tree before 11a8287
     - 2,724
     -
     -
     - STIL read back and both spoilt copies fail; chain test and every pattern replayed from the STIL without a mismatch, the flipped bit found, 120 of 120 drawn faults as predicted
   * - W2
     - 618d0e6
     - ``make signoff`` on a clean clone, with ``make atpg-tools``
     - 2,724
     - 98.79%
     - 90.64%
     - as A7 and A8, byte for byte in the patterns and STIL; replay without a mismatch, the flipped bit found, 120 of 120 drawn faults as predicted
   * - A9
     - 53c4cd7
     - ``make fast-atpg`` on run D2's final netlist, the 1.2 GHz speed grade
     - 2,772
     - 98.41%
     - 90.33%
     - target met; the first 50 patterns fail it (83.92%); STIL read back, both spoilt copies fail; replay without a mismatch, the flipped bit found, 120 of 120 drawn faults as predicted

1.2 GHz speed grade runs
------------------------

Release 2.0, ``scs_1200``, at 833.3 ps. The records are in *1.2 GHz speed
grade runs*, and its scan pattern run A9 in *Scan test pattern runs*.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Verdict
   * - D0
     - 618d0e6 (W2's layout)
     - release 1.1.4's layout timed at 888.9 ps with the placement's
       estimate, the plan's record
     - -3.9 (loop with the force)
     - not timed
     - 49,290
     - record only
   * - D1
     - a6e6c1f
     - placement, pins placed by the placer
     - +8.7
     - not reached
     - 44,609 placed
     - every stage meets; pins off release 1.0.1's, so the pin table
   * - D2
     - 5b595d3 (layout), 53c4cd7 (sources of the sign-off)
     - sign-off
     - +19.0 at flip-flops
     - +15.4 (FF)
     - 49,716
     - SIGNOFF PASS, 29 checks, after a first FAIL on the bench alone
   * - W3 (2.0)
     - 48effd3
     - ``make signoff`` on a clean clone, the speed grade's part; its
       sign-off with the release bars started by hand in the same clone
     - +19.0 at flip-flops
     - +15.4 (FF)
     - 49,716
     - SIGNOFF PASS with the release bars, 30 checks, nothing open; own
       part status 0; layout, netlists, views and patterns equal to D2's
       and A9's

Scan-out bound runs
-------------------

Release 2.0.1, the three layouts under the bounded shift constraints. The
record of these runs is ``scan_out.rst``, and of W4 ``signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Cells
     - Verdict
   * - B1 (``scs``)
     - e39a5e1 (layout), 8b83a17 (checks)
     - sign-off with the record written
     - +23.8 at flip-flops
     - +17.3 (FF)
     - 49,256
     - SIGNOFF PASS, 28 checks; own checks, views and ``make scan-out`` pass
   * - B1 (level force)
     - e39a5e1 (layout), 8b83a17 (checks)
     - sign-off with the release bars
     - +23.8 at flip-flops
     - +17.3 (FF)
     - 49,379
     - SIGNOFF FAIL on ``frozen`` and ``goals`` alone, the names and count
       of the removed gates set for the earlier base
   * - B1 (``scs_1200``)
     - e39a5e1
     - sign-off's figures' checks
     - -4.6 on 10 input-port paths
     - +17.1 (FF)
     - 50,088
     - FAIL on ``slack``; the ECO margin follows
   * - B2 (level force)
     - c1dd892
     - sign-off with the release bars
     - +23.8 at flip-flops
     - +17.3 (FF)
     - 49,379
     - SIGNOFF PASS with the release bars, 30 checks, nothing open
   * - B2 (``scs_1200``)
     - 039ff9c (layout), ccbd11f (record)
     - sign-off with the release bars
     - +21.5 at flip-flops (833.3 ps)
     - +17.1 (FF)
     - 50,196
     - SIGNOFF PASS with the release bars, 30 checks, nothing open; own checks and patterns pass
   * - W4
     - 9780ced
     - ``make signoff`` on a clean clone
     - as B1 and B2
     - as B1 and B2
     - as B1 and B2
     - base part SIGNOFF PASS (29 checks); speed grade own part passes; level force PASS with the release bars by hand; speed grade FAIL by hand on a gate-level time-out under load; the call had not ended at landing

