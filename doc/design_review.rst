Reticulum-SCS design review
===========================

The plan was reviewed twice before design: a first round on the whole plan
(DR1 to DR10) and a second on the test access port, the memory BIST and the
response port (SR1 to SR4). Findings from the design work itself are OF1 to
OF4. A reading of release 1.0's hand-off, as a chip team reads it, gave RR1 to
RR5, fixed in release 1.0.1. The plan of the level-force ECO (release 1.1)
was reviewed on its own, ER1 to ER5. A reading of release 1.1 as a hand-off
gave RV1 to RV6, fixed in release 1.1.1, and a reading of release 1.1.1 gave
RW1 to RW5, fixed in release 1.1.2. A reading of releases 1.2 and 1.1.2
gave RX1 to RX6. Release 1.2 is withdrawn for RX1 to RX3 and RX6, and
release 1.1.3 fixes RX4 and RX5. A reading of release 1.1.3 as a hand-off
to the chip's test team gave RY1 to RY5, which release 1.1.4 fixes. A
reading of the plan of the 1.2 GHz speed grade (release 2.0) against the
records gave RZ1 to RZ5, which the plan answers before its first run. A
reading of releases 1.1.4 and 2.0 gave RA1 and RA2, which releases 2.0.1 and
2.0.2 fix. Each
finding has the test or run that shows it fixed. The state column names the
run or commit that closed it, or says that it is open and which run will
close it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR1
     - Two CORDIC iterations a stage (about 990 ps at SS RVT) do not fit
       888.9 ps.
     - high
     - One iteration a stage, 12 stages, fold inside the first; no SLVT in
       the CORDIC.
     - Placed timing at SS by stage; SLVT share by unit; bench
       ``FIGURE latency_cycles``.
     - fixed: placed setup +32.9 ps by stage, no SLVT in the CORDIC (run R11); latency 20 cycles (bench)
   * - DR2
     - Synchronous reset never reaches registers behind a closed clock gate,
       so ``c_prev`` and the weights keep power-up values.
     - high
     - Every gate enable includes the synchronized reset.
     - Bench run ``reset`` (reset with no traffic, then one beat; reset in
       mid-stream); gate simulation from random and all-ones starts.
     - fixed: bench ``reset`` on RTL and, in sign-off's gate simulation, on both netlists from random and all-ones starts
   * - DR3
     - A latch-based gate on the falling-edge relaunch flip-flops serves the
       enable of the beat before.
     - high
     - Relaunch flip-flops are not gated.
     - Bench run ``packets`` (valid, idle, valid; STAGE, COMMIT, sample back
       to back), in RTL and gate simulation.
     - fixed: bench ``packets`` on RTL and both netlists
   * - DR4
     - Packets acting at decode act out of order with samples in flight.
     - high
     - Each packet acts when its bubble reaches the stage that uses it.
     - Bench run ``packets`` (rows committed 5 beats apart, weight write
       between samples, read after write).
     - fixed: bench ``packets`` on RTL and both netlists
   * - DR5
     - BIST can take the memories while samples stream; a level start reruns
       after a core reset; owner paths untimed.
     - high
     - Start drops beats and holds ``o_valid`` low; ownership after drain;
       MAPS_INVALID; edge start across the crossing; owner select live in
       ``mbist`` mode.
     - Bench BIST runs (mid-stream, twice, reset during BIST, injected
       fault); sign-off timing in ``mbist``.
     - fixed: bench ``bist`` and ``bist_fault``; mbist setup and hold pass in sign-off
   * - DR6
     - Three chained 16:1 selections in one stage do not fit.
     - high
     - S19 holds only the two 4-bit multiplexers; S20 picks the offsets.
     - Placed timing at SS, worst paths of S17 to S20 by stage.
     - fixed: S17 to S20 meet at placement (run R11) and in sign-off
   * - DR7
     - The first half cycle into the relaunch flip-flops carried long wires.
     - medium
     - Selects before the S13 register in each channel; each lane's logic
       under its banks.
     - Placed timing at SS of the half-cycle paths, with their lengths.
     - fixed: half-cycle paths +205.4 ps over 43.9 um and +173.9 ps over 66.9 um at placement (run R11)
   * - DR8
     - Chain ends on falling-edge flip-flops miss the 5 ns scan pin budgets.
     - medium
     - Chains start and end on rising-edge flip-flops; the falling-edge group
       in the middle behind a lockup; its scan enable through a ``DLLx1``.
     - Shift-mode timing of scan pins; chain flush; chain checker.
     - fixed: shift setup and hold pass in sign-off; chain check and flush pass on the final layout (whole runs S3 and S5)
   * - DR9
     - A literal 10 ns TDO output delay leaves a falling-edge TDO nothing.
     - medium
     - TDO stays on the falling edge; its delay is referenced to the falling
       edge; the README gives the block's TCK-to-TDO delay.
     - Bench assertion that TDO changes only after a falling TCK edge (run
       ``tap``); func timing report of ``tst_tdo``.
     - fixed: bench ``tap`` assertion; TCK-to-TDO 202.7 to 240.9 ps at SS,
       102.4 to 119.1 ps at FF (``make tdo``, whole run S5)
   * - DR10
     - The power estimate behind the grid plan was about 25% low.
     - medium
     - M8/M9 at 30% or more a rail; dense M5/M6 over the macros; 5 mW a
       macro.
     - Sign-off power and IR on the first full layout with bump sources;
       each macro's power from ``power/instances.tsv``.
     - fixed: each macro 5.17 to 5.18 mW from power/instances.tsv; static
       drop 1.30% (VDD), 1.12% (VSS) against 2.4% (whole run S5)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SR1
     - With a toggle start, a TAP reset after an odd number of BIST runs
       flips the toggle back, which the core takes for a start: live traffic
       is dropped and the maps are overwritten.
     - high
     - The TAP sends a registered level, high while MBIST_START is current
       and cleared by a TAP reset; the core starts only on its synchronized
       rising edge. The synchronizer and edge history have no reset.
     - Bench BIST run: one BIST, maps loaded, samples streaming, then
       ``tst_trst_n`` alone; no start, traffic and maps intact. Bench
       ``reset_alone``: ``tst_trst_n`` alone in every cycle of the start
       transfer starts no run that Update-IR had not made current.
     - fixed: bench ``bist``, ``reset_alone``
   * - SR2
     - March C- with solid backgrounds never sees a short between two bits of
       a word or of ``rd_out``, and scan does not observe ``rd_out``.
     - high
     - March C- runs with eight backgrounds (solid, then alternating groups
       of 1 to 64 bits), so every pair of bits differs in some background;
       about 20,500 cycles a run.
     - Bench BIST run with a short between ``rd_out`` bits 5 and 6 of one
       macro: only that macro's fail bit is set.
     - fixed: bench ``bist_fault``
   * - SR3
     - Row reads acted at S14 and weight reads at S16, each at a fixed
       latency from there, so a later row read answered before an earlier
       weight read, or both claimed the port in one cycle.
     - high
     - Every read answers from one response stage at edge 16 after its beat,
       in arrival order; a read that finds the port busy is dropped and flagged
       (READ_DROPPED).
     - Bench run ``packets``: WEIGHT_READ then ROW_READ one and two cycles
       later.
     - fixed: bench ``packets``
   * - SR4
     - A core reset during a status read cleared the fail flags while the
       TAP's synchronized done was still high, reading a failure as a pass.
     - high
     - The fail flags have no core reset and are cleared only by a BIST
       start; the status register masks them with the synchronized done.
     - Bench BIST run: stuck-at fault in macro 3, then ``rst_n`` alone just
       before Capture-DR of MBIST_STATUS. Benches ``reset_alone`` and
       ``reset_both``: the resets in every cycle of the status transfer give
       the true flags or not-done.
     - fixed: bench ``bist_fault``, ``reset_alone``, ``reset_both``

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - OF1
     - A capture register gated by the S13 chip enable would take the enable
       of the next beat, since a latch-based gate samples its enable while the
       clock is low.
     - high
     - The capture gate is enabled by a flag registered on the read edge.
     - Bench run ``packets`` (valid, idle, valid; row read after idle).
     - fixed: bench ``packets``
   * - OF2
     - The platform's macro model ORs a write into the old word, so a
       testbench built on it passes designs that never clear a bit.
     - medium
     - The testbench has its own macro model that overwrites, with fault
       injection.
     - Bench run ``packets`` (a row rewritten with fewer ones, read back).
     - fixed: bench ``packets``
   * - OF3
     - A start level decoded from the instruction register in logic would
       cross to ``clk`` through gates and can glitch.
     - medium
     - The level is its own flip-flop on ``tck``.
     - Sign-off crossings check.
     - fixed: sign-off crossings check (synchroniser on u_tap.bist_req)
   * - OF4
     - Samples in flight at a BIST start would change the ``o_`` data
       outputs while ``o_valid`` is held low.
     - low
     - The output data registers load only when the beat is emitted.
     - Bench BIST run started mid-stream, checking that ``o_`` data hold.
     - fixed: bench ``bist``

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RR1
     - The integration notes placed the block's origin on any multiple of
       0.064 um from the chip's M7 track origin, but the open tracks repeat
       every 0.192 um. An origin 0.064 um off the buses' phase puts them at
       x = 0.144 + 0.192 k um of the block, inside the abstract's M7 strips,
       and blocks all 1,150 crossings.
     - high
     - The notes give the origin against the chip's bus tracks modulo 0.192
       um for each orientation. The views check places the abstract under a
       top at that phase and 0.064 and 0.128 um off it.
     - ``make views-check``: every crossing clear at the phase, every one
       blocked off it; an abstract without M7 blockage fails.
     - fixed: views check of whole runs S9 and S10
   * - RR2
     - The typical-only SRAM view was derated on its delays alone, so its
       setup and hold requirements were the typical 50 ps at SS and FF.
     - medium
     - The macro's check arcs take a 1.10 derate, early and late (timing
       margins in the specification).
     - ``make sram-pins``: every setup and hold slack at the macro pins
       fell by exactly 5 ps on the release 1.0 layout; whole run S9 reports
       them by mode and corner.
     - fixed: whole runs S9 and S10
   * - RR3
     - The views check left ``rst_n`` and ``tst_trst_n`` out of its ports
       and required arcs, so a shift model without the ``rst_n`` arc passed.
     - medium
     - ``rst_n`` is a compared port of the shift model with setup and hold
       arcs; the functional ``rst_n`` bound and ``tst_trst_n`` are compared
       on their setup side.
     - ``make views-check``: a shift model without the ``rst_n`` hold arc
       fails.
     - fixed: views check of whole runs S9 and S10
   * - RR4
     - The equivalence of the synthesized netlist resynthesized the RTL and
       proved the rebuilt netlist, passing although the layout's netlist
       differed.
     - medium
     - The netlist of ``make synth``, from which the layout is built, is
       proved, and a missing one stops the check.
     - ``make equiv``: copies with one gate changed and one register input
       moved fail.
     - fixed: ``make ci``, whole run S10
   * - RR5
     - A flow script named the layout tool outside the tools folder, and
       the README's NPAIRS, clock-slew and CI-time figures cited no run.
     - low
     - The script speaks of the router. The size document records one
       synthesis at each NPAIRS, and the run records hold the clock-slew
       and CI-time lines.
     - Search of the project for the tool names; *Reticulum-SCS size by
       unit*, section Candidate pairs.
     - fixed: commit 0e7c5ac

Review of the level-force ECO
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - ER1
     - A LEVEL_FORCE accepted at edge 0 and a BIST start at edge 3: packets
       in flight complete, so the force would be set at edge 16 during the
       run, and the first samples after the run would be forced.
     - medium
     - The force register and its S17 and S18 copies are held clear on every
       edge while BIST is busy.
     - Bench run ``force``: a force on at the start and a second one
       accepted three edges before the start edge; FORCE_ON reads 0 after the
       run and 60 beats come out unforced.
     - fixed: bench ``force``, runs E1 and E2
   * - ER2
     - NPAIRS 13 and a force of pair 3, which is not a candidate: its offsets
       are tied to zero and its T(s) is constant, so c_prev would stay on
       pair 3 for good after the release.
     - medium
     - A force of a pair outside the candidates decodes to no operation at
       S0. Release 1.1 dropped a release with such a pair field as well, so
       the force stayed on. Release 1.1.1 drops only a force (enable 1).
     - Model tests at NPAIRS 13, and the bench runs ``force`` and
       ``force_random`` on the RTL at NPAIRS 13 (``make
       level-force-npairs13``).
     - fixed in release 1.1.1: ``make level-force-ci``
   * - ER3
     - Reusing WEIGHT_WRITE's ignored field bit 16 as the internal code: a
       WEIGHT_WRITE with ``s_data[16]`` set (wA 0x13, wB 0x20) would become a
       force of pair 3.
     - medium
     - S0 sets field bit 16 to (opcode == 8) for opcodes 4 and 8, and the
       weight write is qualified by bit 16 being 0.
     - Vectors ``force`` and bench run ``force``: that weight write, read
       back as 0x2013 with FORCE_ON 0.
     - fixed: bench ``force``, runs E1 and E2
   * - ER4
     - Copies of the force on the select stage's gated clock, which opens
       only on a valid sample at S18: from an idle pipeline, a force at edge 0
       and samples at 1, 2 and 3 would leave the first two unforced. A frozen
       clock tree also takes no new gate.
     - medium
     - The copies run on the free clock, with reset, and no clock gate is
       added. The new flip-flops hang on existing leaf nets and are listed
       as new sinks in the sign-off configuration's frozen table.
     - Vectors ``force`` and bench run ``force``: force set and released
       from an idle pipeline with samples right behind; sign-off
       ``frozen:clock_tree``.
     - fixed: runs E1 and E2
   * - ER5
     - 25 new flip-flops added to the nearest chains would give lengths of
       700 to about 711; within two flip-flops they must spread over many
       chains, which the size estimate and the targets left out.
     - medium
     - The ECO stage spreads the new flip-flops over the chains at the
       highest floor that keeps every chain within two, and the restitched
       scan nets count in the rerouted-net goal.
     - ``make level-force-scan``: structure and flush of all 16 chains on
       the ECO's final layout; the ECO's chain order in its views.
     - fixed: runs E1 and E2

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RV1
     - The ECO hung each new flip-flop on the leaf with the nearest driver,
       with no load check. All ten select-stage copies joined one ``lane1``
       leaf of 13 lockup latches: the clock-pin slew at TT rose from 48.3 to
       58.6 ps of the 60 ps limit, and a lockup's hold at FF fell from 20.5
       to 9.8 ps, with no report behind the stated cause.
     - medium
     - New flip-flops are kept in their unit's box, so the copies sit beside
       ``scs_select``. Each sink takes the nearest leaf within a load rule set
       from the base before the run (capacitance within the base's most
       loaded leaf of the same driver, a sink within 25 um, no new flip-flop
       on a leaf of the base's lockups). ``make level-force-clock-report``
       compares the touched leaves and the worst latch hold before and after.
     - Run E4: the copies on the middle branch's leaf 0 (slew 17.1 to 42.2
       ps, flow's extraction), worst latch hold at FF 20.6 ps as in the
       base. Release 1.1's loss measured on its database: clock arrival
       +6.6 ps, library hold time +5.9 ps, data arrival +0.2 ps.
     - fixed: runs E4 and E5
   * - RV2
     - Release 1.1 kept IDCODE 0x105C5001, so a 1.0.1 part and a
       level-force part read the same ID, and firmware could not tell
       whether opcode 8 forces.
     - medium
     - Version field 2 (0x205C5001) in the RTL patch, with the interface
       document, integration notes, test-port description, SVF, model and
       bench following.
     - Views check with the 1.1.1 ID; the same check on views with the
       1.0.1 ID fails at line 19 of the SVF.
     - fixed: ``make level-force-views-check`` in run E5
   * - RV3
     - README figures cited runs whose lines were not in ``runs/``: the
       clock-pin slews of 1.0.1 and 1.1, the SRAM-pin comparison of 1.1 and
       the final utilizations; the VDD drop of S9 read 8.56 mV in one
       document and 8.57 mV in another.
     - low
     - The lines of S9, E1, S10 and E2 are in ``runs/signoff_clocks.txt``,
       the SRAM-pin table and the utilizations in the run records, and S9's
       drop reads 8.56 mV, as its report gives, everywhere.
     - ``runs/signoff_clocks.txt``, ``runs/signoff.rst`` (S9),
       ``runs/level_force.rst`` (E1).
     - fixed
   * - RV4
     - The ECO stage's router retry parsed a net name from a message that
       names a pin, so it never fired; had it fired, it would have rerouted
       nets that the patch never touched.
     - low
     - The retry is removed. A router stop ends the stage with the router's
       message.
     - Reading of ``eco/level_force/layout.tcl``; run E4 routed without a
       stop.
     - fixed
   * - RV5
     - Below NPAIRS 16, a LEVEL_FORCE release (enable 0) with a pair field
       outside the candidates was dropped at decode, so the force stayed on.
     - low
     - The candidate test applies only to a force. The RTL is simulated at
       NPAIRS 13 on model vectors at NPAIRS 13.
     - ``make level-force-npairs13`` in ``make level-force-ci``, and the
       model's tests at NPAIRS 13 (as ER2).
     - fixed
   * - RV6
     - The frozen table kept ports, pins, pin order, outline, placement and
       clock tree, not the power grid, which the ECO must not touch.
     - low
     - The frozen table keeps V7, M8, V8 and M9, which only the grid uses.
     - Sign-off ``frozen``: layer items of V7 to M9 with 0 changes (run
       E4's ``--only frozen,goals``, and run E5).
     - fixed: runs E4 and E5

Review of release 1.1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RW1
     - The leaf rule kept new sinks off lockup leaves only, so all 14 went
       onto the middle branch's synchronizer leaf (slew 17.1 to 42.2 ps at
       TT). The ``rst_n`` hold in shift fell to +14.6 ps and the functional
       ``rst_n`` bound of the models moved by 11.4 ps at SS.
     - medium
     - Leaves that clock a lockup, a synchronizer, a port-fed register or a
       register with under 25 ps of hold are protected; the rule has a slew
       term; a branch with no leaf that passes gains one leaf buffer beside
       the feed net's driver (``lane0`` and ``middle`` in 1.1.2). The setup
       repair runs with ``rst_n``'s shift budget tightened to the base's.
     - ``make level-force-clock-report`` (synchronizers within 1 ps),
       ``make level-force-model-arcs``, sign-off goal on ``hold_slack_ns``.
     - fixed: runs E12 and E13; the shift models' ``rst_n`` setup arcs are
       bounded by the shift budget since RX4 (run E16)
   * - RW2
     - No check held the release's slew and hold targets, so release 1.1's
       58.6 ps and 9.8 ps would have passed.
     - medium
     - Sign-off goals on ``clock_slew_ps`` and ``hold_slack_ns``; limits in
       the leaf comparison (slew, synchronizer clocks) and the latch report
       (17.5 ps), each with a failing exit; the skew check takes the base's
       skew as its limit.
     - Each fails on release 1.1's layout (run E10).
     - fixed
   * - RW3
     - ``runs/signoff_clocks.txt`` ended at run E2, though E5's slew was
       cited from it, and the SLVT figure of E5 had no run line.
     - low
     - The file holds the lines of every run that the README cites, with
       the SLVT check's line.
     - ``runs/signoff_clocks.txt`` (runs S15 and E13).
     - fixed
   * - RW4
     - The record gave the synchronizer leaf's latest sink (+11 ps at FF)
       as the synchronizer's clock, which moved 6.2 ps; two latch lines of
       run E4 came from no recipe.
     - low
     - The clock report tables each synchronizer's own clock pin at every
       corner, and the recipe names the worst latch of both layouts on
       both.
     - ``make level-force-clock-report`` in run E13.
     - fixed
   * - RW5
     - The ECO stage wrote its final database with a hold of 14.6 ps under a
       20 ps margin, read no DRC report and checked nothing after its
       second round.
     - low
     - After the last round the stage stops, without the final database,
       on a router marker, a setup, hold, slew or capacitance miss, a
       patch path under the hold margin, block hold over 1 ps under the
       base's, or ``rst_n`` slack in shift over 1 ps under the base's.
     - Run E9: a 200 ps margin stops the stage after its second round.
     - fixed; the marker stop was not seen on a bad input

Review of releases 1.2 and 1.1.2
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RX1
     - Release 1.2 resized 10,600 cells and routed 14,104 nets again for
       0.53 mW, 0.67% of release 1.1.2's 78.42 mW (run P14), and was
       released with its sign-off OPEN on the power goal (run P15).
     - high
     - Release 1.2 is withdrawn. Its recovery stage, make targets and
       sign-off configuration are taken out of the build and of ``make
       signoff``, and its row in ``signoff/pending`` is removed. Release
       1.1.2's layout stays the hand-off layout, and release 1.1.3 is that
       layout with corrections and scan test patterns.
     - The whole run of release 1.1.3 (``make signoff``, which no longer
       builds the stage).
     - withdrawn; whole run W1 built both releases without the stage
   * - RX2
     - Release 1.2 changed the hand-off timing models with no check. At SS
       ``tst_tdo`` rose from 236.8 to 247.9 ps and ``tst_tdo_en`` reached
       249.1 ps, against the integration notes' promise of at most 0.25 ns
       (run P13). The stage held neither the ``rst_n`` tree nor the port
       cones, although the README said that the reset tree was held. It
       lifted the flow's bar on cells below x1, and INVxp33 cells slewed 316
       to 329 ps in runs P10 and P11.
     - high
     - None to the stage, which is withdrawn with release 1.2 (RX1). The
       hand-off models are release 1.1.2's.
     - The whole run of release 1.1.3 (``make signoff``, which no longer
       builds the stage).
     - withdrawn; whole run W1 built both releases without the stage
   * - RX3
     - The goals of release 1.2 on cells added, removed and resized and on
       nets rerouted were taken from the stage's own run P12, so they could
       not fail on it. Its floor of +20 ps of setup at SS was held by no
       check that can fail: sign-off's ``slack`` judges 0 ps, and
       ``scripts/report_worst.py`` only prints.
     - medium
     - None to the goals, which are withdrawn with the sign-off
       configuration of release 1.2 (RX1).
     - The whole run of release 1.1.3 (``make signoff``, which no longer
       builds the stage).
     - withdrawn; whole run W1 built both releases without the stage
   * - RX4
     - Release 1.1.2 was signed off while ``make level-force-model-arcs``
       failed, because its row in ``signoff/pending`` let it exit 0. The
       row also said the shift models ask less setup of ``rst_n``, while
       only the SS rise table does (-27.8 ps) and the other five ask more
       (+6.6 ps at SS fall to +23.0 ps at FF rise). A 1 ps band cannot hold for an arc that is the
       maximum over the reset's endpoints when the ECO adds endpoints.
     - medium
     - The shift models' ``rst_n`` setup arcs are bounded by the shift
       period less the input delay of ``rst_n`` and the setup uncertainty,
       read from the shift constraints (4,973 ps). The hold arcs and the
       functional models' arcs keep the 1 ps band. The pending row and the
       target's fallback are removed.
     - The comparison of ``make level-force-model-arcs``: passes on release
       1.1.2's views and fails on a copy with one arc raised to 4,988.7 ps
       (run E16).
     - fixed: run E16
   * - RX5
     - The leaf rule and the leaf check find synchronizers by the instance
       names of the RTL's synchronizer wrappers, a convention stated
       nowhere, and the check passed whatever number it found.
     - low
     - The specification states the wrappers (``scs_sync``,
       ``scs_rst_sync``) and the ``_sync`` names. The leaf comparison
       counts the wrappers' instances on ``clk`` in the RTL of
       ``design.json`` and fails when its tables name others.
     - The leaf comparison of ``make level-force-clock-report``: passes on
       release 1.1.2 with the 2 synchronizers on ``clk``, and fails on an
       RTL copy with a third and on one with a renamed instance (run E17).
     - fixed: run E17
   * - RX6
     - The open ``power_mw`` row of release 1.2 named three missed attempts
       that did not meet the rule. The goal of 77.2 mW needed 1.22 mW of
       the 1.27 mW that the record itself gives as an upper bound. P2's
       recovery changed no cell and its command was not recorded, and P8's
       77.81 mW came with failing setup and slew. The record put the limit
       on the stage's own rules rather than on the clock and flip-flop
       power that no sizing reaches.
     - medium
     - Release 1.2 is withdrawn (RX1) and its pending row removed. The power
       record gives P2's command, does not count P8's figure, gives the
       10.64 mW that sizing can reach and the clock and flip-flop power
       that only an RTL or clock-tree change can lower, and says why the
       row did not meet the rule.
     - *Power recovery runs*, sections Runs of the stage and What limited
       the recovery; ``signoff/pending`` empty in whole run W1.
     - withdrawn: commit aaa4425 and whole run W1; the record's reading of
       the three attempts in commit 618d0e6

Review of release 1.1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RY1
     - Test coverage (99.21%) left out of its denominator 41,184 faults that
       no run had shown untestable, 24,244 on clock paths and 16,940 on
       scan paths. Every load and unload exercises them, and the capture
       itself catches some: the scan-enable stuck-at-1 of the falling-edge
       relaunch flip-flops, which then take their scan input, the test
       enable of the 106 clock gates, and the scan-enable tree stuck at 1.
       Kept in the denominator, they give a test coverage of 83.03%
       (209,705 of 252,556).
     - high
     - The scan-enable and clock-gate test-enable faults are graded in the
       capture model. A chain test opens the STIL view, and the
       specification gives the rule by which chain-path faults are credited
       to it, shown on 10 injected faults of each credited subclass. Ten
       injected faults of each untestable class must not be caught. The
       class of faults redundant inside a cell is split into
       cell-redundant and constraint-redundant.
     - Run A7 (generation and grading of release 1.1.4 on release 1.1.2's
       final netlist), run A8 (replay of the STIL with the chain test and
       the fault injections), whole run W2 from a clean clone.
     - fixed: runs A7, A8 and W2 (commit 618d0e6)
   * - RY2
     - The STIL view gave ``ScanLength 703`` but listed the lockup latches
       among the ``ScanCells`` (chain 9: 733 names for 703 shift positions),
       so a diagnosis tool that maps unload cycle k to the k-th cell is up
       to 30 cells off. The read-back compared names and counts with the
       chain order that the writer had used and no load or unload bit, so a
       file with every load string reversed passed. The replay read the
       grading's pattern file, not the STIL that is handed over.
     - medium
     - ``ScanCells`` list the shift positions only. The replay reads the
       STIL with a reader that shares no code with the writer. The
       read-back compares every bit and each chain's ``ScanInversion``, and
       is seen to fail on a file with one load string reversed and on one
       with a wrong inversion.
     - Run A8 (read-back of the STIL, its two bad copies, and the replay
       from the STIL), whole run W2.
     - fixed: runs A8 and W2 (commit 618d0e6)
   * - RY3
     - The patterns drove ``s_valid``, ``s_type`` and ``s_data`` and
       strobed the 74 ``o_`` and ``r_`` outputs, which at the chip connect
       to the crest-reduction block and the modulators, not to tester
       pins. In a chip-level capture the input registers take whatever the
       neighbouring block holds, and the unload fails on a good die. The
       integration notes gave two rules for ``rst_n``.
     - medium
     - The hand-off patterns leave the ``s_`` inputs unknown and strobe no
       ``o_`` or ``r_`` output. ``rst_n`` is held at 1 through shift and
       capture, the one rule in the integration notes.
     - Run A7 (generation and grading under these constraints), run A8
       (replay of the STIL), whole run W2.
     - fixed: runs A7, A8 and W2 (commit 618d0e6)
   * - RY4
     - The 98% target was held by nothing that could fail: the grading
       printed the coverage and exited 0, and the make rule only printed
       it. The replay stage's inputs left out the bench's SRAM model, the
       clock-gate model, the bench package and the script that writes the
       cell models, so a change to any of them left a stale PASS.
     - medium
     - The pattern step fails below 98% test coverage, and a grading of
       the first 50 patterns fails it (85.85%). The replay stage lists every file
       that the replay reads among its inputs.
     - Run A7, with the grading of the first 50 patterns; run A8; whole run
       W2.
     - fixed: runs A7, A8 and W2 (commit 618d0e6)
   * - RY5
     - The ECO's clock tables counted the synchronizers against the base
       RTL (``design.json``), so a patch that adds an ``scs_sync`` on
       ``clk`` left both counts at 2 and passed, the case that RX5 was to
       catch. The records said that the generator had proved the undetected
       faults unobservable, although run A5 detected 51 faults more than W1
       on the same fault list. They said that W1's figures equal A4's,
       which recorded none, and that each injected fault was caught at its
       predicted pattern, which no script compared. The README gave the
       selection loop of release 1.1.2 as +86.0 ps, a figure in no run
       record.
     - low
     - The leaf comparison counts against the patched RTL
       (``eco/level_force/design.json``). ``make
       level-force-sync-check-bad`` adds an ``scs_sync`` on ``clk`` in
       ``scs_select`` of a copy of the patched RTL and fails unless the
       comparison fails on it. The pattern record and the README say what
       was run instead, and the README gives the loop figure of the ECO
       stage's report in whole run W2 (+86.0 ps at the flow's
       extraction). The replay's limits are stated in the integration
       notes, the class split is under RY1, and the power record's row is
       RX6.
     - ``make level-force-clock-report`` and ``make
       level-force-sync-check-bad`` in whole run W2; *Scan test pattern
       runs*, A1, A5, A6 and W1.
     - fixed: whole run W2 (commit 618d0e6)

Plan of the 1.2 GHz speed grade
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RZ1
     - The selection loop with the force select had +52.5 ps (E1) and
       +54.6 ps (E4) at 888.9 ps, so about -1 ps at 833.3 ps, in a loop
       that no pipeline stage can relieve.
     - high
     - With the force on, S18 loads every T0(s) and T1(s) with the forced
       pair from the S17 copy of the force state, so that S19 is two 16:1
       selects. The order of the force against samples in flight is kept.
     - Runs D1 and D2 (loop +94.5 ps placed in D1); every bench run of the
       locked list at 833.3 ps, the force runs at NPAIRS 16 and 13
       included; equivalence of the synthesized netlist with the patched
       RTL.
     - fixed: run D2 (commit 5b595d3)
   * - RZ2
     - The offset pick and phase add (S19 to S20) ran from the select in
       the middle to the output registers at the east edge, +26.4 to
       +42.1 ps placed over about 120 um, mostly wire: -29 to -14 ps at
       833.3 ps. The CORDIC (+24.5 ps, S15) and score to argmin (+48.9 ps,
       S3) go negative too, and the CORDIC was barred from SLVT.
     - high
     - No east fence: the output stage is placed with the select, and the
       port paths carry the wire to the pins. SLVT is free to repair,
       the CORDIC included, with the share measured.
     - Runs D1 and D2: S19 to S20 at 21.0 um, +45.8 ps (D1); CORDIC
       +8.7 ps placed (D1); SLVT 8.2% final (D2).
     - fixed: run D2 (commit 5b595d3)
   * - RZ3
     - ``s_data[63]`` ended at the input stage's clock-gate enable (+49.0 ps
       in S3, -6.6 ps at 833.3 ps), and the level force had added the
       opcode-8 test to that enable.
     - medium
     - The sample register and the argument register load by plain
       enables on the free clock; no port path ends at a clock-gate
       enable.
     - Runs D1 and D2 (``u_in`` worst +152.6 ps, ``s_data[60]`` to
       ``arg_first``, D1); equivalence with the patched RTL.
     - fixed: run D2 (commit 5b595d3)
   * - RZ4
     - The power window of ``scs`` is fixed in nanoseconds for 888.9 ps,
       so at 833.3 ps it runs past the workload's end.
     - medium
     - The window is the workload's edges 5152 to 9223 at 833.33 ps, 4294
       to 7685 ns, in the speed grade's sign-off configuration.
     - Sign-off ``power`` and ``ir`` of D2 (window 4294 to 7685 ns of a
       7,719 ns run).
     - fixed: run D2 (commit a731423)
   * - RZ5
     - Die area alone does not make a drop-in: pins, their order and the
       grid could move.
     - medium
     - ``[frozen]`` keeps ports, pins, pin order and outline against release
       1.0.1's routed layout, and the grid layers V7 to M9. The floorplan
       places every pin from a table of that layout. The LEF is compared
       with release 1.1.4's, footprint and every pin shape.
     - Sign-off ``frozen`` (8 of 8 in run D2); ``make fast-abstract``
       (184 pins and 251 shapes equal in D2, and seen to fail on a moved and
       a missing pin).
     - fixed: run D2 (commit 53c4cd7)

Review of releases 1.1.4 and 2.0
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 25 20 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RA1
     - The shift constraints cut the path from ``tst_scan_en`` to
       ``tst_so`` as if the tester held the enable through a whole unload,
       but the delivered patterns raise it at the start of the first unload
       cycle and strobe ``tst_so`` 4 ns later. The first unload bit of every
       chain was untimed in the block and, following the integration notes,
       at the chip.
     - high
     - The path is bounded at the block's 2 ns of the 4 ns window over the
       two 5 ns scan budgets, in the shift constraints of every release, the
       views check's top and the integration notes, which give the chip the
       other 2 ns. The three layouts are built again under it, and the speed
       grade's timing ECO repairs setup to 15 ps.
     - ``make scan-out`` at SS and FF on each layout, and ``make
       scan-out-bad``, which fails on a copy with the false path and on one
       with the bound cut to the budgets; sign-off of the three layouts; the
       views check with the arc required in the shift model.
     - fixed: run B1
   * - RA2
     - *Reticulum-SCS interface* left eight outcomes open (status at a BIST
       start, a read before a COMMIT, a start during a run, writes at the
       first edge in reset, TDO at a test reset, the weights after a run,
       reads not accepted, a test reset after MBIST_START) and called the
       IDCODE manufacturer field a parameter set at chip integration.
     - low
     - The interface states each outcome that the RTL gives, and the
       interface and the test-port description state the manufacturer field
       as 0, fixed in the delivered block.
     - The views of the three layouts written and checked again with the
       test-port description's new row.
     - fixed: release 2.0.2
