Reticulum-SCS design review
===========================

The plan was reviewed twice before design: a first round on the whole plan
(DR1 to DR10) and a second on the test access port, the memory BIST and the
response port (SR1 to SR4). Findings from the design work itself are OF1 to
OF4. Each finding has the test or run that shows it fixed. The state column
names the run or commit that closed it, or says that it is open.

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
