# d2d_port: implementation settings of the port partition
include = "signoff/d2d_port.limits.toml"
design  = "designs/d2d_port.json"

[files]
synth = "build/d2d_port/1_synth.v"
odb   = "build/d2d_port/final.odb"
gds   = "build/d2d_port/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/d2d_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/d2d_port/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top keeps 60 ps of each of its PHY and fabric budgets for its port
# buffer and wire, and PHY and fabric inputs may change 25 ps ahead of the
# mean clock arrival. Power control and status ports get half a link
# cycle.
[[timing.port]]
name      = "phy*"
input_ns  = [-0.025, 0.436]
output_ns = [0.0, 0.436]

[[timing.port]]
name      = "fab*"
input_ns  = [-0.025, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "pwr_*"
input_ns = [0.0, 0.470]

[[timing.port]]
name      = "cfg_ack"
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "bist_*"
output_ns = [0.0, 0.470]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.436]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.436]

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

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Macro power at full load, from the specification's power section: both
# retry macros enabled in each cycle, the receive buffer empty and disabled.
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256   = 5.0
macro_mw.fakeregfile_64x64 = 0.1

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req"]
reason = "configuration request toggle from the fabric clock domain"

[[crossing]]
scheme = "qualified"
from   = ["cfg_keepalive", "cfg_replay_timeout"]
reason = "held while cfg_req differs from cfg_ack, and taken after the synchronized toggle"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added in layout"
