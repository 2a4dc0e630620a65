Reticulum-SCS verification
==========================

The block is verified against its interface specification (*Reticulum-SCS
interface*) by a self-checking top-level testbench, a bit-exact reference
model, the sign-off command's coverage, mutant, gate-simulation and
equivalence checks, and the project's own scan and four-state checks. This
document says what each covers and what it leaves open.

Reference model
---------------

``model/scs_model.py`` is a cycle-accurate model of the ``s_``, ``rst_n``,
``o_`` and ``r_`` ports at any NPAIRS from 13 to 16. It was written from the
interface specification alone. ``model/gen_vectors.py`` writes the vector
runs into ``tests/cases/`` with fixed seeds; the files say that they are
generated and must not be edited. ``tests/test_model.py`` checks the model
itself: the CORDIC against floating point (phase within 1 LSB and magnitude
within 0.1% for amplitudes of 1,024 and more), the bins, the selection against
a brute-force definition, latency, the reset synchronizer and the drop rule.
One of its tests feeds a vector file with one flipped bit and sees it fail.
The model covers no BIST and no test access port: the testbench checks those
directly.

The model's calibrated maps use four supply levels (0.25, 0.5, 0.75 and 1.0
of full scale), law-of-cosines branch offsets and an error that rises with
wasted supply. The workload is eight carriers at +/-25, 75, 125 and 175 MHz,
each of twelve subcarriers 3 MHz apart, at 2.25 GS/s, clipped in magnitude at
32767 (44 of 8,192 samples clipped, 8.0 dB peak-to-average ratio).

Testbench runs
--------------

``tb/scs_tb.sv`` instantiates ``scs`` as ``dut`` and selects a run by
``+test=NAME``. A vector run drives the inputs of each cycle and compares
every output on every checked cycle, valid or not. Each streaming run prints
``FIGURE latency_cycles``; the workload run also prints
``FIGURE samples_per_cycle`` from 2,000 cycles or more of continuous input.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it drives and checks
     - Review findings
   * - ``workload``
     - Calibrated maps loaded by packets, then the peak workload, a sample
       beat every cycle; throughput and latency
     - DR1 (latency)
   * - ``packets``
     - Packets between samples: rows staged and committed 5 beats apart, a
       weight write between samples, read after write, back-to-back reads and
       a drop, a weight read followed by row reads one and two cycles later,
       a word rewritten with fewer ones, no-op opcodes, STAGE, COMMIT and a
       sample back to back, valid-idle-valid
     - DR3, DR4, SR3, OF1, OF2
   * - ``corners``
     - Rows with every candidate infeasible, ties, weights of 255, I and Q
       from {32767, 0, -32768, -1, 1} on both lanes, every prior pair in each
       lane
     - none
   * - ``reset``
     - Reset with no traffic then one beat, reset in mid-stream with a
       response in flight, a beat and a packet in the first cycle after
       reset, a weight write and a read dropped by a reset
     - DR2
   * - ``random``
     - Random samples, packets of every opcode, idle cycles and weights over
       random maps
     - none
   * - ``tap``
     - IDCODE after each TAP reset, BYPASS for four codes, IR capture, status
       before any run, pause states, the assertion that TDO and its enable
       change only after a falling TCK edge, a ``tst_trst_n`` pulse while
       the workload streams and is checked
     - DR9
   * - ``bist``
     - BIST started mid-stream through the TAP, ``o_valid`` low until done,
       run length, status over both ports, rows read back as P_7, a TAP
       reset after one run while samples stream, a second run, a one-cycle
       reset in scan mode
     - DR5, SR1, OF4
   * - ``bist_fault``
     - Stuck-at bits in macros 3 and 1 and a short between ``rd_out`` bits 5
       and 6 of macro 6, each flagged alone; a core reset just before the
       Capture-DR of MBIST_STATUS; a core reset ending a run
     - SR2, SR4

The testbench's own macro model (``tb/fakeram_256x128.sv``) overwrites on a
write, unlike the platform's, which ORs. It injects the faults that the
testbench package selects into the macro whose instance path holds
``g_chan[M]``.

Coverage and mutants
--------------------

Figures from the whole sign-off run S3 of commit 7ef665c (the tests below
were added in commit 7138a65):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.7% (371 of 372)
     - 90%
   * - Branches
     - 99.5% (184 of 185)
     - 90%
   * - Mutants over all modules
     - 30 of 30 caught
     - 26 of 30
   * - Mutants in control logic
     - 18 of 20 caught
     - 14 of 20

Not covered: the ``default`` arm of the BIST controller's state case, which
is reached only when ``tst_scan_en`` opens the controller's clock gate while
it is idle.

Surviving mutants, each without a test that could catch it:

* ``scs_score``, the stage gate's enable ``en | rst`` with ``rst`` stuck at 1.
  The gate then runs in every cycle, which costs power only: the registers
  behind it are read only on valid beats.
* ``scs_in``, the reset of one stage of the opcode pipeline lost. The stage
  before it is cleared by the first reset edge, so the mutated stage holds 0
  from the second. Only a reset shorter than the specified 4 cycles shows it.

Gate simulation, equivalence and four-state check
-------------------------------------------------

``signoff run --only gatesim`` runs all eight runs on the synthesized and the
final netlists, from three random start states and from all ones. ``make
equiv`` proves the synthesized netlist equal to the RTL with the scan inputs
held off (mode replace, clocks ``clk`` and ``tst_tck``). A copy with one AND2
swapped for an OR2 gave no answer (exit 2), which the target counts as a
failure. ``make fourstate`` runs a short four-state simulation of the RTL and
of the synthesized netlist and fails if ``o_valid``, ``r_valid``,
``tst_tdo``, ``tst_tdo_en`` or any ``tst_so`` is unknown after reset; without
its resets it fails.

Scan
----

``make scan-check`` checks the chains' structure on a DEF: 16 chains from
``tst_si`` to ``tst_so``, lengths within two flip-flops, every ``clk``
flip-flop on a chain but the test access port's, rising-edge cells at both
ends, the falling-edge group in the middle behind a lockup, a lockup at every
change of clock-tree region, no chain ending on a synchronizer's first stage,
the falling-edge group's scan enable behind a ``DLLx1``. ``make scan-flush``
shifts a pattern through all 16 chains at once in a simulation of the netlist
and compares ``tst_so``. Each was seen to fail on a bad copy (a bypassed
lockup; an SI pin tied low).

What is not verified here
-------------------------

* The real SRAM's read data during a write and its timing: the macro has a
  typical-only abstract view, and every figure that rests on it is an
  estimate.
* Resets in every cycle of a transfer between the clocks: the testbench
  places a core reset at one point of a status read (SR4) and TAP resets at
  several points of traffic, not in every cycle.
* Scan capture patterns (ATPG): the flush proves the chains shift, not the
  fault coverage of capture.
