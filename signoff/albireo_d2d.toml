# albireo_d2d: implementation settings of the top level
include = "signoff/albireo_d2d.limits.toml"
design  = "designs/albireo_d2d.json"

[files]
synth = "build/albireo_d2d/1_synth.v"
odb   = "build/albireo_d2d/final.odb"
gds   = "build/albireo_d2d/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/albireo_d2d/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/albireo_d2d/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets in shift, and drivers and loads
# ---------------------------------------------------------------------------
# The SDC keeps the functional budgets in shift.
[[timing.port]]
name      = "phy*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "fab*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "mesh_*"
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.376]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/mem_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# The partition's views come from its own placement and routing.
[[macro]]
name = "d2d_port"
lef  = "build/d2d_port/d2d_port.lef"
gds  = "build/d2d_port/final.gds"
lib  = { slow = "build/d2d_port/d2d_port_slow.lib", fast = "build/d2d_port/d2d_port_fast.lib", typical = "build/d2d_port/d2d_port_typical.lib" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Feed points on the M9 straps under each microbump, as printed by
# flow/albireo_d2d/pdn.tcl (40 um checkerboard, 18 columns by 4 rows).
[power]
workload = "test=workload"
sources.VDD = [["M9", 27.83, 30.84], ["M9", 107.83, 30.84], ["M9", 187.83, 30.84], ["M9", 267.83, 30.84], ["M9", 347.83, 30.84], ["M9", 427.83, 30.84], ["M9", 507.83, 30.84], ["M9", 587.83, 30.84], ["M9", 667.83, 30.84], ["M9", 67.83, 70.84], ["M9", 147.83, 70.84], ["M9", 227.83, 70.84], ["M9", 307.83, 70.84], ["M9", 387.83, 70.84], ["M9", 467.83, 70.84], ["M9", 547.83, 70.84], ["M9", 627.83, 70.84], ["M9", 707.83, 70.84], ["M9", 27.83, 110.84], ["M9", 107.83, 110.84], ["M9", 187.83, 110.84], ["M9", 267.83, 110.84], ["M9", 347.83, 110.84], ["M9", 427.83, 110.84], ["M9", 507.83, 110.84], ["M9", 587.83, 110.84], ["M9", 667.83, 110.84], ["M9", 67.83, 150.84], ["M9", 147.83, 150.84], ["M9", 227.83, 150.84], ["M9", 307.83, 150.84], ["M9", 387.83, 150.84], ["M9", 467.83, 150.84], ["M9", 547.83, 150.84], ["M9", 627.83, 150.84], ["M9", 707.83, 150.84]]
sources.VSS = [["M9", 63.83, 30.84], ["M9", 143.83, 30.84], ["M9", 223.83, 30.84], ["M9", 303.83, 30.84], ["M9", 383.83, 30.84], ["M9", 463.83, 30.84], ["M9", 543.83, 30.84], ["M9", 623.83, 30.84], ["M9", 703.83, 30.84], ["M9", 23.83, 70.84], ["M9", 103.83, 70.84], ["M9", 183.83, 70.84], ["M9", 263.83, 70.84], ["M9", 343.83, 70.84], ["M9", 423.83, 70.84], ["M9", 503.83, 70.84], ["M9", 583.83, 70.84], ["M9", 663.83, 70.84], ["M9", 63.83, 110.84], ["M9", 143.83, 110.84], ["M9", 223.83, 110.84], ["M9", 303.83, 110.84], ["M9", 383.83, 110.84], ["M9", 463.83, 110.84], ["M9", 543.83, 110.84], ["M9", 623.83, 110.84], ["M9", 703.83, 110.84], ["M9", 23.83, 150.84], ["M9", 103.83, 150.84], ["M9", 183.83, 150.84], ["M9", 263.83, 150.84], ["M9", 343.83, 150.84], ["M9", 423.83, 150.84], ["M9", 503.83, 150.84], ["M9", 583.83, 150.84], ["M9", 663.83, 150.84]]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_link_n", "rst_fab_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_link_n", "rst_fab_n"]
modes  = ["shift"]
reason = "test mode hands each reset pin past its synchronizer to the tester"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the top's own chains and the test enables of inferred clock gates are added in layout"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "rx_check"
text   = ["else if (link_drop)"]
reason = "the link goes down only on a received init flit, whose first beat has already cleared flit_accept, so flit_accept is never set outside a beat with the link down"
