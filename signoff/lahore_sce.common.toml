# Lahore-SCE settings shared by every sign-off configuration
patience = 4

# SRAM models with a plain write
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own two-stage synchronizer"

# ports that the register interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the byte offset within a word is ignored"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 on the launching flop's clock where a scan chain passes from the clk branch to the reg_clk branch, so that the hop holds in both modes"
