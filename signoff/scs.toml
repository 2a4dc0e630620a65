# Reticulum-SCS sign-off configuration for the one flat level, scs

include = "signoff/scs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scs.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
  ["M9", 12.535, 21.570], ["M9", 12.535, 23.570], ["M9", 12.535, 25.570], ["M9", 12.535, 27.570], ["M9", 12.535, 29.570], ["M9", 12.535, 31.570], ["M9", 12.535, 33.570], ["M9", 12.535, 35.570],
  ["M9", 6.285, 21.570], ["M9", 6.285, 23.570], ["M9", 6.285, 25.570], ["M9", 6.285, 27.570], ["M9", 6.285, 29.570], ["M9", 6.285, 31.570], ["M9", 6.285, 33.570], ["M9", 6.285, 35.570],
  ["M9", 112.535, 21.570], ["M9", 112.535, 23.570], ["M9", 112.535, 25.570], ["M9", 112.535, 27.570], ["M9", 112.535, 29.570], ["M9", 112.535, 31.570], ["M9", 112.535, 33.570], ["M9", 112.535, 35.570],
  ["M9", 106.285, 21.570], ["M9", 106.285, 23.570], ["M9", 106.285, 25.570], ["M9", 106.285, 27.570], ["M9", 106.285, 29.570], ["M9", 106.285, 31.570], ["M9", 106.285, 33.570], ["M9", 106.285, 35.570],
  ["M9", 212.535, 21.570], ["M9", 212.535, 23.570], ["M9", 212.535, 25.570], ["M9", 212.535, 27.570], ["M9", 212.535, 29.570], ["M9", 212.535, 31.570], ["M9", 212.535, 33.570], ["M9", 212.535, 35.570],
  ["M9", 206.285, 21.570], ["M9", 206.285, 23.570], ["M9", 206.285, 25.570], ["M9", 206.285, 27.570], ["M9", 206.285, 29.570], ["M9", 206.285, 31.570], ["M9", 206.285, 33.570], ["M9", 206.285, 35.570],
  ["M9", 62.535, 71.570], ["M9", 62.535, 73.570], ["M9", 62.535, 75.570], ["M9", 62.535, 77.570], ["M9", 62.535, 79.570], ["M9", 62.535, 81.570], ["M9", 62.535, 83.570], ["M9", 62.535, 85.570],
  ["M9", 56.285, 71.570], ["M9", 56.285, 73.570], ["M9", 56.285, 75.570], ["M9", 56.285, 77.570], ["M9", 56.285, 79.570], ["M9", 56.285, 81.570], ["M9", 56.285, 83.570], ["M9", 56.285, 85.570],
  ["M9", 162.535, 71.570], ["M9", 162.535, 73.570], ["M9", 162.535, 75.570], ["M9", 162.535, 77.570], ["M9", 162.535, 79.570], ["M9", 162.535, 81.570], ["M9", 162.535, 83.570], ["M9", 162.535, 85.570],
  ["M9", 156.285, 71.570], ["M9", 156.285, 73.570], ["M9", 156.285, 75.570], ["M9", 156.285, 77.570], ["M9", 156.285, 79.570], ["M9", 156.285, 81.570], ["M9", 156.285, 83.570], ["M9", 156.285, 85.570],
  ["M9", 12.535, 121.570], ["M9", 12.535, 123.570], ["M9", 12.535, 125.570], ["M9", 12.535, 127.570], ["M9", 12.535, 129.570], ["M9", 12.535, 131.570], ["M9", 12.535, 133.570], ["M9", 12.535, 135.570],
  ["M9", 6.285, 121.570], ["M9", 6.285, 123.570], ["M9", 6.285, 125.570], ["M9", 6.285, 127.570], ["M9", 6.285, 129.570], ["M9", 6.285, 131.570], ["M9", 6.285, 133.570], ["M9", 6.285, 135.570],
  ["M9", 112.535, 121.570], ["M9", 112.535, 123.570], ["M9", 112.535, 125.570], ["M9", 112.535, 127.570], ["M9", 112.535, 129.570], ["M9", 112.535, 131.570], ["M9", 112.535, 133.570], ["M9", 112.535, 135.570],
  ["M9", 106.285, 121.570], ["M9", 106.285, 123.570], ["M9", 106.285, 125.570], ["M9", 106.285, 127.570], ["M9", 106.285, 129.570], ["M9", 106.285, 131.570], ["M9", 106.285, 133.570], ["M9", 106.285, 135.570],
  ["M9", 212.535, 121.570], ["M9", 212.535, 123.570], ["M9", 212.535, 125.570], ["M9", 212.535, 127.570], ["M9", 212.535, 129.570], ["M9", 212.535, 131.570], ["M9", 212.535, 133.570], ["M9", 212.535, 135.570],
  ["M9", 206.285, 121.570], ["M9", 206.285, 123.570], ["M9", 206.285, 125.570], ["M9", 206.285, 127.570], ["M9", 206.285, 129.570], ["M9", 206.285, 131.570], ["M9", 206.285, 133.570], ["M9", 206.285, 135.570],
]
sources.VSS = [
  ["M9", 65.660, 21.570], ["M9", 65.660, 23.570], ["M9", 65.660, 25.570], ["M9", 65.660, 27.570], ["M9", 65.660, 29.570], ["M9", 65.660, 31.570], ["M9", 65.660, 33.570], ["M9", 65.660, 35.570],
  ["M9", 59.410, 21.570], ["M9", 59.410, 23.570], ["M9", 59.410, 25.570], ["M9", 59.410, 27.570], ["M9", 59.410, 29.570], ["M9", 59.410, 31.570], ["M9", 59.410, 33.570], ["M9", 59.410, 35.570],
  ["M9", 53.160, 21.570], ["M9", 53.160, 23.570], ["M9", 53.160, 25.570], ["M9", 53.160, 27.570], ["M9", 53.160, 29.570], ["M9", 53.160, 31.570], ["M9", 53.160, 33.570], ["M9", 53.160, 35.570],
  ["M9", 165.660, 21.570], ["M9", 165.660, 23.570], ["M9", 165.660, 25.570], ["M9", 165.660, 27.570], ["M9", 165.660, 29.570], ["M9", 165.660, 31.570], ["M9", 165.660, 33.570], ["M9", 165.660, 35.570],
  ["M9", 159.410, 21.570], ["M9", 159.410, 23.570], ["M9", 159.410, 25.570], ["M9", 159.410, 27.570], ["M9", 159.410, 29.570], ["M9", 159.410, 31.570], ["M9", 159.410, 33.570], ["M9", 159.410, 35.570],
  ["M9", 153.160, 21.570], ["M9", 153.160, 23.570], ["M9", 153.160, 25.570], ["M9", 153.160, 27.570], ["M9", 153.160, 29.570], ["M9", 153.160, 31.570], ["M9", 153.160, 33.570], ["M9", 153.160, 35.570],
  ["M9", 15.660, 71.570], ["M9", 15.660, 73.570], ["M9", 15.660, 75.570], ["M9", 15.660, 77.570], ["M9", 15.660, 79.570], ["M9", 15.660, 81.570], ["M9", 15.660, 83.570], ["M9", 15.660, 85.570],
  ["M9", 9.410, 71.570], ["M9", 9.410, 73.570], ["M9", 9.410, 75.570], ["M9", 9.410, 77.570], ["M9", 9.410, 79.570], ["M9", 9.410, 81.570], ["M9", 9.410, 83.570], ["M9", 9.410, 85.570],
  ["M9", 3.160, 71.570], ["M9", 3.160, 73.570], ["M9", 3.160, 75.570], ["M9", 3.160, 77.570], ["M9", 3.160, 79.570], ["M9", 3.160, 81.570], ["M9", 3.160, 83.570], ["M9", 3.160, 85.570],
  ["M9", 115.660, 71.570], ["M9", 115.660, 73.570], ["M9", 115.660, 75.570], ["M9", 115.660, 77.570], ["M9", 115.660, 79.570], ["M9", 115.660, 81.570], ["M9", 115.660, 83.570], ["M9", 115.660, 85.570],
  ["M9", 109.410, 71.570], ["M9", 109.410, 73.570], ["M9", 109.410, 75.570], ["M9", 109.410, 77.570], ["M9", 109.410, 79.570], ["M9", 109.410, 81.570], ["M9", 109.410, 83.570], ["M9", 109.410, 85.570],
  ["M9", 103.160, 71.570], ["M9", 103.160, 73.570], ["M9", 103.160, 75.570], ["M9", 103.160, 77.570], ["M9", 103.160, 79.570], ["M9", 103.160, 81.570], ["M9", 103.160, 83.570], ["M9", 103.160, 85.570],
  ["M9", 215.660, 71.570], ["M9", 215.660, 73.570], ["M9", 215.660, 75.570], ["M9", 215.660, 77.570], ["M9", 215.660, 79.570], ["M9", 215.660, 81.570], ["M9", 215.660, 83.570], ["M9", 215.660, 85.570],
  ["M9", 209.410, 71.570], ["M9", 209.410, 73.570], ["M9", 209.410, 75.570], ["M9", 209.410, 77.570], ["M9", 209.410, 79.570], ["M9", 209.410, 81.570], ["M9", 209.410, 83.570], ["M9", 209.410, 85.570],
  ["M9", 203.160, 71.570], ["M9", 203.160, 73.570], ["M9", 203.160, 75.570], ["M9", 203.160, 77.570], ["M9", 203.160, 79.570], ["M9", 203.160, 81.570], ["M9", 203.160, 83.570], ["M9", 203.160, 85.570],
  ["M9", 65.660, 121.570], ["M9", 65.660, 123.570], ["M9", 65.660, 125.570], ["M9", 65.660, 127.570], ["M9", 65.660, 129.570], ["M9", 65.660, 131.570], ["M9", 65.660, 133.570], ["M9", 65.660, 135.570],
  ["M9", 59.410, 121.570], ["M9", 59.410, 123.570], ["M9", 59.410, 125.570], ["M9", 59.410, 127.570], ["M9", 59.410, 129.570], ["M9", 59.410, 131.570], ["M9", 59.410, 133.570], ["M9", 59.410, 135.570],
  ["M9", 53.160, 121.570], ["M9", 53.160, 123.570], ["M9", 53.160, 125.570], ["M9", 53.160, 127.570], ["M9", 53.160, 129.570], ["M9", 53.160, 131.570], ["M9", 53.160, 133.570], ["M9", 53.160, 135.570],
  ["M9", 165.660, 121.570], ["M9", 165.660, 123.570], ["M9", 165.660, 125.570], ["M9", 165.660, 127.570], ["M9", 165.660, 129.570], ["M9", 165.660, 131.570], ["M9", 165.660, 133.570], ["M9", 165.660, 135.570],
  ["M9", 159.410, 121.570], ["M9", 159.410, 123.570], ["M9", 159.410, 125.570], ["M9", 159.410, 127.570], ["M9", 159.410, 129.570], ["M9", 159.410, 131.570], ["M9", 159.410, 133.570], ["M9", 159.410, 135.570],
  ["M9", 153.160, 121.570], ["M9", 153.160, 123.570], ["M9", 153.160, 125.570], ["M9", 153.160, 127.570], ["M9", 153.160, 129.570], ["M9", 153.160, 131.570], ["M9", 153.160, 133.570], ["M9", 153.160, 135.570],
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
