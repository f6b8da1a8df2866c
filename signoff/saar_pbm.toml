include = "signoff/saar_pbm.limits.toml"
design = "design.json"
# The flat top (240,000 instances) took more than the 60 minutes that patience 3 gives its one-thread
# constraint audit (sign-off run on commit 742595a).
patience = 8

[files]
synth = "build/saar_pbm/1_synth.v"
odb = "build/saar_pbm/6_final.odb"
gds = "build/saar_pbm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saar_pbm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saar_pbm.shift.sdc"]

# Port partition, hardened and placed four times
[[macro]]
name = "pbm_port"
lef = "build/pbm_port/pbm_port.lef"
gds = "build/pbm_port/pbm_port.gds"
lib = { slow = "build/pbm_port/pbm_port_SS.lib", typical = "build/pbm_port/pbm_port_TT.lib", fast = "build/pbm_port/pbm_port_FF.lib" }

# Descriptor ring, queue entries and return buffer
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Port drive and load, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets, each with its own interface's budget
[[timing.port]]
name = "prst*_n"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "mrst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rrst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# Scan ports, idle in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register ring node, rclk to mclk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.ack"]
reason = "four-phase req/ack handshake, level signals through two-flop pbm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_write", "u_ring.reg_addr", "u_ring.reg_wdata", "u_ring.read_data"]
reason = "the request fields and the read data are held from before req or ack rises until the other side has seen it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches after the last register of each clock domain on every scan chain, transparent while their clock is low"

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 0.2

# Supply bumps
# One feed point under each bump, on the M9 strap of its rail. Each rail's bumps are 50 um apart
# along its straps, which the grid sets 50 um apart (VDD at x = 28.796 + 50k, VSS at 3.796 + 50k).
sources.VDD = [["M9", 28.796, 25.0], ["M9", 28.796, 75.0], ["M9", 28.796, 125.0], ["M9", 28.796, 175.0], ["M9", 28.796, 225.0], ["M9", 28.796, 275.0], ["M9", 28.796, 325.0], ["M9", 28.796, 375.0], ["M9", 78.796, 25.0], ["M9", 78.796, 75.0], ["M9", 78.796, 125.0], ["M9", 78.796, 175.0], ["M9", 78.796, 225.0], ["M9", 78.796, 275.0], ["M9", 78.796, 325.0], ["M9", 78.796, 375.0], ["M9", 128.796, 25.0], ["M9", 128.796, 75.0], ["M9", 128.796, 125.0], ["M9", 128.796, 175.0], ["M9", 128.796, 225.0], ["M9", 128.796, 275.0], ["M9", 128.796, 325.0], ["M9", 128.796, 375.0], ["M9", 178.796, 25.0], ["M9", 178.796, 75.0], ["M9", 178.796, 125.0], ["M9", 178.796, 175.0], ["M9", 178.796, 225.0], ["M9", 178.796, 275.0], ["M9", 178.796, 325.0], ["M9", 178.796, 375.0], ["M9", 228.796, 25.0], ["M9", 228.796, 75.0], ["M9", 228.796, 125.0], ["M9", 228.796, 175.0], ["M9", 228.796, 225.0], ["M9", 228.796, 275.0], ["M9", 228.796, 325.0], ["M9", 228.796, 375.0]]
sources.VSS = [["M9", 3.796, 25.0], ["M9", 3.796, 75.0], ["M9", 3.796, 125.0], ["M9", 3.796, 175.0], ["M9", 3.796, 225.0], ["M9", 3.796, 275.0], ["M9", 3.796, 325.0], ["M9", 3.796, 375.0], ["M9", 53.796, 25.0], ["M9", 53.796, 75.0], ["M9", 53.796, 125.0], ["M9", 53.796, 175.0], ["M9", 53.796, 225.0], ["M9", 53.796, 275.0], ["M9", 53.796, 325.0], ["M9", 53.796, 375.0], ["M9", 103.796, 25.0], ["M9", 103.796, 75.0], ["M9", 103.796, 125.0], ["M9", 103.796, 175.0], ["M9", 103.796, 225.0], ["M9", 103.796, 275.0], ["M9", 103.796, 325.0], ["M9", 103.796, 375.0], ["M9", 153.796, 25.0], ["M9", 153.796, 75.0], ["M9", 153.796, 125.0], ["M9", 153.796, 175.0], ["M9", 153.796, 225.0], ["M9", 153.796, 275.0], ["M9", 153.796, 325.0], ["M9", 153.796, 375.0], ["M9", 203.796, 25.0], ["M9", 203.796, 75.0], ["M9", 203.796, 125.0], ["M9", 203.796, 175.0], ["M9", 203.796, 225.0], ["M9", 203.796, 275.0], ["M9", 203.796, 325.0], ["M9", 203.796, 375.0]]
