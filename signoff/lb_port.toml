include = "signoff/lb_port.limits.toml"
design = "designs/lb_port.json"

[files]
synth = "build/lb_port/synth/lb_port.v"
odb = "build/lb_port/final/lb_port.odb"
gds = "build/lb_port/final/lb_port.gds"

# PORT BUDGETS
# The top's budgets plus 50 ps of its buffer and wire for the camera, window,
# status and scan ports, the pixel chain (bit 3) on clk_pix outside SHIFT.
# The bank and buffer manager ports leave 70% of the core period to the top's
# wire, barrel and registers.
[[timing.port]]
name = ["cam_*"]
modes = ["full", "park"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["full", "park"]
input_ns = [0.0, 2.05]
output_ns = [0.0, 2.05]

[[timing.port]]
name = ["win_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["full"]
input_ns = [0.0, 0.4055]
output_ns = [0.0, 0.4055]

[[timing.port]]
name = ["win_*", "stat_*", "scan_in*", "scan_out*"]
modes = ["park"]
input_ns = [0.0, 0.5833]
output_ns = [0.0, 0.5833]

# The return word changes no earlier than 40 ps after the mean clock arrival, the clock-to-output of
# the top's return registers and the barrel after them; 4.5% is 40.0 ps in FULL.
[[timing.port]]
name = ["bank_ret*"]
input_pct = [4.5, 70.0]

[[timing.port]]
name = ["bank_*", "bm_*", "rst_core_n"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.05]
output_ns = [0.0, 4.05]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

# MODES
[[mode]]
name = "full"
sdc = ["constraints/lb_port.full.sdc"]

[[mode]]
name = "park"
sdc = ["constraints/lb_port.park.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lb_port.shift.sdc"]

# MACROS
# The partition holds no SRAM. The model serves the top's testbench, which
# tests the partition where it stands.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.drop_toggle", "u_reset.wr_hold", "u_reset.core_hold", "u_reset.pix_reset_n"]
reason = "Gray pointers, the drop toggle and the reset handshake of the input FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_bin[4]"]
reason = "the top bit of the read pointer is the same in Gray and binary code, and synthesis keeps the binary register for both"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
reason = "the camera reset is synchronized on the pixel clock inside the partition"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.fifo_mem"]
reason = "a FIFO word is loaded into the head register only after the write pointer that covers it has crossed"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bm_rd_ctrl[0]"]
reason = "ENABLE is set for every frame that reaches a group, because a disabled frame uses no buffer, so the reader has no use for it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched on the placed database, so the chains reach the scan ports only there"
