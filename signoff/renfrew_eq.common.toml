# The sign-off configuration's common part: modes, port budgets, crossings, allowances, macros, inserted
# ports and power. The block's configuration and the ECO trial's include it, each with its own files.
include = "signoff/renfrew_eq.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/renfrew_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/renfrew_eq_shift.sdc"]

# scan port budgets in shift are the project's own: the test controller launches scan_in and samples
# scan_out on scan_clk, and a third of the 10 ns period each way leaves the rest for the chain's last stage
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# in func the scan ports carry no data (scan_en is held low); a quarter of the chain clock's period each way
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 25.0]

# in shift every functional input takes the lanes' budget (1.60 ns max, 0.10 ns min) and every
# functional output the AHB budget (1.25 ns) against scan_clk, the widest of their functional budgets
# on a 10 ns clock; the tester drives the resets on scan_clk
[[timing.port]]
name = ["rx_data*", "rx_valid*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.1, 1.6]

[[timing.port]]
name = ["eq_data*", "eq_valid", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["core_rst_n", "rx_rst_n*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core_cfg_link.ack_q", "u_ahb_regs.u_core_cfg_link.req_q",
  "u_ahb_regs.u_core_status_link.ack_q", "u_ahb_regs.u_core_status_link.req_q",
  "u_ahb_regs.u_lane_cfg_link*.ack_q", "u_ahb_regs.u_lane_cfg_link*.req_q",
  "u_ahb_regs.u_lane_status_link*.ack_q", "u_ahb_regs.u_lane_status_link*.req_q",
  "u_ahb_regs.u_tap_link.ack_q", "u_ahb_regs.u_tap_link.req_q",
  "u_lane_align.rd_gray_q", "u_lane_rx*.wr_gray_q"]
reason = "toggle requests and acknowledges of the register links, and the elastic buffers' 7-bit Gray pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_*_link*.held_q"]
to = ["u_ahb_regs.u_*_link*.data_q"]
reason = "a link's held word is stable from its request toggle until the acknowledge returns, and the receiving side loads it on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it reaches"

# the slave treats SEQ and NONSEQ alike, and IDLE and BUSY alike, so only htrans[1] is decoded
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite transfer type: the slave completes SEQ exactly as NONSEQ and answers BUSY exactly as IDLE, so bit 0 carries no information for it"

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database; the ports stand in the RTL from the start"

[power]
workload = "test=workload"
