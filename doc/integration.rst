Reticulum-SCS integration notes
===============================

Reticulum-SCS is one flat block, ``scs``, of 218.376 x 157.140 um. This
document gives what you need to place it in the chip: its supply feed and the
power it draws, and the timing of its test access port as seen from the chip.
Positions are in um from the block's lower left corner, in the orientation
R0.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are block
pins on M9. M8 and M9 carry them as a mesh of 2.0 um straps, 6.25 um apart for
each net, with the nets alternating. Each net covers 31 to 33% of each layer.
M8 runs east to west and M9 north to south. Below the mesh, thin M7 straps on
free M7 tracks join M8 to the M5 and M6 straps. These cross the SRAMs too,
feed their M4 supply stripes, and feed the M1 and M2 rails of the rows.

Bump assumptions
~~~~~~~~~~~~~~~~

The block is fed from bumps directly above it. Its static IR drop was judged
with the following bump map, which you must reproduce at the chip or judge
again:

* bumps on a 50 um pitch in both directions, 16 um square pads;
* the grid centred on the block: columns at x = 9.188, 59.188, 109.188,
  159.188 and 209.188, rows at y = 28.570, 78.570 and 128.570, so that every
  pad lies inside the block;
* ``VDD`` and ``VSS`` alternating in a checkerboard, with ``VDD`` at the
  south-west bump.

.. list-table:: Bump map
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 9.188
     - 59.188
     - 109.188
     - 159.188
     - 209.188
   * - 128.570
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 78.570
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 28.570
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

This gives 8 ``VDD`` and 7 ``VSS`` bumps. A pad covers the M9 straps of its
own net beneath it: two ``VDD`` straps under each ``VDD`` pad and three
``VSS`` straps under each ``VSS`` pad, since the straps do not stand
symmetrically about the bumps. The sign-off configuration holds each such
strap as a row of 2 um feed points along its centre line over the pad's
16 um, 128 points for ``VDD`` and 168 for ``VSS``. ``make bumps`` prints
these points from the routed layout. If your bump grid lands elsewhere on the
block, give the centre of its south-west bump, a ``VDD`` bump, as in
``make bumps BUMP_ARGS="--first 30.0 20.0"``. Then replace the points in the
configuration's ``[power]`` table and judge the drop again.

Measured power
~~~~~~~~~~~~~~

Power was measured by sign-off's power check (``--only power,ir``) on the
routed layout, with the activity of the testbench's workload run simulated on
the final netlist. The workload is the peak one: a full-scale 400 MHz
multicarrier signal, a zero switching penalty and every map read each cycle.
The activity is taken over the run's throughput window (4,580 to 8,198 ns,
3,618 ns), where the pipeline streams two samples a cycle. The configuration
load before it draws less: over the whole run, an earlier routed layout read
62.5 mW. Figures are at the typical corner (0.70 V, 25 C), at 1.125 GHz, and
count 2.0 mW more than Liberty for each SRAM, so that each counts 5 mW as the
requirements ask.

.. list-table:: Power at the workload
   :header-rows: 1
   :widths: 40 20

   * - Part
     - mW
   * - Internal
     - 46.38
   * - Switching
     - 14.64
   * - Leakage
     - 1.05
   * - Added for the SRAMs (8 x 2.0)
     - 16.00
   * - Total
     - 78.07
   * - of which clock network
     - 7.03
   * - of which flip-flops and latches
     - 19.72
   * - of which combinational logic
     - 9.85
   * - of which SRAMs
     - 41.47

The total is 2.39 W/mm2 over the core of 214.056 x 152.820 um. The plan had
estimated about 106 mW. The difference is in the logic: the SRAMs come to
41.5 mW against 40 mW planned.

.. list-table:: Power of each SRAM
   :header-rows: 1
   :widths: 40 15 15 15

   * - Instance
     - Liberty, mW
     - Counted, mW
     - Plan, mW
   * - ``u_maps.g_chan[0].u_ram.u_mem``
     - 3.188
     - 5.188
     - 5.0
   * - ``u_maps.g_chan[1].u_ram.u_mem``
     - 3.190
     - 5.190
     - 5.0
   * - ``u_maps.g_chan[2].u_ram.u_mem``
     - 3.184
     - 5.184
     - 5.0
   * - ``u_maps.g_chan[3].u_ram.u_mem``
     - 3.176
     - 5.176
     - 5.0
   * - ``u_maps.g_chan[4].u_ram.u_mem``
     - 3.180
     - 5.180
     - 5.0
   * - ``u_maps.g_chan[5].u_ram.u_mem``
     - 3.182
     - 5.182
     - 5.0
   * - ``u_maps.g_chan[6].u_ram.u_mem``
     - 3.184
     - 5.184
     - 5.0
   * - ``u_maps.g_chan[7].u_ram.u_mem``
     - 3.187
     - 5.187
     - 5.0

Of each SRAM's Liberty power, 3.026 mW is internal (clock and access
energy), 0.021 to 0.035 mW is the switching of its pins and 0.129 mW is
leakage. Each counts 3.5 to 3.8% more than the 5 mW plan. The SRAM views are
abstract, so these figures and the drop below are estimates.

Static IR drop
~~~~~~~~~~~~~~

The drop was judged by sign-off's ir check at the power above, with the
supplies held ideal at the feed points. The specification's limit is 3% of
the supply at 1.25 times the peak workload's power. Static drop is linear in
the current, so this is 2.4% at the workload's power.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1
   :widths: 10 12 12 12 12 42

   * - Net
     - Drop, mV
     - Drop, %
     - Drop at 1.25 x, %
     - Limit, %
     - Worst place
   * - ``VDD``
     - 8.73
     - 1.25
     - 1.56
     - 2.4
     - (69.1, 139.1), clock branch buffer in the channel of the second SRAM
       pair
   * - ``VSS``
     - 8.11
     - 1.16
     - 1.45
     - 2.4
     - (145.2, 62.6), clock leaf buffer in the logic below the SRAMs

Cell pins under a bump see about 1.6 mV on either net; that is the drop down
the via stacks and rails. The median pin sees 4.7 mV on ``VDD`` and 3.4 mV on
``VSS``. The largest drop is in the 15 um channels between the SRAMs of a
pair, where the rows are short and the flip-flops at the SRAM pins are dense.
The SRAM supply pins see at most 6.3 mV on ``VDD`` and 4.8 mV on ``VSS``.

These figures are the block's own. The drop of the chip's package, bumps and
redistribution comes on top of them, so the chip must share out the 3% with
the block's 1.56% (at 1.25 times) in mind.

Test access port timing
-----------------------

``tst_tdo`` and ``tst_tdo_en`` are launched by flip-flops on the falling edge
of ``tst_tck``, as IEEE 1149.1 requires, and reach the pins through one
inverter and a port buffer. The interface document (*Reticulum-SCS
interface*, section TDO output timing) references their 10 ns output budget
to that falling edge, where the chip's TDO retiming register captures them.
A literal 10 ns before the next rising edge would leave a falling-edge TDO no
time at all.

The block's own delay from the falling edge of ``tst_tck`` at its pin to
``tst_tdo`` and ``tst_tdo_en`` at their pins is given below. It was measured
by ``make tdo`` on the routed layout with extracted parasitics and the
propagated ``tst_tck`` tree, a BUFx2 driving ``tst_tck``, 4 fF on each output
and the specification's 5% OCV (max paths late, min paths early), one corner
per session.

.. list-table:: TCK-to-TDO delay
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - Corner
     - ``tst_tdo`` min, ps
     - ``tst_tdo`` max, ps
     - ``tst_tdo_en`` min, ps
     - ``tst_tdo_en`` max, ps
   * - SS, 0.63 V, 100 C
     - 200.3
     - 237.2
     - 205.2
     - 244.1
   * - FF, 0.77 V, 0 C
     - 100.8
     - 117.2
     - 102.8
     - 119.7

Of the SS maximum on ``tst_tdo``, 90 ps is the ``tst_tck`` input and tree,
85 ps the flip-flop's clock-to-output and 62 ps the inverter and the port
buffer.

If you retime TDO in the chip, the budget above holds and the block uses at
most 0.25 ns of it. If you chain the block's TDO directly into the next
device's TDI, that device samples on the next rising edge of TCK, half a
period (10 ns at 50 MHz) after the launching edge. Budget the chip's wire,
the next device's setup and the TCK skew between the two devices against
10 ns less 0.25 ns. For hold at that device, count on no less than 0.10 ns.
