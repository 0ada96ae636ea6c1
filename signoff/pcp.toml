# ============================================================================
# pcp.toml : sign-off configuration of the PCP block
# ============================================================================

include  = "signoff/pcp.limits.toml"
design   = "design.json"
patience = 4

# axi_clk is the chip's divide-by-two of clk with aligned rising edges.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/pcp.v"
odb   = "build/pnr/final.odb"
gds   = "build/pnr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "resets from outside pins, each released and asserted through a two-flop synchronizer in its own domain"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan, stitched by location after global placement and regrouped by clock leaf after the clock tree"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_3"]
reason = "the lock-up latch where chain 3 passes from its axi_clk flops to its clk flops, inserted with the scan chains, which name it after its chain"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what   = "unread_input"
names  = ["lmr0_word[63]", "lmr1_word[63]"]
reason = "bit 63 of every link word is 1 as written, so the read side does not look at it"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a 4-byte offset, so the byte address bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field (CTRL.INIT, ERROR, QSEL) lies in bits 7:0, so the upper data bytes and their strobes are never stored"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "pcp_axi"
text   = ["if (crossing_idle) begin"]
reason = "the core domain acknowledges every request at the first clk edge after its toggle, and axi_clk is clk divided by two, so WAIT always finds the crossing idle at its first axi_clk edge and the else arm is never taken"

[[coverage.exclude]]
module = "pcp_axi"
text   = ["default: begin"]
reason = "state only ever holds the five encoded values, each with its own case item, so the default item is unreachable"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
