# Reticulum-SCS sign-off configuration of the level-force ECO

include = "signoff/scs.limits.toml"
name = "scs_level_force"
design = "eco/level_force/design.json"

# The patched RTL resynthesized, and the base's routed database with the
# patch's cones copied in
[files]
synth = "build/level_force/synth/scs.v"
def = "build/level_force/pnr/final.def"
gds = "build/level_force/pnr/final.gds"

# Frozen against the base's signed-off layout
# The comparison reads DEF, and the base's routed DEF before fill equals its
# final DEF on every kept item, so the final one stands as the start. Every
# except entry is a gate that the changed cones leave without loads (removed)
# a new flip-flop on clk (a new sink of the tree) or one of the two leaf
# buffers that lane0 and the middle branch gain, as the ECO stage lists them in
# level_force_frozen.toml for this base, the layout of release 2.0.1. The
# four lockups are new sinks too, added where the select stage's copies join
# a chain from another branch.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The grid alone uses V7 and above, since signals route on M2 to M7
layers = ["V7", "M8", "V8", "M9"]
reason = "functional ECO: the level force of release 1.1.2 is copied into the routed base as new cones and 15 flip-flops; the dead gates of the old cones go, and the new flip-flops and lockups hang on leaves of the clock tree that clock no lockup, synchronizer, port-fed or hold-critical register of the base, with load and slew headroom, here on one new leaf buffer in lane0 and one in the middle branch"
except = [
  # gates left without loads by the changed cones
  "u_cfg._0486_",
  "u_cfg._0517_",
  "u_cfg._0791_",
  "u_in._1217_",
  "u_in._1220_",
  "u_in._1221_",
  "u_in._1805_",
  "u_select._1695_",
  "u_select._1696_",
  "u_select._1697_",
  "u_select._1698_",
  "u_select._1700_",
  "u_select._1701_",
  "u_select._1702_",
  "u_select._1703_",
  "u_select._1705_",
  "u_select._1707_",
  "u_select._1708_",
  "u_select._1709_",
  "u_select._1710_",
  "u_select._1711_",
  "u_select._1712_",
  "u_select._1713_",
  "u_select._1714_",
  "u_select._1715_",
  "u_select._1716_",
  "u_select._1717_",
  "u_select._1718_",
  "u_select._1719_",
  "u_select._1720_",
  "u_select._1721_",
  "u_select._1722_",
  "u_select._1723_",
  "u_select._1724_",
  "u_select._1726_",
  "u_select._1727_",
  "u_select._1728_",
  "u_select._1729_",
  "u_select._1730_",
  "u_select._1731_",
  "u_select._1732_",
  "u_select._1733_",
  "u_select._1734_",
  "u_select._1735_",
  "u_select._1736_",
  "u_select._1737_",
  "u_select._1738_",
  "u_select._1739_",
  "u_select._1740_",
  "u_select._1741_",
  "u_tap._257_",
  "u_tap._260_",
  "rebuffer4271",
  "rebuffer4293",
  "rebuffer4301",
  "remap5092",
  "remap6289",
  "remap6290",
  # leaf buffers added where no leaf of the branch may take the new sinks:
  # lane0's near leaves clock registers with little hold, and the middle
  # branch's two clock the synchronizers and four base lockups
  "clkbuf_leaf_eco_lane0",
  "clkbuf_leaf_eco_middle",
  # new flip-flops on clk and lockup latches, each on a leaf of its region's branch
  "u_cfg.force_on$_SDFFE_PP0P_",
  "u_cfg.force_pair[0]$_SDFFE_PP0P_",
  "u_cfg.force_pair[1]$_SDFFE_PP0P_",
  "u_cfg.force_pair[2]$_SDFFE_PP0P_",
  "u_cfg.force_pair[3]$_SDFFE_PP0P_",
  "u_select.force17_on$_SDFF_PP0_",
  "u_select.force17_pair[0]$_SDFF_PP0_",
  "u_select.force17_pair[1]$_SDFF_PP0_",
  "u_select.force17_pair[2]$_SDFF_PP0_",
  "u_select.force17_pair[3]$_SDFF_PP0_",
  "u_select.force18_on$_SDFF_PP0_",
  "u_select.force18_pair[0]$_SDFF_PP0_",
  "u_select.force18_pair[1]$_SDFF_PP0_",
  "u_select.force18_pair[2]$_SDFF_PP0_",
  "u_select.force18_pair[3]$_SDFF_PP0_",
  "scan_lockup_eco_11_1",
  "scan_lockup_eco_9_2",
  "scan_lockup_eco_10_3",
  "scan_lockup_eco_15_4",
]

# Targets of the patch, from its count before the layout run, and of the
# clock and hold figures that the patch must leave as the base has them (the
# specification's section on the level-force layout)
[[goal]]
figure = "cells_added"
min = 124
max = 278

[[goal]]
figure = "cells_removed"
min = 58
max = 58

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 602

# Clock-pin slew at TT within 2 ps of the base's 48.2 ps (run B1)
[[goal]]
figure = "clock_slew_ps"
min = 46.2
max = 50.2

# Worst hold within 1 ps of the base's 17.3 ps (run B1)
[[goal]]
figure = "hold_slack_ns"
min = 0.0163
max = 0.0183

# Peak workload and bump feed points
# Power counts the workload run's throughput window (edges 5152 to 9223), where
# every stage streams and every map is read each cycle; the configuration load
# before it is not the peak. Move the window with the run's vectors.
# The points are the M9 straps under each 16 um bump of a 50 um checkerboard
# centred on the die, as `make bumps` prints them from the final DEF.
[power]
workload = "test=workload"
from_ns = 4580
to_ns = 8198
sources.VDD = [
  ["M9", 12.535, 22.515], ["M9", 12.535, 24.515], ["M9", 12.535, 26.515], ["M9", 12.535, 28.515], ["M9", 12.535, 30.515], ["M9", 12.535, 32.515], ["M9", 12.535, 34.515], ["M9", 12.535, 36.515],
  ["M9", 6.285, 22.515], ["M9", 6.285, 24.515], ["M9", 6.285, 26.515], ["M9", 6.285, 28.515], ["M9", 6.285, 30.515], ["M9", 6.285, 32.515], ["M9", 6.285, 34.515], ["M9", 6.285, 36.515],
  ["M9", 112.535, 22.515], ["M9", 112.535, 24.515], ["M9", 112.535, 26.515], ["M9", 112.535, 28.515], ["M9", 112.535, 30.515], ["M9", 112.535, 32.515], ["M9", 112.535, 34.515], ["M9", 112.535, 36.515],
  ["M9", 106.285, 22.515], ["M9", 106.285, 24.515], ["M9", 106.285, 26.515], ["M9", 106.285, 28.515], ["M9", 106.285, 30.515], ["M9", 106.285, 32.515], ["M9", 106.285, 34.515], ["M9", 106.285, 36.515],
  ["M9", 212.535, 22.515], ["M9", 212.535, 24.515], ["M9", 212.535, 26.515], ["M9", 212.535, 28.515], ["M9", 212.535, 30.515], ["M9", 212.535, 32.515], ["M9", 212.535, 34.515], ["M9", 212.535, 36.515],
  ["M9", 206.285, 22.515], ["M9", 206.285, 24.515], ["M9", 206.285, 26.515], ["M9", 206.285, 28.515], ["M9", 206.285, 30.515], ["M9", 206.285, 32.515], ["M9", 206.285, 34.515], ["M9", 206.285, 36.515],
  ["M9", 62.535, 72.515], ["M9", 62.535, 74.515], ["M9", 62.535, 76.515], ["M9", 62.535, 78.515], ["M9", 62.535, 80.515], ["M9", 62.535, 82.515], ["M9", 62.535, 84.515], ["M9", 62.535, 86.515],
  ["M9", 56.285, 72.515], ["M9", 56.285, 74.515], ["M9", 56.285, 76.515], ["M9", 56.285, 78.515], ["M9", 56.285, 80.515], ["M9", 56.285, 82.515], ["M9", 56.285, 84.515], ["M9", 56.285, 86.515],
  ["M9", 162.535, 72.515], ["M9", 162.535, 74.515], ["M9", 162.535, 76.515], ["M9", 162.535, 78.515], ["M9", 162.535, 80.515], ["M9", 162.535, 82.515], ["M9", 162.535, 84.515], ["M9", 162.535, 86.515],
  ["M9", 156.285, 72.515], ["M9", 156.285, 74.515], ["M9", 156.285, 76.515], ["M9", 156.285, 78.515], ["M9", 156.285, 80.515], ["M9", 156.285, 82.515], ["M9", 156.285, 84.515], ["M9", 156.285, 86.515],
  ["M9", 12.535, 122.515], ["M9", 12.535, 124.515], ["M9", 12.535, 126.515], ["M9", 12.535, 128.515], ["M9", 12.535, 130.515], ["M9", 12.535, 132.515], ["M9", 12.535, 134.515], ["M9", 12.535, 136.515],
  ["M9", 6.285, 122.515], ["M9", 6.285, 124.515], ["M9", 6.285, 126.515], ["M9", 6.285, 128.515], ["M9", 6.285, 130.515], ["M9", 6.285, 132.515], ["M9", 6.285, 134.515], ["M9", 6.285, 136.515],
  ["M9", 112.535, 122.515], ["M9", 112.535, 124.515], ["M9", 112.535, 126.515], ["M9", 112.535, 128.515], ["M9", 112.535, 130.515], ["M9", 112.535, 132.515], ["M9", 112.535, 134.515], ["M9", 112.535, 136.515],
  ["M9", 106.285, 122.515], ["M9", 106.285, 124.515], ["M9", 106.285, 126.515], ["M9", 106.285, 128.515], ["M9", 106.285, 130.515], ["M9", 106.285, 132.515], ["M9", 106.285, 134.515], ["M9", 106.285, 136.515],
  ["M9", 212.535, 122.515], ["M9", 212.535, 124.515], ["M9", 212.535, 126.515], ["M9", 212.535, 128.515], ["M9", 212.535, 130.515], ["M9", 212.535, 132.515], ["M9", 212.535, 134.515], ["M9", 212.535, 136.515],
  ["M9", 206.285, 122.515], ["M9", 206.285, 124.515], ["M9", 206.285, 126.515], ["M9", 206.285, 128.515], ["M9", 206.285, 130.515], ["M9", 206.285, 132.515], ["M9", 206.285, 134.515], ["M9", 206.285, 136.515],
]
sources.VSS = [
  ["M9", 65.660, 22.515], ["M9", 65.660, 24.515], ["M9", 65.660, 26.515], ["M9", 65.660, 28.515], ["M9", 65.660, 30.515], ["M9", 65.660, 32.515], ["M9", 65.660, 34.515], ["M9", 65.660, 36.515],
  ["M9", 59.410, 22.515], ["M9", 59.410, 24.515], ["M9", 59.410, 26.515], ["M9", 59.410, 28.515], ["M9", 59.410, 30.515], ["M9", 59.410, 32.515], ["M9", 59.410, 34.515], ["M9", 59.410, 36.515],
  ["M9", 53.160, 22.515], ["M9", 53.160, 24.515], ["M9", 53.160, 26.515], ["M9", 53.160, 28.515], ["M9", 53.160, 30.515], ["M9", 53.160, 32.515], ["M9", 53.160, 34.515], ["M9", 53.160, 36.515],
  ["M9", 165.660, 22.515], ["M9", 165.660, 24.515], ["M9", 165.660, 26.515], ["M9", 165.660, 28.515], ["M9", 165.660, 30.515], ["M9", 165.660, 32.515], ["M9", 165.660, 34.515], ["M9", 165.660, 36.515],
  ["M9", 159.410, 22.515], ["M9", 159.410, 24.515], ["M9", 159.410, 26.515], ["M9", 159.410, 28.515], ["M9", 159.410, 30.515], ["M9", 159.410, 32.515], ["M9", 159.410, 34.515], ["M9", 159.410, 36.515],
  ["M9", 153.160, 22.515], ["M9", 153.160, 24.515], ["M9", 153.160, 26.515], ["M9", 153.160, 28.515], ["M9", 153.160, 30.515], ["M9", 153.160, 32.515], ["M9", 153.160, 34.515], ["M9", 153.160, 36.515],
  ["M9", 15.660, 72.515], ["M9", 15.660, 74.515], ["M9", 15.660, 76.515], ["M9", 15.660, 78.515], ["M9", 15.660, 80.515], ["M9", 15.660, 82.515], ["M9", 15.660, 84.515], ["M9", 15.660, 86.515],
  ["M9", 9.410, 72.515], ["M9", 9.410, 74.515], ["M9", 9.410, 76.515], ["M9", 9.410, 78.515], ["M9", 9.410, 80.515], ["M9", 9.410, 82.515], ["M9", 9.410, 84.515], ["M9", 9.410, 86.515],
  ["M9", 3.160, 72.515], ["M9", 3.160, 74.515], ["M9", 3.160, 76.515], ["M9", 3.160, 78.515], ["M9", 3.160, 80.515], ["M9", 3.160, 82.515], ["M9", 3.160, 84.515], ["M9", 3.160, 86.515],
  ["M9", 115.660, 72.515], ["M9", 115.660, 74.515], ["M9", 115.660, 76.515], ["M9", 115.660, 78.515], ["M9", 115.660, 80.515], ["M9", 115.660, 82.515], ["M9", 115.660, 84.515], ["M9", 115.660, 86.515],
  ["M9", 109.410, 72.515], ["M9", 109.410, 74.515], ["M9", 109.410, 76.515], ["M9", 109.410, 78.515], ["M9", 109.410, 80.515], ["M9", 109.410, 82.515], ["M9", 109.410, 84.515], ["M9", 109.410, 86.515],
  ["M9", 103.160, 72.515], ["M9", 103.160, 74.515], ["M9", 103.160, 76.515], ["M9", 103.160, 78.515], ["M9", 103.160, 80.515], ["M9", 103.160, 82.515], ["M9", 103.160, 84.515], ["M9", 103.160, 86.515],
  ["M9", 215.660, 72.515], ["M9", 215.660, 74.515], ["M9", 215.660, 76.515], ["M9", 215.660, 78.515], ["M9", 215.660, 80.515], ["M9", 215.660, 82.515], ["M9", 215.660, 84.515], ["M9", 215.660, 86.515],
  ["M9", 209.410, 72.515], ["M9", 209.410, 74.515], ["M9", 209.410, 76.515], ["M9", 209.410, 78.515], ["M9", 209.410, 80.515], ["M9", 209.410, 82.515], ["M9", 209.410, 84.515], ["M9", 209.410, 86.515],
  ["M9", 203.160, 72.515], ["M9", 203.160, 74.515], ["M9", 203.160, 76.515], ["M9", 203.160, 78.515], ["M9", 203.160, 80.515], ["M9", 203.160, 82.515], ["M9", 203.160, 84.515], ["M9", 203.160, 86.515],
  ["M9", 65.660, 122.515], ["M9", 65.660, 124.515], ["M9", 65.660, 126.515], ["M9", 65.660, 128.515], ["M9", 65.660, 130.515], ["M9", 65.660, 132.515], ["M9", 65.660, 134.515], ["M9", 65.660, 136.515],
  ["M9", 59.410, 122.515], ["M9", 59.410, 124.515], ["M9", 59.410, 126.515], ["M9", 59.410, 128.515], ["M9", 59.410, 130.515], ["M9", 59.410, 132.515], ["M9", 59.410, 134.515], ["M9", 59.410, 136.515],
  ["M9", 53.160, 122.515], ["M9", 53.160, 124.515], ["M9", 53.160, 126.515], ["M9", 53.160, 128.515], ["M9", 53.160, 130.515], ["M9", 53.160, 132.515], ["M9", 53.160, 134.515], ["M9", 53.160, 136.515],
  ["M9", 165.660, 122.515], ["M9", 165.660, 124.515], ["M9", 165.660, 126.515], ["M9", 165.660, 128.515], ["M9", 165.660, 130.515], ["M9", 165.660, 132.515], ["M9", 165.660, 134.515], ["M9", 165.660, 136.515],
  ["M9", 159.410, 122.515], ["M9", 159.410, 124.515], ["M9", 159.410, 126.515], ["M9", 159.410, 128.515], ["M9", 159.410, 130.515], ["M9", 159.410, 132.515], ["M9", 159.410, 134.515], ["M9", 159.410, 136.515],
  ["M9", 153.160, 122.515], ["M9", 153.160, 124.515], ["M9", 153.160, 126.515], ["M9", 153.160, 128.515], ["M9", 153.160, 130.515], ["M9", 153.160, 132.515], ["M9", 153.160, 134.515], ["M9", 153.160, 136.515],
]

# Modes, in the architecture's order; func is the main mode
[[mode]]
name = "func"
sdc = ["flow/scs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/scs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/scs_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/scs_mbist.sdc"]

# In scan mode the core reset bypasses its synchronizer and reaches every
# synchronous reset and clock-gate enable, so in shift it is a tester input on
# clk with the scan pins' budget. In capture the protocol holds it at 1.
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# The kit's model ORs the write data into the word; the bench's model writes it
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { tst_scan_en = 0, tst_scan_mode = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL declares the ports and drives tst_so low, and the layout drives each tst_so from its chain's last flip-flop through an AND with tst_scan_en"

# Lockup latches of the scan chains and of the falling-edge scan enable
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_enable_lockup_*"]
reason = "DLLx1 lockup latches on clk, open while clk is low: one wherever a scan chain changes clock-tree branch or clock edge, and one in front of the scan enable of each macro pair's falling-edge flip-flops"

# Crossings, all through the test access port
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*"]
to = ["u_bist_req_sync.meta*"]
reason = "BIST start level from tck, two flip-flops on clk, then an edge detect"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
to = ["u_tap.u_done_sync.meta*"]
reason = "BIST done from clk, two flip-flops on tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
gated_by = ["u_tap.u_done_sync.q*"]
reason = "per-macro fail flags are stable while done is high, and the status capture masks them with the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asynchronous to clk, through a two-flip-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode a multiplexer bypasses the reset synchronizer, so the tester drives the core reset and changes it only between clock pulses"

[[crossing]]
scheme = "other"
from = ["tst_trst_n"]
reason = "test reset clears the TAP registers asynchronously, as IEEE 1149.1 allows; TMS is held high while it is released, so the TAP stays in Test-Logic-Reset"
