# Reticulum-SCS sign-off configuration for the one flat level, scs

include = "signoff/scs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scs.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

[[crossing]]
scheme = "static"
from = ["tst_si*"]
modes = ["func", "capture", "mbist"]
reason = "scan inputs reach only SI pins, which capture nothing while tst_scan_en is held low; the tester holds them still outside shift"
