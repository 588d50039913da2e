# ---------------------------------------------------------------------------
# hdc_common.toml  Settings shared by every revision
# ---------------------------------------------------------------------------

# clk_axi is clk_core divided by two at the root, edges aligned.
related_clocks = [["clk_axi", "clk_core"]]

# ---------------------------------------------------------------------------
# SRAMs: u_dly0, u_dly1 and u_pilot are 256x64, u_sum0 and u_sum1 256x48,
# u_raw0 and u_raw1 256x32
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The scan ports also toggle in functional mode, at the tester's budget of
# the shift mode.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; scan_en low keeps every flop on its functional input"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset is released through a two-flop synchronizer of its own clock (u_rst_core, u_rst_axi)"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both synchronizers, and the tester holds the resets released while shifting"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the interface ignores the AXI protection bits"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and bits 1 and 0 of a byte address are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
reason = "no register has a writable field above bit 16"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "a response is OKAY (00) or SLVERR (10), so its low bit is always 0"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]",
          "s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "no register has a field on these bits and ID holds 0 there, so they always read 0"
