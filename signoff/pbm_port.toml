include = "signoff/pbm_port.limits.toml"
design = "designs/pbm_port.json"

[files]
synth = "build/pbm_port/1_synth.v"
odb = "build/pbm_port/6_final.odb"
gds = "build/pbm_port/6_final.gds"

# The SRAMs of the top, which the partition's testbench instance runs beside
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/pbm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbm_port.shift.sdc"]

# Port drive and load, both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MAC streams and their reset, west edge
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "prst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

# Top-side interfaces, east edge, half an mclk cycle each side
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "head_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "qram_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mrst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Register ring and its reset, north and south edges
[[timing.port]]
name = "rring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

# Ingress FIFO, pclk to mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.w_gray", "u_ing_fifo.w_bin[3]"]
reason = "Gray write pointer, one bit changes at a time, two-flop pbm_sync per bit; its top bit equals the binary top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_ing_fifo.g_entry*"]
reason = "FIFO words are written on gated clocks and read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.r_gray", "u_ing_fifo.r_bin[3]"]
reason = "Gray read pointer, one bit changes at a time, two-flop pbm_sync per bit; its top bit equals the binary top bit, and synthesis keeps one register for both"

# Egress FIFO, mclk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_egr_fifo.w_gray", "u_egr_fifo.w_bin[3]"]
reason = "Gray write pointer, one bit changes at a time, two-flop pbm_sync per bit; its top bit equals the binary top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_egr_fifo.g_entry*"]
reason = "FIFO words are written on gated clocks and read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egr_fifo.r_gray", "u_egr_fifo.r_bin[3]"]
reason = "Gray read pointer, one bit changes at a time, two-flop pbm_sync per bit; its top bit equals the binary top bit, and synthesis keeps one register for both"

# Reset handshake of both FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_ing_fifo.w_stop", "u_ing_fifo.w_clear", "u_ing_fifo.r_stop", "u_ing_fifo.r_clear", "u_egr_fifo.w_stop", "u_egr_fifo.w_clear", "u_egr_fifo.r_stop", "u_egr_fifo.r_clear"]
modes = ["func"]
reason = "stop and clear flags of the reset handshake, level signals through two-flop pbm_sync"

# Register ring, rclk to mclk and back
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

# Queue-entry SRAM's top byte
[[allow]]
what = "constant_output"
names = ["qram_wdata[24]", "qram_wdata[25]", "qram_wdata[26]", "qram_wdata[27]", "qram_wdata[28]", "qram_wdata[29]", "qram_wdata[30]", "qram_wdata[31]"]
reason = "the queue-entry SRAM is 32 bits wide and a ring entry takes 24, so the top byte of its write data is driven low"

[[allow]]
what = "unread_input"
names = ["qram_rdata[24]", "qram_rdata[25]", "qram_rdata[26]", "qram_rdata[27]", "qram_rdata[28]", "qram_rdata[29]", "qram_rdata[30]", "qram_rdata[31]"]
reason = "the queue-entry SRAM is 32 bits wide and a ring entry takes 24, so the top byte of its read data is not used"

[power]
workload = "test=workload"
