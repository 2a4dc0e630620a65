Reticulum-SCS verification
==========================

The block is verified against its interface specification (*Reticulum-SCS
interface*) by a self-checking top-level testbench, a bit-exact reference
model, the sign-off command's coverage, mutant, gate-simulation and
equivalence checks, and the project's own scan and four-state checks. This
document says what each covers and what it leaves open. The level force of
release 1.1.1, which replaces release 1.1, is verified by the same means on a
patched copy of the design (section Level force (release 1.1)).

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
The reset sweep runs start from a random state: design.json gives them
``+verilator+rand+reset+2``, and in the four-state simulator they start from
unknown values. Sign-off runs each sweep in two halves (``+half=0`` and
``+half=1``), so that no run grows long on the netlists; the four-state loop
runs each sweep whole.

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
     - One BIST run for each macro in turn, each with one fault in that
       macro, and the exact 8-bit fail mask through MBIST_STATUS and the
       status word; a core reset just before the Capture-DR of MBIST_STATUS;
       a core reset ending a run
     - SR2, SR4
   * - ``reset_alone``
     - ``rst_n`` alone from the random start, then ``tst_trst_n`` alone from
       the TAP's power-up state; then each alone in every cycle of the start
       transfer and of the status transfer (``tst_trst_n`` in every TCK
       cycle of the status transfer)
     - none
   * - ``reset_both``
     - Both resets at the same instant from the random start, then in every
       cycle of both transfers
     - none

Every run also carries the clock gate check (see `Clock gate check`_).

Run lengths
~~~~~~~~~~~

Figures from ``signoff run signoff/scs.toml --only design,bench -j 4``
(sign-off 1.6d, Verilator, processor seconds of each run, four runs at a
time) and from the loop of ``make bench-fourstate`` run by hand (the
four-state simulator with two threads, wall seconds). The sign-off command
allows 40 s for all runs together. Processor time grows with the machine's
load: the same runs took 22.6 s in all in the bench step of the coverage
and mutant run on commit 788d233 (section Coverage and mutants).

.. list-table::
   :header-rows: 1

   * - Run
     - Core clock cycles
     - Verilator, s
     - Four-state, s
   * - ``workload``
     - 9,267
     - 0.12
     - 0.5
   * - ``packets``
     - 333
     - 0.01
     - 0.1
   * - ``corners``
     - 4,169
     - 0.07
     - 0.3
   * - ``reset``
     - 609
     - 0.01
     - 0.1
   * - ``random``
     - 6,531
     - 0.08
     - 0.3
   * - ``tap``
     - 11,721
     - 0.15
     - 0.3
   * - ``bist``
     - 44,999
     - 0.38
     - 0.4
   * - ``bist_fault``
     - 173,700
     - 1.39
     - 0.7
   * - ``reset_alone``, half 0
     - 703,815
     - 5.65
     - 2.7 (whole)
   * - ``reset_alone``, half 1
     - 577,508
     - 4.61
     -
   * - ``reset_both``, half 0
     - 601,975
     - 4.90
     - 2.4 (whole)
   * - ``reset_both``, half 1
     - 534,439
     - 4.27
     -
   * - all 12
     - 2,669,066
     - 21.6
     - 7.9

Resets in the transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two transfers cross between ``clk`` and ``tst_tck``. The start transfer
begins at the TCK edge into Update-IR of MBIST_START. The start level rises
on the falling edge in Update-IR, the core samples it on the next ``clk``
edge n1 and takes the start at n1 + 2, about 14 cycles after Update-IR
begins. The status transfer begins at the edge d at which BIST_DONE rises,
20,509 edges after the start. The first rising TCK edge after d (T1) samples
done, the next passes it on, and the Capture-DR edge after that
(T3 = T1 + 40 ns) takes it into MBIST_STATUS.

Each status position needs a BIST run that reaches done. To keep those runs
few, the testbench stops TCK low for a few nanoseconds while the run goes
and the TAP idles, as IEEE 1149.1 allows, so that T1 comes 2.5 ``clk``
cycles after d. The status transfer then spans about 48 ``clk`` cycles
instead of about 62, and two positions still clear done before T1 samples
it.

The sweeps place each reset in every cycle of both transfers, each at its
minimum length: ``rst_n`` low at exactly 4 ``clk`` edges, and ``tst_trst_n``
low for exactly 20 ns. Both together fall at the same instant. The start
positions all go with half 0, and the status positions are shared out, even
ones to half 0 and odd ones to half 1.

.. list-table::
   :header-rows: 1

   * - Reset
     - Start transfer
     - Status transfer
   * - ``rst_n`` alone (``reset_alone``)
     - 42 positions, one a ``clk`` cycle, from the TCK edge into Exit1-IR,
       20 ns before Update-IR, to 6 cycles after the start edge
     - 50 positions, one a ``clk`` cycle, from the edge before d to the edge
       after T3; one BIST run each
   * - ``tst_trst_n`` alone (``reset_alone``)
     - the same 42 positions
     - 5 positions, one in each TCK cycle from T0 = T1 - 20 ns to T4; one
       BIST run each
   * - both (``reset_both``)
     - the same 42 positions
     - the same 50 positions as ``rst_n`` alone; one BIST run each

A test reset acts on no ``clk`` register and the done synchronizer has no
reset, so only its place among the TCK edges changes the status transfer.
The sweep of both resets places it at every ``clk`` cycle of that transfer
as well.
The status sweeps hold 105 of the testbench's 115 full BIST runs.

Each case checks the following:

* No BIST run starts that was not asked for. The testbench works out from
  the specification's timing whether the start is taken, dropped in reset,
  or ended by the reset, and a probe read well after the start edge tells
  whether a run is going. Where a ``clk`` edge falls exactly on a TCK edge
  either order is accepted.
* A status read gives either the true flags or not-done. In the status
  transfer one macro carries a stuck-at bit, so the true flags are not
  zero. The Capture-DR at T3 must give done 1 with that macro's flag where
  done was still high at T1, and done 0 with no flag where the reset had
  cleared it. After the reset MBIST_STATUS gives not-done after a core
  reset and the true flags after a test reset alone.
* No port accepts a transfer while the logic behind it is in reset. Around
  each core reset a read or a sample beat is driven in every cycle from 8
  cycles before it; none is answered, and no ``o_valid`` appears. From the
  first falling TCK edge of a test reset the TAP driver holds TMS high, and
  the TAP must leave Test-Logic-Reset on the first rising edge after it.
* The first access after each reset ends works. A status read in the first
  ``clk`` cycle out of a core reset is answered with the reset status. In
  the status transfer and at power-up a sample beat in the next cycle gives
  its output beat 20 edges later. The first rising TCK edge at least 1 ns
  after ``tst_trst_n`` rises moves the TAP to Run-Test/Idle, and IDCODE
  (start transfer) or MBIST_STATUS (status transfer) follows.
* A run that is going after the reset, such as one that a test reset left
  alone, is still busy 40 cycles later. A core reset then ends it.

The power-up of ``reset_alone`` applies ``rst_n`` alone with TCK stopped
low, so that the TAP keeps its power-up state and its start level cannot
change, and then ``tst_trst_n`` alone on that TAP state. ``reset_both``
applies both at once. The core's outputs are not judged until its reset has
acted. The first accesses after each of these resets are checked as above.

Memory BIST faults
~~~~~~~~~~~~~~~~~~

``bist_fault`` runs the BIST eight times, once for each macro, with one
fault in that macro, and checks the exact fail mask, a single bit, through
MBIST_STATUS and through the status word. With its eight full runs of
20,509 cycles the run took 1.49 s of the 40 s, so every macro gets a run of
its own and no run carries two faults.

.. list-table::
   :header-rows: 1

   * - Macro
     - Fault
   * - 0
     - ``rd_out`` bit 127 stuck at 1
   * - 1
     - ``rd_out`` bit 0 stuck at 0, which only the inverted writes find
   * - 2
     - address decoder: address A5 decoded as 5A, for reads and writes
   * - 3
     - ``rd_out`` bit 77 stuck at 1
   * - 4
     - ``rd_out`` bits 63 and 64 shorted (read as their AND)
   * - 5
     - address decoder: address FF decoded as 00
   * - 6
     - ``rd_out`` bits 5 and 6 shorted
   * - 7
     - ``rd_out`` bit 64 stuck at 0

The testbench's own macro model (``tb/fakeram_256x128.sv``) overwrites on a
write, unlike the platform's, which ORs. It injects the fault that the
testbench package selects into the macro whose instance path holds
``g_chan[M]``. With an address fault, word A5 (or FF) is never written, and
reads of it return word 5A (or 00).

The exit criterion that a BIST run on all SRAMs passes on the final netlist
is answered by the SVF replay (*Reticulum-SCS integration notes*, section
SVF replay).

Clock gate check
~~~~~~~~~~~~~~~~

The testbench defines the clock gate cell ``ICGx1_ASAP7_75t_R`` itself, with
the cell's function. Sign-off's RTL runs and the four-state loop use it in
place of the kit's model. An instance whose path holds ``u_score.u_cg``,
``u_argmin.u_cg17`` or ``u_argmin.u_cg18`` gates a stage of the candidate
array, which loads 16, 17 or 18 edges after the edge that accepted its
sample. Such a gate may open only for a sample beat accepted that many edges
before, in a cycle of core reset, in scan mode, or before the first core
reset has acted. The testbench counts beats that a BIST run drops as
accepted, which only widens what is allowed. Every run prints the number of
gates watched (6) and the openings in idle cycles, and fails on any. The
netlists of gate simulation hold no gate instances, so the check does not
run there.

Coverage and mutants
--------------------

Figures from the coverage and mutant checks of whole run S9 (commit dc8afa9,
release 1.0.1, ``build/signoff/scs/report.json``). ``signoff run
signoff/scs.toml --only design,bench,coverage,mutants -j 4`` (sign-off 1.6d)
on the RTL of commit 788d233 gave the same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.74% (382 of 383)
     - 90%
   * - Branches
     - 99.46% (184 of 185)
     - 90%
   * - Mutants over all modules
     - 30 of 30 caught (1 other proved equivalent)
     - 26 of 30
   * - Mutants in control logic
     - 19 of 20 caught (3 others proved equivalent, 1 set aside by rule)
     - 14 of 20

Not covered: the ``default`` arm of the BIST controller's state case, which
is reached only when ``tst_scan_en`` opens the controller's clock gate while
it is idle.

The stage gate of ``scs_score`` with its enable ``en | rst`` stuck open
changes only clock activity, because the registers behind it are read only
on valid beats. The clock gate check catches it: ``packets`` fails on it at
the first idle cycle after reset (mutant 93 of the draw, in run S9 too).

Surviving mutant, without a test that could catch it:

* ``scs_mbist``, the core reset taken out of the logic of ``pol``, the
  polarity of the present BIST operation. ``pol`` has no reset of its own.
  With the mutant, the first reset edge of a run that a core reset ends moves
  ``pol`` as a step of the run would. ``pol`` reaches only the channels'
  write pattern and expected word, which are used only while the BIST owns
  the macros, and the next run's drain sets it to 0 before the BIST owns
  them again. No port shows the change. The start sweeps end runs by a core
  reset and start new ones many times, and pass with the mutant.

An earlier draw, on the RTL before commit 14401de rebuilt the reset
synchronizer's scan bypass, left a survivor that the present draw does not
hold: ``scs_in`` with the reset of one stage of the
opcode pipeline lost. The stage before it is cleared by the first reset
edge, so the mutated stage holds 0 from the second, and only a reset shorter
than the specified 4 cycles shows it. This was established by simulation.
A copy of ``scs_in`` with the reset of stage k lost, for k = 1 to 15 in
turn, passed all twelve runs from a start of zeros, of ones and of random
values (540 runs). The same copy, with the reset of stage 8 lost, answers a
status read that a core reset of one cycle must drop, so the fault was in
place.

Gate simulation, equivalence and four-state check
-------------------------------------------------

``signoff run --only gatesim`` runs all twelve runs on the synthesized and the
final netlists, from three random start states and from all ones. ``make
equiv`` proves the netlist of ``make synth``, from which the layout is built,
equal to the RTL with the scan inputs held off, on clocks ``clk`` and
``tst_tck``, and stops at once if that netlist is missing. Each start state
of the netlist must act as some start state of the RTL. Copies of the
netlist with one NOR2 made an OR2 and with one register's D pin moved failed
with exit 1 (commit 56b851e). ``make fourstate`` runs a short four-state
simulation of the RTL and of the synthesized netlist and fails if
``o_valid``, ``r_valid``, ``tst_tdo``, ``tst_tdo_en`` or any ``tst_so`` is
unknown after reset; without its resets it fails.

``make equiv-stitch`` proves the netlist of the stitched placement
(``5_stitch.v``), the last netlist of the CI flow, equal to the RTL with the
same reference and scan held off. In the checker's copy the four
scan-enable lockup latches become buffers, because the checker cannot pair a
latch that has no partner in the RTL: with ``tst_scan_en`` held at 0 each is
transparent while ``clk`` is low and holds 0 from the first low phase on.
The chain lockups (79 in run S4, 93 in run S5, 84 in run S9) stay in the
copy and are unread with scan off. On the stitched layout of commit f64a093
the proof passed in 8 s, and a copy with one CORDIC NOR2 made an OR2 was
found not equivalent (exit 1, 29 s). In whole runs S5 and S9 both proofs
passed, in 7 s and 8 s. Sign-off's ``equiv`` and ``rtl`` checks prove the
final netlist.

Floorplan and M7
----------------

The floorplan stage holds the outline of the RTL freeze and stops when a
netlist's starting utilization leaves 52% +/- 1 point. A copy of the
synthesized netlist with every INVx1 made an INVx13 (8,587.6 um2 of cells)
stopped it at 59.20%. ``scripts/check_m7.py`` takes the die from the DEF's
DIEAREA, so that all 1,150 reserved tracks are checked, and refuses a GDS
given without a DEF or LEF for the die.

Hand-off views
--------------

``make views-check`` reads the views back and fails on any fault. The
test-port description and SVF must equal, line for line, the files that
``scripts/write_test_port.py --check`` makes from the interface document and
the release's RTL. The abstract must match the die of the final DEF and carry every port of the netlist. It is
placed under a small top whose sample buses run on every third M7 track, in
R0, MX, MY and R180. At each orientation's bus phase all 1,150 crossings must
be clear, and 0.064 and 0.128 um off it every one must be blocked. An origin
0.064 um off the phase, which a rule of multiples of 0.064 um would allow,
puts the buses at x = 0.144 + 0.192 k um of the block, inside the abstract's
M7 strips. The check finds all 1,150 crossings blocked there in every
orientation. For each mode (functional, shift) and corner, the final database
is timed flat and the model under a small top, whose two flip-flops take the
model's clock insertion range as latency. Every required arc must be present,
among them the setup and hold arcs of ``rst_n`` in shift and the setup arcs
that hold the bounds of ``rst_n`` (functional) and ``tst_trst_n``. Both
register paths must meet setup and hold, and every compared port, the two
resets included, must agree with the flat timing within 2.0 ps. ``make
svf-replay`` applies the generated SVF sequence to the final netlist with the
kit's cell models, the whole memory BIST run included; it answers the exit
criterion that a BIST run on all SRAMs passes on the final netlist (whole run
S9: 295 TDO bits compared, 0 errors, and the same in runs E4 and E5 on the
ECO's final netlist). The check was seen to fail on views of
the layout of commit f64a093: on an abstract with one M7 rectangle on a
reserved track, on models with one arc removed, a hold arc raised by 300 ps
and an output table moved by 5 ps, and the replay on a netlist with one IDCODE
bit forced, on an SRAM read bit stuck at 1 and on a BIST wait one cycle short.
In the views rerun on S5 (*Reticulum-SCS integration notes*, section Check of
the views) it failed on copies of the views of whole run S5: an abstract
without M7 blockage, a shift model without the hold arc of ``rst_n``, an
abstract blocked over the whole die and models without the functional
``rst_n`` arc or the ``tst_trst_n`` arcs. The check as it stood before that
rerun passed the first two. The chain order in the views is traced in the
final netlist and compared with the stitch stage's file. A copy of that file
with two instances swapped made it fail.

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

Level force (release 1.1)
-------------------------

Release 1.1 added the packet LEVEL_FORCE (*Reticulum-SCS interface*, section
Level force (release 1.1)), and release 1.1.1 replaces it. Release 1.1.1
raises the IDCODE's version field to 2 (0x205C5001) and lets a release of the
force pass the decode whatever its pair field holds. Its RTL, model and
testbench changes are kept as patches in ``eco/level_force/``, and ``make
level-force-src`` applies them to a copy of the released sources in
``build/level_force/src/``. Every check of this section runs on that patched
copy, which ``eco/level_force/design.json`` describes to sign-off. The
figures of the RTL and the model come from ``make level-force-ci`` and ``make
level-force-bench-fourstate`` on the release 1.1.1 patches. Those of the
ECO's layout come from run E4, the layout, its views and their check in the
working tree at commit 9ece6d2, and from run E5, the level-force part of
``make signoff`` on a clean clone of that commit (*Level-force ECO runs*).

Model
~~~~~

The patched model adds the force, a port-level BIST and the IDCODE of
release 1.1.1, and its generator writes the release 1.1.1 vectors
(``tests/cases/level_force/force.hex`` and ``random.hex``) while it still
writes the released runs byte for byte. With ``--npairs 13`` it writes the
same runs at NPAIRS 13 into ``tests/cases/level_force/npairs13/``. ``make
level-force-model`` runs its 35 tests, and all pass. The tests were seen to
fail on each of ten broken copies of the release 1.1 model:

* the force not carried with the beats
* the force acting one sample late
* ``c_prev`` not set to f by a forced beat
* lane 1 not forced
* a BIST run keeping the force
* a force of a pair outside the candidates acting
* a WEIGHT_WRITE with bit 16 set becoming a force
* a core reset keeping the force
* no FORCE_ON bit in the status word
* a forced infeasible pair not shown with its entry's offsets

For release 1.1.1 they were seen to fail on two more copies. A model that
drops a release of a pair outside the candidates, as release 1.1 did, fails
2 tests (the release with pair 12 at NPAIRS 13, and the NPAIRS 13 vectors).
A model that answers ID_READ with 0x105C5001 fails 5 tests. The model's
tests at NPAIRS 13 cover a force of a pair outside the candidates (a
no-operation, from off and while a force is on), a release with such a pair
field (pair 12, which ends the force) and a release with a candidate pair
(pair 0).

Testbench runs
~~~~~~~~~~~~~~

The patched testbench takes a comma-separated list of runs in ``+test=``.
``eco/level_force/design.json`` gives ``+test=packets,reset`` and
``+test=random,force_random`` and adds ``+test=force``, so that twelve runs
remain, as in release 1.0.1.

The released random vectors hold 112 packets of opcode 8, a no-operation in
release 1.0, and 63 of them have the enable bit set, so they would act in
release 1.1.1. The released vectors also expect 0x105C in the upper beat of
every ID_READ (4 in ``packets``, 121 in ``random``). The testbench therefore
plays every released vector run as release 1.1.1 answers it. It sends
opcode 8 as opcode 9, which is a no-operation in both releases, and expects
0x205C where the file holds the upper ID beat and while ``r_data`` holds it.
The model's tests replay the released files with the same two changes.
``force_random`` plays the release 1.1.1 random vectors, whose opcode-8
packets act. The release 1.1.1 testbench expects IDCODE 0x205C5001 through
the test access port and ID_READ.

The ``force`` run plays ``tests/cases/level_force/force.hex`` and then a
series of directed checks on the maps that a BIST run leaves. The testbench
predicts every output of these checks from the specification, not from the
model, at the NPAIRS of the vector file. The checks send forces of pairs 10,
6, 15, 14 and 11, which are infeasible in every bin of those maps. In every forced beat both lanes must
choose f, with the offsets of entry f, and the first sample after a release
must be scored against f.

.. list-table:: Directed checks of the ``force`` run
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Expected
   * - WEIGHT_WRITE with ``s_data[16]`` set (wA 0x13, wB 0x20)
     - A weight write: WEIGHT_READ gives 0x2013 and FORCE_ON reads 0
   * - Force set, moved and released in mid-traffic, with STATUS_READ and
       WEIGHT_READ right behind
     - Samples before each change chosen under the old state, samples after
       it under the new one, FORCE_ON following each change
   * - LEVEL_FORCE and WEIGHT_WRITE in consecutive beats, in both orders
     - Both act
   * - Force set and released from an idle pipeline, samples right behind
     - The first sample behind the set is forced, and the first behind the
       release is unforced
   * - Two forces in consecutive beats, a release, and a release with no force
       on
     - The second force holds, and the last release changes nothing
   * - Force of pair 12 from off, a force of pair 6, a force of pair 12, and
       a release with pair 12, each with a STATUS_READ behind
     - At NPAIRS 16 the forces of pair 12 act. Below it they change nothing
       (FORCE_ON 0, then pair 6 stays forced), and the release ends the force
   * - A force on at a BIST start, and a second force accepted three edges
       before the start edge
     - FORCE_ON 0 after the run, and 60 beats come out unforced
   * - Core reset in a forced stream with a force in flight, and a
       STATUS_READ in the first cycle after the reset
     - The read gives 0x0400, and the samples after the reset are unforced

In the four-state simulator the ``force`` run takes 43,771 ``clk`` edges
and checks 373 forced and 198 scored beats
(``build/level_force/bench-fourstate/force.log`` of ``make
level-force-bench-fourstate``, the same in the working tree and in run E5).

NPAIRS 13
~~~~~~~~~

At NPAIRS 16 every pair is a candidate, so the twelve sign-off runs cannot
reach a force or a release of a pair outside the candidates. ``make
level-force-npairs13``, part of ``make level-force-ci``, runs the patched RTL
at NPAIRS 13 in the four-state simulator. NPAIRS is a parameter of the
package, which the simulator cannot override from outside, so the target
copies the patched package into ``build/level_force/npairs13/`` with NPAIRS
13 and checks that the copy says so. ``rtl/`` and the patched copy stay at
16. The testbench, with ``+force_cases=level_force/npairs13``, plays two runs
from ``tests/cases/level_force/npairs13/``:

.. list-table:: Runs at NPAIRS 13
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Content
     - Result
   * - ``force``
     - ``force.hex`` (448 cycles, with 6 forces and 5 releases of pairs
       13, 3 and 12, which are not candidates at NPAIRS 13), then the
       directed checks at NPAIRS 13
     - 43,771 edges, 363 forced and 208 scored beats, 0 errors
   * - ``force_random``
     - ``random.hex`` (6,527 cycles, with 12 forces and 12 releases of
       pairs outside the candidates among 112 LEVEL_FORCE packets)
     - 6,531 edges, 2,750 output beats, 0 errors

Both runs take about 1 s. A run fails the target when its last line is not
``BENCH PASS`` or when it played no vectors made for NPAIRS 13. The target
was seen to fail three times:

.. list-table:: Runs at NPAIRS 13 that must fail
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First failing line
   * - Copy of the patched RTL whose decode drops a release of a pair
       outside the candidates, as release 1.1 did (``make
       level-force-npairs13 LF_NPAIRS13_RTL=``\ *copy*)
     - ``MISMATCH cycle 325 port r_data expected 000000 actual 001000``
       (FORCE_ON still 1 after the release with pair 13), then the
       directed checks fail from the release with pair 3
   * - Copy of ``tests/cases`` with bit 0 of the expected ``o_level_a`` of
       the first output beat of ``npairs13/force.hex`` inverted (``make
       level-force-npairs13 LF_NPAIRS13_CASES=``\ *copy*)
     - ``MISMATCH cycle 129 port o_level_a expected 000001 actual 000000``
   * - The target's ``force`` run with the patched package left at NPAIRS
       16, run by hand
     - ``MISMATCH cycle 276 port o_phase_a expected b52692 actual daf460``

The RTL copy of the first row passes the ``force`` run at NPAIRS 16, as it
must, since there every pair is a candidate.

Release identification
~~~~~~~~~~~~~~~~~~~~~~

``make level-force-views-check`` checks the views with the IDCODE of release
1.1.1 in two ways. ``scripts/write_test_port.py --check --release 1.1.1``
compares the views' ``scs_test_port.svf`` and ``scs_test_port.rst`` with the
files that the interface document and the patched package give, and the SVF
replay compares the IDCODE that the ECO's final netlist shifts out. Views
written with the IDCODE of release 1.0.1 fail the first of these on any
netlist, and the replay on a netlist of release 1.1.1.

In run E4 a copy of the views of release 1.1.1 was given the test-port files
of release 1.0.1 (``scripts/write_test_port.py`` without ``--release``) and
checked as release 1.1.1 by the recipe of ``make level-force-views-check``
without its layout prerequisite, on E4's final layout:

``make views-check VIEWS_DIR=``\ *copy* ``RESULTS_DIR=build/level_force/pnr
BUILD=``\ *scratch* ``TEST_PORT_ARGS="--package
build/level_force/src/rtl/scs_pkg.sv --tap build/level_force/src/rtl/scs_tap.sv
--release 1.1.1"``

Every session of ``check_views`` passed. The test-port check failed with

``write_test_port: .../scs_test_port.svf:19: 'SDR 32 TDI (00000000) TDO
(105C5001) MASK (FFFFFFFF);', expected 'SDR 32 TDI (00000000) TDO (205C5001)
MASK (FFFFFFFF);'``

and at line 44 of the description, and the replay failed with 4 errors,
because the netlist shifts out 0x205C5001. The base's views in
``build/views`` pass the same check as release 1.0.1. The script stops when
the package and the interface document disagree, such as the package of
release 1.0.1 with ``--release 1.1.1``.

The table below gathers the replays by netlist. Those on the synthesized
netlist of the patches and on the final netlist of release 1.1, which 1.1.1
replaces, were run with ``python3 scripts/svf_replay.py --svf`` *SVF*
``--netlist`` *netlist*.

.. list-table:: SVF replays by release
   :header-rows: 1
   :widths: 30 35 35

   * - Netlist
     - SVF of release 1.0.1
     - SVF of release 1.1.1
   * - Final netlist of run E4 (release 1.1.1,
       ``build/level_force/pnr/final.v``)
     - 4 errors, the first ``svf_replay: SVF line 19, TCK cycle 37: TDO 0,
       expected 1`` (the check of the copy above)
     - 0 errors, 295 TDO bits compared, the BIST run included (run E4)
   * - Synthesized netlist of the release 1.1.1 patches
       (``build/level_force/synth/scs.v``)
     - 4 errors, the first ``svf_replay: SVF line 19, TCK cycle 37: TDO 0,
       expected 1``
     - 0 errors, 295 TDO bits compared, the BIST run included
   * - Final netlist of run E1 (release 1.1, IDCODE 0x105C5001)
     - 0 errors (run E1)
     - 4 errors, the first ``svf_replay: SVF line 19, TCK cycle 37: TDO 1,
       expected 0``

The 4 errors are bits 28 and 29 of the IDCODE, in the read after reset and
in the read of code 0001.

Results
~~~~~~~

The run named 1.1.1 is ``make level-force-ci`` (3 min 26 s) with ``make
level-force-bench-fourstate`` on the release 1.1.1 patches. Run E5 is the
level-force part of ``make signoff`` on a clean clone of commit 9ece6d2, on
the ECO's layout of release 1.1.1. Its sign-off repeated the bench, coverage
and mutant checks with the counts of the run named 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Run
   * - Bench, the twelve runs
     - 16 of 16 items, 24.1 s of simulation (24.5 s in E5)
     - 1.1.1 and E5, sign-off ``bench``
   * - Bench at NPAIRS 13 (``make level-force-npairs13``)
     - 2 of 2 runs pass
     - 1.1.1
   * - Bench of release 1.1.1 on the released RTL, in the four-state
       simulator
     - 3 of 10 runs pass (``workload``, ``corners``, ``bist_fault``). The
       ``force`` run fails at ``MISMATCH cycle 132 port r_data expected
       001000 actual 000000``, and the other six at the IDCODE, the first
       of ``tap`` at ``IDCODE after tst_trst_n: read 105c5001, expected
       205c5001``
     - 1.1.1
   * - Coverage
     - 99.75% of lines (401 of 402), 99.49% of branches (197 of 198)
     - 1.1.1 and E5, sign-off ``coverage``
   * - Mutants over all modules
     - 30 of 30 caught
     - 1.1.1 and E5, sign-off ``mutants``
   * - Mutants in control logic
     - 19 of 20 caught
     - 1.1.1 and E5, sign-off ``mutants``
   * - Hand mutants of the force logic
     - 10 of 11 caught in release 1.1, and the release rule of release 1.1
       caught at NPAIRS 13
     - table below, and section NPAIRS 13
   * - Model tests (``make level-force-model``)
     - 35 of 35 pass
     - 1.1.1
   * - Equivalence of the patched synthesized netlist with the patched RTL
       (``make level-force-equiv``)
     - equivalent, in 8 s (6 s in E5)
     - 1.1.1 and E5
   * - Every bench run in the four-state simulator (``make
       level-force-bench-fourstate``)
     - 10 of 10 runs pass
     - 1.1.1 and E5
   * - Gate simulation, patched synthesized and ECO final netlists
     - 24 of 24 items
     - E5, sign-off ``gatesim``
   * - Equivalence of the ECO final netlist with the patched RTL (``make
       level-force-equiv-final``)
     - equivalent, in 7 s
     - E5
   * - Sign-off ``equiv`` and ``rtl``
     - pass
     - E5
   * - ``make level-force-fourstate``
     - pass
     - E5
   * - Chains of the ECO's final layout and netlist (``make
       level-force-scan``)
     - 16 chains of 701 to 703 shift cycles, 88 lockups, every chain
       flushed with 0 errors
     - E5
   * - Views of the ECO (``make level-force-views-check``)
     - every session passes, SVF replay with 295 TDO bits compared and 0
       errors
     - E4 and E5

The one uncovered line and branch are the ``default`` arm of the BIST
controller's state case in ``scs_mbist``, as in release 1.0. The surviving
control mutant is the lost core reset of ``u_mbist.pol``, as in release 1.0
(section Coverage and mutants). In the final netlist's proof the four
scan-enable lockup latches become buffers, as in ``make equiv-stitch``.

Each hand mutant is a copy of the release 1.1 patched RTL with one change,
run through ``force``, ``packets,reset``, ``random,force_random``,
``corners`` and ``bist``:

.. list-table:: Hand mutants of the force logic
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Runs that failed
   * - No BIST clear of the force state
     - ``force`` (status after the run read 0x1402, not 0x0402)
   * - No reset of the force state
     - ``force``
   * - Bit 16 not rewritten at decode
     - ``force``
   * - Force copied one stage early
     - ``force``, ``random,force_random``
   * - Force written by every WEIGHT_WRITE
     - ``force``, ``packets,reset``, ``random,force_random``, ``corners``
   * - Weights written by every LEVEL_FORCE
     - ``force``, ``packets,reset``, ``random,force_random``
   * - Status bit 12 stuck at 0
     - ``force``, ``random,force_random``
   * - Prior pair not forced
     - ``force``, ``random,force_random``
   * - Bit 0 of the pair stuck at 0
     - ``force``, ``random,force_random``
   * - Enable read from bit 5
     - ``force``, ``packets,reset``, ``random,force_random``
   * - BIST clear removed from the S17 and S18 copies
     - none

No port can show the last change. The force register is held clear from the
edge after the start, so the copies clear one and two edges later, the
samples in flight are dropped, and ``c_prev`` is held at 0 for the whole
run.

1.2 GHz speed grade (release 2.0)
---------------------------------

The speed grade's RTL, model and testbench are those of the level force
with the patches of ``scs_1200/``, which ``make fast-src`` applies to a copy
in ``build/scs_1200/src/``, and ``scs_1200/design.json`` describes that copy
to sign-off. The RTL patch takes the force out of the selection loop (S18
loads the forced pair), gives the input stage plain load enables, and sets
the IDCODE to 0x305C5001. None of the three changes what the ports show but
the IDCODE, so the locked vectors and the locked bench serve, run at
``+period_ns=0.83333``. The testbench patch makes two more changes:

* The level-force vectors answer ID_READ with 0x205C in the upper beat.
  The bench rewrites those answers to the part's version, as it already
  rewrites the release 1.0 vectors'. The model's tests do the same.
* In ``reset_alone`` the bench starts TCK after power-up. Its clock process
  then toggled at the next 10 ns step, which at 833 ps was a falling-edge
  slot, so TCK ran 10 ns off the grid that the bench's own expectations
  assume, and positions 4 to 14 of the status transfer failed. The same
  runs fail on release 1.1.4's RTL at 833.3 ps and pass at 888.9 ps. The patch restarts
  TCK only on its grid, and ``reset_alone`` and ``reset_both`` then pass in
  both halves at both periods.

Sign-off's bench, coverage, mutant and gate-simulation checks ran on these
sources in run D2 (*1.2 GHz speed grade runs*): every run of the list
passes, 99.75% of lines and 99.5% of branches are covered, 30 of 30 mutants
and 19 of 20 control mutants are caught, and the survivor is the one of
``scs`` (``u_mbist.pol``'s reset). ``make fast-model``, ``make
fast-bench-fourstate`` and ``make fast-npairs13`` pass. The synthesized and
the final netlists are equivalent to the patched RTL, and the four-state
check finds no unknown control output.

What is not verified here
-------------------------

* The real SRAM's read data during a write and its timing: the macro has a
  typical-only abstract view, and every figure that rests on it is an
  estimate.
* Resets at other phases of the two clocks: the sweeps place the resets in
  every cycle of each transfer at the testbench's phase of ``clk`` and TCK,
  and a test reset alone once in each TCK cycle of the status transfer.
  Metastability is not modelled. Where a ``clk`` edge falls exactly on a TCK
  edge either order is accepted, and elsewhere the synchronizers act as the
  interface specification states.
* Scan capture patterns (ATPG): the flush proves the chains shift, not the
  fault coverage of capture.
* The RTL at NPAIRS 14 and 15, and at NPAIRS 13 in any run but ``force`` and
  ``force_random``. Gate simulation, coverage and mutants run at NPAIRS 16
  only.
* The BIST clear of the force state's S17 and S18 copies, which no port
  shows (section Level force (release 1.1)).
