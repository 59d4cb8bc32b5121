# Kerf-EPC sign-off settings shared by A0 and B0

include = "signoff/kerf_epc.limits.toml"

# Data buffer macro; the kit ships only an empty stub as its model.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Tag table macro; the kit's model ORs each write into the old word.
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Header queue register file; the kit's model has the ports of a single-port RAM.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Register bits above the widest field are not stored.
[[allow]]
what = "unread_input"
names = ["axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the widest register field is 11 bits (the credit limits), so write data bits 31 to 11 and the strobes of bytes 2 and 3 have nothing to write"

# The responses are always OKAY, and no register has a field above bit 26.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]", "axi_rdata[31]"]
reason = "every access completes with OKAY, and the highest field of any register (the snoop limit in LIMITS_ACTIVE) ends at bit 26, so read data bits 31 to 27 are always 0"

# Test modes keep each interface's share of the period, at the 10 ns test clock.
[[timing.port]]
name = "fab_rx_*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "fab_crd_*"
modes = ["shift", "capture"]
output_pct = [0, 50]

[[timing.port]]
name = "host_tx_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "lkp_*"
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "axi_*"
modes = ["shift", "capture"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "clk_half_en"
modes = ["shift", "capture"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_pct = [0, 50]

# Sign-off modes, which the SDC tells apart by SIGNOFF_MODE.
# Scan ports stand in the RTL with scan_out tied low until the chains are stitched.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"

# reset bypass in test mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers; the tester holds each reset steady around the capture edges"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous resets, each through a two-stage synchronizer of its domain that takes both edges"
