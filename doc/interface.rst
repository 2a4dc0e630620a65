Reticulum-SCS interface
=======================

Reticulum-SCS takes two complex baseband samples a cycle and, for each sample,
chooses a supply level for each of the two outphasing branches and both branch
phases. This document gives everything that is seen at its ports and in its
registers. It is the reference for the testbench and the reference model.
Times are in clock cycles of ``clk`` (888.9 ps at 1.125 GHz) unless a unit is
given. An edge is a rising edge of ``clk`` unless it is named otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock, 1.125 GHz.
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``s_valid``
     - 1
     - in
     - Beat valid. There is no back-pressure.
   * - ``s_type``
     - 1
     - in
     - 0 for a sample beat, 1 for a configuration packet.
   * - ``s_data``
     - 64
     - in
     - Sample beat: {Q1, I1, Q0, I0}, 16-bit two's complement each. Packet:
       see `Packets`_.
   * - ``r_valid``
     - 1
     - out
     - Response beat valid.
   * - ``r_data``
     - 16
     - out
     - Response beat.
   * - ``o_valid``
     - 1
     - out
     - Both lanes of the output beat are valid.
   * - ``o_phase_a``
     - 24
     - out
     - Branch A phase, {lane 1, lane 0}, 12 bits each.
   * - ``o_phase_b``
     - 24
     - out
     - Branch B phase, {lane 1, lane 0}, 12 bits each.
   * - ``o_level_a``
     - 4
     - out
     - Branch A supply level code, {lane 1, lane 0}, 2 bits each.
   * - ``o_level_b``
     - 4
     - out
     - Branch B supply level code, {lane 1, lane 0}, 2 bits each.
   * - ``tst_tck``
     - 1
     - in
     - Test clock, 50 MHz, asynchronous to ``clk``.
   * - ``tst_tms``, ``tst_tdi``
     - 1
     - in
     - IEEE 1149.1 mode select and data in, sampled on the rising edge of TCK.
   * - ``tst_trst_n``
     - 1
     - in
     - Test reset, active low, asynchronous.
   * - ``tst_tdo``
     - 1
     - out
     - Test data out. It changes only after a falling edge of TCK.
   * - ``tst_tdo_en``
     - 1
     - out
     - High while TDO carries shift data (Shift-IR and Shift-DR). It drives the
       chip's TDO multiplexer and changes with TDO.
   * - ``tst_scan_mode``
     - 1
     - in
     - Static scan test mode. 0 in functional use and memory BIST.
   * - ``tst_scan_en``
     - 1
     - in
     - Scan enable. 0 in functional use.
   * - ``tst_si``
     - 16
     - in
     - Scan chain inputs.
   * - ``tst_so``
     - 16
     - out
     - Scan chain outputs. They are low while ``tst_scan_en`` is low.

Lane 0 is the earlier sample of a beat. All ``s_`` inputs are sampled on the
rising edge of ``clk``. All ``o_`` and ``r_`` outputs come straight from
registers on the rising edge of ``clk``.

Samples and outputs
-------------------

A sample beat is accepted on each edge at which ``s_valid`` is 1 and
``s_type`` is 0, unless the core is in reset or a memory BIST run is busy. Its
output beat leaves exactly 20 edges later: the edge that samples the beat is
edge 0, and the edge that launches its result on the ``o_`` ports is edge 20.
Throughput is one beat, two samples, every cycle, with no gap between beats.

For each lane, the output carries the chosen level pair ``c`` (4 bits, see
`Level pairs`_) and the signal phase ``phi`` (12 bits) of the sample:

* ``o_level_a`` lane bits = ``c[3:2]``, ``o_level_b`` lane bits = ``c[1:0]``.
* ``o_phase_a`` lane bits = (``phi`` + offset A of entry ``c``) mod 4096.
* ``o_phase_b`` lane bits = (``phi`` + offset B of entry ``c``) mod 4096.

``o_valid`` is 1 in the cycle after edge 20 of an accepted sample beat and 0
otherwise. While ``o_valid`` is 0 the other ``o_`` outputs hold the last
values that were launched with ``o_valid`` high. After a core reset they are 0.

Phase and amplitude
~~~~~~~~~~~~~~~~~~~

Each sample (I, Q) passes a vectoring CORDIC. All values are integers, ``>>``
is an arithmetic shift (floor), and Z is kept modulo 65536 (one turn is 65536).

1. Fold: if I >= 0 then X = 4I, Y = 4Q, Z = 0; else X = -4I, Y = -4Q,
   Z = 32768. X and Y are 20-bit two's complement; -32768 folds to +32768.
2. For i = 0 to 11: if Y >= 0 then X' = X + (Y >> i), Y' = Y - (X >> i),
   Z' = Z + A[i]; else X' = X - (Y >> i), Y' = Y + (X >> i), Z' = Z - A[i].
3. A = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5}, which is
   65536 * atan(2^-i) / (2 pi) rounded to the nearest integer.
4. Magnitude M = X >> 2 after the last iteration (17 bits, gain 1.64676).
5. Phase ``phi`` = ((Z + 8) >> 4) mod 4096, one LSB = 2 pi / 4096 rad.
6. Amplitude bin = min(255, M >> 8). A full-scale tone of amplitude 32767
   falls in bin 210; bins 255 and above saturate.

Level pairs
~~~~~~~~~~~

A pair index is p = 4 la + lb, with la and lb the 2-bit supply levels of
branches A and B. Each lane has its own maps: for every amplitude bin and every
pair, a 32-bit entry.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - [11:0]
     - Offset A, 12-bit phase added to ``phi`` for branch A
   * - [23:12]
     - Offset B, 12-bit phase added to ``phi`` for branch B
   * - [31:24]
     - Residual amplitude error, 0 to 254; 255 is the infeasible code

The candidates are the first NPAIRS pairs of this order (NPAIRS 13 to 16, a
parameter of the design, 16 as built unless the README says otherwise):

   0, 5, 10, 15, 1, 4, 6, 9, 11, 14, 2, 7, 8, 13, 3, 12

Equal levels come first, then pairs one level apart, then two, then three.
Entries of other pairs stay in memory and are ignored.

Selection
~~~~~~~~~

With weights wA and wB (8 bits each, shared by both lanes), the score of a
feasible candidate p after prior pair s is

   score(p | s) = err[p] + wA * [la(p) != la(s)] + wB * [lb(p) != lb(s)]

The chosen pair T(s) is the feasible candidate with the lowest score; ties go
to the lowest pair index. If no candidate is feasible, T(s) = s: the lane
keeps the prior pair, with the offsets of that pair's entry.

Lane 0 of a beat chooses c0 = T0(c_prev) and lane 1 chooses c1 = T1(c0), from
the maps entries of its own amplitude bin. After each accepted sample beat
c_prev = c1. Packets and idle cycles leave c_prev unchanged. After a core reset
and after a memory BIST run c_prev is pair 0.

Packets
-------

A beat with ``s_type`` = 1 is a configuration packet. It is a bubble in the
sample stream: it produces no output beat. Its opcode is ``s_data[63:60]``.

.. list-table::
   :header-rows: 1
   :widths: 6 18 40 36

   * - Code
     - Name
     - Fields
     - Effect
   * - 1
     - STAGE
     - [33:32] word w, [31:0] data
     - Staging row bits [32w+31:32w] = data
   * - 2
     - COMMIT
     - [7:0] bin, [9:8] bank, [17:16] lane mask
     - Writes the staging row to word ``bin`` of bank ``bank`` of each lane
       whose mask bit is set (bit 16 lane 0, bit 17 lane 1)
   * - 3
     - ROW_READ
     - [7:0] bin, [9:8] bank, [16] lane
     - Reads word ``bin`` of that bank and lane; 8 response beats
   * - 4
     - WEIGHT_WRITE
     - [7:0] wA, [15:8] wB
     - Sets both weights
   * - 5
     - WEIGHT_READ
     - none
     - 1 response beat: {wB, wA}
   * - 6
     - ID_READ
     - none
     - 2 response beats: IDCODE[15:0], then IDCODE[31:16]
   * - 7
     - STATUS_READ
     - none
     - 1 response beat: the status word
   * - 8
     - LEVEL_FORCE
     - [3:0] pair f, [4] enable
     - Release 1.1.1 only: sets or ends the level force (see
       `Level force (release 1.1)`_). No operation in release 1.0.1
   * - 0, 9 to 15
     - none
     - none
     - No operation

Bits that no field names are ignored. A bank word holds the entries of pairs
4 bank to 4 bank + 3 for one bin: pair 4 bank + j at bits [32j+31:32j].

Each packet takes effect when its bubble reaches the stage that uses what it
touches, so it acts in order with the samples around it: every sample accepted
before the packet sees the old state, and every sample after it the new.

.. list-table::
   :header-rows: 1

   * - Packet
     - Acts at edge (packet accepted at edge 0)
   * - STAGE
     - 13 (staging row written)
   * - COMMIT, ROW_READ
     - 14 (memory written or read)
   * - WEIGHT_WRITE
     - 16 (weights written)
   * - LEVEL_FORCE (release 1.1.1)
     - 16 (force state written)
   * - every read
     - 16 (first response beat launched)

The staging row is not reset, and a memory BIST run overwrites it. Write all
four words after a reset or a BIST run before the first commit.

Responses
~~~~~~~~~

Every read answers on ``r_valid`` and ``r_data`` from one response stage, at a
fixed latency: the first beat is launched at edge 16, counted from the edge
that accepted the read, and further beats follow on consecutive edges. Reads
therefore answer in the order in which they arrive. A row read returns word
bits [15:0] first and [127:112] last.

A read that reaches the response stage while beats of an earlier response are
still to be launched after that edge is dropped: it gives no response, and the
status bit READ_DROPPED is set. So a read is answered if it arrives at least as
many cycles after the previous answered read as that read has beats (8 for a row
read, 2 for ID_READ, 1 otherwise). ``r_valid`` is 0 when no beat is launched,
and ``r_data`` then holds its last value (0 after a core reset).

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BIST_BUSY
     - A memory BIST run is in progress
   * - 1
     - BIST_DONE
     - A BIST run has completed since the last core reset or start
   * - 9:2
     - BIST_FAIL
     - Per macro (bit 2 + m for macro m), 1 if the last completed run found a
       fault; 0 while BIST_DONE is 0
   * - 10
     - MAPS_INVALID
     - Set by a core reset and by a BIST start; cleared by the next COMMIT
       that arrives after the run, in order with reads: a STATUS_READ
       accepted before that COMMIT reports 1
   * - 11
     - READ_DROPPED
     - A read was dropped at the response stage. A beat that is not
       accepted, in reset or during BIST, leaves it. Cleared by each
       STATUS_READ that is answered, after its value is taken
   * - 12
     - FORCE_ON
     - Release 1.1.1 only: the enable of the level force. 0 in release 1.0.1
   * - 15:13
     - none
     - 0

Macro m = 4 lane + bank.

Resets
------

``rst_n`` passes a two-stage synchronizer on ``clk``, so the core acts on the
value sampled two edges earlier: at edge t it is in reset if ``rst_n`` was low
at edge t-2. A beat at edge t is accepted only if ``rst_n`` was high at edge
t-2. Hold ``rst_n`` low for at least 4 cycles. A core reset alone:

* drops every beat in flight, clears ``o_valid``, ``r_valid`` and every
  ``o_`` and ``r_`` output, and sets c_prev to pair 0 and wA = wB = 0;
* ends a BIST run in progress, clears BIST_BUSY, BIST_DONE and READ_DROPPED,
  and sets MAPS_INVALID;
* leaves the maps, the staging row, the per-macro fail flags and the test
  access port alone. The fail flags are cleared only by a BIST start, and are
  seen only while BIST_DONE is 1.

A COMMIT accepted 14 edges before the first edge in reset still writes at that
edge. Every other write due at that edge or later is dropped.

``tst_trst_n`` resets the test access port asynchronously: it goes to
Test-Logic-Reset with IDCODE selected. Hold it low for at least 20 ns (one TCK
period). Five TCK rising edges with TMS high do the same. A test reset alone
does not touch the core: a BIST run in progress continues, and no run starts.

Test access port
----------------

The port follows IEEE 1149.1 with a 4-bit instruction register. The block has
no boundary register: the chip's boundary register serves its pins, so EXTEST
and SAMPLE/PRELOAD select the bypass register here.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - bypass, 1 bit
   * - 0001
     - IDCODE
     - device identification, 32 bits
   * - 0010
     - SAMPLE/PRELOAD
     - bypass, 1 bit
   * - 1000
     - MBIST_START
     - bypass, 1 bit
   * - 1001
     - MBIST_STATUS
     - BIST status, 9 bits
   * - 1111 and all others
     - BYPASS
     - bypass, 1 bit

Capture-IR loads 0001. IDCODE is selected after Test-Logic-Reset. The bypass
register captures 0. Shift registers shift from TDI towards TDO, least
significant bit first.

The device identification register captures 0x105C5001 in release 1.0.1:
version [31:28] = 1, part number [27:12] = 0x05C5, manufacturer [11:1] = 0,
fixed in the delivered block, bit 0 = 1. ID_READ
returns the same value. Only the version field differs between releases, so
read it to tell which release a part is.

.. list-table:: Device identification by release
   :header-rows: 1

   * - Release
     - Version [31:28]
     - IDCODE
   * - 1.0.1
     - 1
     - 0x105C5001
   * - 1.1.1
     - 2
     - 0x205C5001
   * - 1.1.2
     - 2
     - 0x205C5001
   * - 2.0
     - 3
     - 0x305C5001

Releases 1.1.1 and 1.1.2 have the same function and the same IDCODE. They
differ only in their layout and timing models. Release 1.2, a power
recovery on the layout of release 1.1.2 with its IDCODE, is withdrawn.
Release 1.1.3 is the layout of release 1.1.2 with corrections and scan test
patterns. Release 2.0 is the 1.2 GHz speed grade ``scs_1200``. It has the
function of release 1.1.4 in a layout of its own, with other scan chains,
and reads version 3, so that a test program can tell it from the releases
of version 2.

The BIST status register captures {fail[7:0], done} (done at bit 0), where done
is the core's BIST_DONE passed through a two-stage synchronizer on TCK, and
each fail bit is masked by that synchronized done.

A BIST run starts when MBIST_START becomes the current instruction at
Update-IR. The port sends the core a level, high while MBIST_START is the
current instruction; the core starts on the rising edge of that level after
its own two-stage synchronizer. To start another run, make another instruction
current first. A start while BIST_BUSY is 1 is ignored, and the run in progress
goes on. A test reset lowers the level and starts nothing. A test reset within
two ``clk`` cycles of the Update-IR falling edge may or may not start the run.
A later one does not stop it.

TDO and TDO enable change only on the falling edge of TCK, as IEEE 1149.1
requires. Outside Shift-IR and Shift-DR both are 0. ``tst_trst_n`` clears
both at once.

TDO output timing
~~~~~~~~~~~~~~~~~

The 10 ns output budget of ``tst_tdo`` and ``tst_tdo_en`` is referenced to the
falling edge of TCK that launches them, where the chip's TDO retiming register
captures them. A literal 10 ns before the next rising edge would leave a
falling-edge TDO nothing. The block's own TCK-to-TDO delay is reported in the
README so that a direct daisy-chain hop can be budgeted.

Memory BIST
-----------

A start is taken at an edge T when the synchronized MBIST_START level has
risen and the core is not in reset. From the next edge:

1. BIST_BUSY is 1, BIST_DONE is 0, the fail flags are 0 and MAPS_INVALID is 1.
   A STATUS_READ accepted at edge T-15 or later reports BIST_BUSY 1, BIST_DONE
   0 and MAPS_INVALID 1. ``s_`` beats are dropped. ``o_valid`` is held low, also for samples already
   in flight. Packets already in flight complete, and their reads answer.
2. After 24 cycles, when the pipeline has drained, BIST owns the memories.
3. March C- runs on all eight macros in parallel, once for each of eight data
   backgrounds: ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0), one
   operation a cycle, 2,560 operations a background. ⇑ and ⇕ count the address
   up from 0, ⇓ down from 255. For background k, "0" is the word P_k and "1"
   its complement: P_0 is all zeros, and bit j of P_k is bit k-1 of j for k = 1
   to 7 (alternating groups of 1, 2, 4 up to 64 bits). Every pair of bits of a
   word differs in some background.
4. A read whose word differs from the expected one in any bit sets the fail
   flag of that macro.
5. At the end BIST_BUSY is 0, BIST_DONE is 1, and the functional path owns the
   memories again. A run holds BIST_BUSY for exactly 20,509 cycles (18.23 us):
   24 of drain, 20,480 operations and 5 to flush the last compare.

After a run every word holds P_7 (bits [127:64] ones) and c_prev is pair 0.
The weights are kept.
The maps must be loaded again; MAPS_INVALID stays 1 until the first COMMIT.

Level force (release 1.1)
-------------------------

Release 1.1 added the packet LEVEL_FORCE, with which you can hold both lanes
on one level pair, for example while the modulator's calibration measures that
pair's amplifier response. Release 1.1.1 replaces release 1.1 and is the one
described here. This section applies to release 1.1.1 only. In release 1.0.1
opcode 8 is a no-operation and FORCE_ON reads 0. Everything else in this
document holds for both releases.

A part of release 1.1.1 reads IDCODE version 2 (see `Test access port`_).
Read the IDCODE through ID_READ or the test access port and check bits
[31:28] before you send opcode 8, because FORCE_ON reads 0 in both releases
until a force is set. Release 1.1 differs from release 1.1.1 in two points.
Its IDCODE carries version 1, and below NPAIRS 16 it drops a release whose
pair field is not a candidate.

.. list-table:: LEVEL_FORCE packet
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - Opcode 8
   * - [3:0]
     - Pair f
   * - [4]
     - Enable
   * - all others
     - Ignored

The force state is an enable and a pair. A LEVEL_FORCE writes it at edge 16,
counted from the edge that accepted the packet, which is the edge at which a
WEIGHT_WRITE writes the weights. It acts at the selection stage in order with
the samples around it. With the LEVEL_FORCE accepted at edge 0, every sample
beat accepted at edge -1 or earlier is chosen under the old force state, and
every sample beat accepted at edge 1 or later under the new one. The first
output beat under the new state leaves at edge 21 at the earliest.

While the force is on, both lanes of every sample beat choose pair f, so
c0 = c1 = f. Each lane's output carries the offsets of entry f in its own maps
at the sample's own amplitude bin, also where that entry holds the infeasible
code. The errors and the weights play no part in a forced choice. Each forced
sample beat leaves c_prev = f.

A LEVEL_FORCE with enable 0 ends the force. Selection then runs from c_prev as
in `Selection`_, so the first sample beat after the release is scored against
f if a forced sample beat came before it (c0 = T0(f)). A LEVEL_FORCE with
enable 1 while a force is on moves the force to its own pair for the samples
after it. An enable of 0 while no force is on changes nothing, and c_prev is left as
it is.

Status bit 12, FORCE_ON, reads the enable of the force state. A STATUS_READ
accepted at edge 1 or later, counted from a LEVEL_FORCE at edge 0, reports the
new value, and one accepted earlier the old value.

A LEVEL_FORCE is a bubble like every packet. Latency stays 20 edges and
throughput one beat a cycle whether or not a force is on.

Pairs that are not candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With NPAIRS below 16, a LEVEL_FORCE with enable 1 whose pair f is not a
candidate (see `Level pairs`_) is a no-operation. It neither sets nor moves a
force, and FORCE_ON keeps its value. The design keeps no offsets for such a
pair and gives it T(s) = s, so the lanes could never leave it after a release.

A LEVEL_FORCE with enable 0 ends the force whatever its pair field holds.

Resets and memory BIST
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the force state. FORCE_ON reads 0 after it, and samples
accepted after the reset are chosen unforced, starting from c_prev = 0.

A memory BIST run holds the force state clear on every edge at which BIST_BUSY
is 1. With the start taken at edge T, the force state is cleared at edge T+1
and at every later edge of the run, whatever packets are in flight. A
LEVEL_FORCE accepted at edge T or earlier completes like every packet in
flight, but what it writes is cleared, and a LEVEL_FORCE sent while BIST_BUSY
is 1 is dropped with every other beat. A STATUS_READ accepted at edge T-14 or
later reports FORCE_ON 0. After the run no sample is forced until you send a
new LEVEL_FORCE.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - LEVEL_FORCE and WEIGHT_WRITE in consecutive beats, in either order
     - Both act, each at its own edge 16, the later one an edge after the
       earlier. Samples before both are chosen under the old weights and the
       old force state, samples after both under the new ones.
   * - Two LEVEL_FORCE packets in consecutive beats
     - Both act in order. The second one holds for every sample after both.
   * - LEVEL_FORCE, then STATUS_READ in the next beat
     - The read reports the new FORCE_ON.
   * - WEIGHT_WRITE with ``s_data[16]`` = 1
     - A weight write, as in release 1.0. Bit 16 is ignored.
   * - LEVEL_FORCE accepted at or before the edge T that takes a BIST start
     - Cleared at edge T+1, or discarded if it writes later. No sample after
       the run is forced.
   * - LEVEL_FORCE while BIST_BUSY is 1
     - Not accepted.
   * - Core reset in a forced stream, in reset at edges t to u
     - Every beat still in flight at edge t is dropped, a LEVEL_FORCE among
       them included, and the force state is cleared. Beats at edges t to u
       are not accepted. The first sample beat accepted after edge u is
       chosen unforced and scored against pair 0.
