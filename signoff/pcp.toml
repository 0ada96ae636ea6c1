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

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizers are ordinary chain flops and the resets are held inactive by the tester"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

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
