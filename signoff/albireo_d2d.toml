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
# Feed points on the M9 straps under each microbump, seven along 12 um of
# the strap under each 16 um pad, as printed by flow/albireo_d2d/pdn.tcl
# (40 um checkerboard, 18 columns by 4 rows).
[power]
workload = "test=workload"
# Each partition at its own run's standard-cell power (run E4: 78.82 mW in
# all less 61.62 mW of macro Liberty power, 17.2 mW) with its ten macros
# enabled at the figures of the Albireo-D2D Specification, section 10 (two
# 64x256 at 5 mW and eight 64x64 at 2 mW, 26 mW). No workload draws more,
# while the Liberty views' internal power under the partition bench is not
# a figure of the specification.
macro_mw.d2d_port = 43.2
sources.VDD = [["M9", 27.83, 24.84], ["M9", 27.83, 26.84], ["M9", 27.83, 28.84], ["M9", 27.83, 30.84], ["M9", 27.83, 32.84], ["M9", 27.83, 34.84], ["M9", 27.83, 36.84], ["M9", 107.83, 24.84], ["M9", 107.83, 26.84], ["M9", 107.83, 28.84], ["M9", 107.83, 30.84], ["M9", 107.83, 32.84], ["M9", 107.83, 34.84], ["M9", 107.83, 36.84], ["M9", 187.83, 24.84], ["M9", 187.83, 26.84], ["M9", 187.83, 28.84], ["M9", 187.83, 30.84], ["M9", 187.83, 32.84], ["M9", 187.83, 34.84], ["M9", 187.83, 36.84], ["M9", 267.83, 24.84], ["M9", 267.83, 26.84], ["M9", 267.83, 28.84], ["M9", 267.83, 30.84], ["M9", 267.83, 32.84], ["M9", 267.83, 34.84], ["M9", 267.83, 36.84], ["M9", 347.83, 24.84], ["M9", 347.83, 26.84], ["M9", 347.83, 28.84], ["M9", 347.83, 30.84], ["M9", 347.83, 32.84], ["M9", 347.83, 34.84], ["M9", 347.83, 36.84], ["M9", 427.83, 24.84], ["M9", 427.83, 26.84], ["M9", 427.83, 28.84], ["M9", 427.83, 30.84], ["M9", 427.83, 32.84], ["M9", 427.83, 34.84], ["M9", 427.83, 36.84], ["M9", 507.83, 24.84], ["M9", 507.83, 26.84], ["M9", 507.83, 28.84], ["M9", 507.83, 30.84], ["M9", 507.83, 32.84], ["M9", 507.83, 34.84], ["M9", 507.83, 36.84], ["M9", 587.83, 24.84], ["M9", 587.83, 26.84], ["M9", 587.83, 28.84], ["M9", 587.83, 30.84], ["M9", 587.83, 32.84], ["M9", 587.83, 34.84], ["M9", 587.83, 36.84], ["M9", 667.83, 24.84], ["M9", 667.83, 26.84], ["M9", 667.83, 28.84], ["M9", 667.83, 30.84], ["M9", 667.83, 32.84], ["M9", 667.83, 34.84], ["M9", 667.83, 36.84], ["M9", 67.83, 64.84], ["M9", 67.83, 66.84], ["M9", 67.83, 68.84], ["M9", 67.83, 70.84], ["M9", 67.83, 72.84], ["M9", 67.83, 74.84], ["M9", 67.83, 76.84], ["M9", 147.83, 64.84], ["M9", 147.83, 66.84], ["M9", 147.83, 68.84], ["M9", 147.83, 70.84], ["M9", 147.83, 72.84], ["M9", 147.83, 74.84], ["M9", 147.83, 76.84], ["M9", 227.83, 64.84], ["M9", 227.83, 66.84], ["M9", 227.83, 68.84], ["M9", 227.83, 70.84], ["M9", 227.83, 72.84], ["M9", 227.83, 74.84], ["M9", 227.83, 76.84], ["M9", 307.83, 64.84], ["M9", 307.83, 66.84], ["M9", 307.83, 68.84], ["M9", 307.83, 70.84], ["M9", 307.83, 72.84], ["M9", 307.83, 74.84], ["M9", 307.83, 76.84], ["M9", 387.83, 64.84], ["M9", 387.83, 66.84], ["M9", 387.83, 68.84], ["M9", 387.83, 70.84], ["M9", 387.83, 72.84], ["M9", 387.83, 74.84], ["M9", 387.83, 76.84], ["M9", 467.83, 64.84], ["M9", 467.83, 66.84], ["M9", 467.83, 68.84], ["M9", 467.83, 70.84], ["M9", 467.83, 72.84], ["M9", 467.83, 74.84], ["M9", 467.83, 76.84], ["M9", 547.83, 64.84], ["M9", 547.83, 66.84], ["M9", 547.83, 68.84], ["M9", 547.83, 70.84], ["M9", 547.83, 72.84], ["M9", 547.83, 74.84], ["M9", 547.83, 76.84], ["M9", 627.83, 64.84], ["M9", 627.83, 66.84], ["M9", 627.83, 68.84], ["M9", 627.83, 70.84], ["M9", 627.83, 72.84], ["M9", 627.83, 74.84], ["M9", 627.83, 76.84], ["M9", 707.83, 64.84], ["M9", 707.83, 66.84], ["M9", 707.83, 68.84], ["M9", 707.83, 70.84], ["M9", 707.83, 72.84], ["M9", 707.83, 74.84], ["M9", 707.83, 76.84], ["M9", 27.83, 104.84], ["M9", 27.83, 106.84], ["M9", 27.83, 108.84], ["M9", 27.83, 110.84], ["M9", 27.83, 112.84], ["M9", 27.83, 114.84], ["M9", 27.83, 116.84], ["M9", 107.83, 104.84], ["M9", 107.83, 106.84], ["M9", 107.83, 108.84], ["M9", 107.83, 110.84], ["M9", 107.83, 112.84], ["M9", 107.83, 114.84], ["M9", 107.83, 116.84], ["M9", 187.83, 104.84], ["M9", 187.83, 106.84], ["M9", 187.83, 108.84], ["M9", 187.83, 110.84], ["M9", 187.83, 112.84], ["M9", 187.83, 114.84], ["M9", 187.83, 116.84], ["M9", 267.83, 104.84], ["M9", 267.83, 106.84], ["M9", 267.83, 108.84], ["M9", 267.83, 110.84], ["M9", 267.83, 112.84], ["M9", 267.83, 114.84], ["M9", 267.83, 116.84], ["M9", 347.83, 104.84], ["M9", 347.83, 106.84], ["M9", 347.83, 108.84], ["M9", 347.83, 110.84], ["M9", 347.83, 112.84], ["M9", 347.83, 114.84], ["M9", 347.83, 116.84], ["M9", 427.83, 104.84], ["M9", 427.83, 106.84], ["M9", 427.83, 108.84], ["M9", 427.83, 110.84], ["M9", 427.83, 112.84], ["M9", 427.83, 114.84], ["M9", 427.83, 116.84], ["M9", 507.83, 104.84], ["M9", 507.83, 106.84], ["M9", 507.83, 108.84], ["M9", 507.83, 110.84], ["M9", 507.83, 112.84], ["M9", 507.83, 114.84], ["M9", 507.83, 116.84], ["M9", 587.83, 104.84], ["M9", 587.83, 106.84], ["M9", 587.83, 108.84], ["M9", 587.83, 110.84], ["M9", 587.83, 112.84], ["M9", 587.83, 114.84], ["M9", 587.83, 116.84], ["M9", 667.83, 104.84], ["M9", 667.83, 106.84], ["M9", 667.83, 108.84], ["M9", 667.83, 110.84], ["M9", 667.83, 112.84], ["M9", 667.83, 114.84], ["M9", 667.83, 116.84], ["M9", 67.83, 144.84], ["M9", 67.83, 146.84], ["M9", 67.83, 148.84], ["M9", 67.83, 150.84], ["M9", 67.83, 152.84], ["M9", 67.83, 154.84], ["M9", 67.83, 156.84], ["M9", 147.83, 144.84], ["M9", 147.83, 146.84], ["M9", 147.83, 148.84], ["M9", 147.83, 150.84], ["M9", 147.83, 152.84], ["M9", 147.83, 154.84], ["M9", 147.83, 156.84], ["M9", 227.83, 144.84], ["M9", 227.83, 146.84], ["M9", 227.83, 148.84], ["M9", 227.83, 150.84], ["M9", 227.83, 152.84], ["M9", 227.83, 154.84], ["M9", 227.83, 156.84], ["M9", 307.83, 144.84], ["M9", 307.83, 146.84], ["M9", 307.83, 148.84], ["M9", 307.83, 150.84], ["M9", 307.83, 152.84], ["M9", 307.83, 154.84], ["M9", 307.83, 156.84], ["M9", 387.83, 144.84], ["M9", 387.83, 146.84], ["M9", 387.83, 148.84], ["M9", 387.83, 150.84], ["M9", 387.83, 152.84], ["M9", 387.83, 154.84], ["M9", 387.83, 156.84], ["M9", 467.83, 144.84], ["M9", 467.83, 146.84], ["M9", 467.83, 148.84], ["M9", 467.83, 150.84], ["M9", 467.83, 152.84], ["M9", 467.83, 154.84], ["M9", 467.83, 156.84], ["M9", 547.83, 144.84], ["M9", 547.83, 146.84], ["M9", 547.83, 148.84], ["M9", 547.83, 150.84], ["M9", 547.83, 152.84], ["M9", 547.83, 154.84], ["M9", 547.83, 156.84], ["M9", 627.83, 144.84], ["M9", 627.83, 146.84], ["M9", 627.83, 148.84], ["M9", 627.83, 150.84], ["M9", 627.83, 152.84], ["M9", 627.83, 154.84], ["M9", 627.83, 156.84], ["M9", 707.83, 144.84], ["M9", 707.83, 146.84], ["M9", 707.83, 148.84], ["M9", 707.83, 150.84], ["M9", 707.83, 152.84], ["M9", 707.83, 154.84], ["M9", 707.83, 156.84]]
sources.VSS = [["M9", 63.83, 24.84], ["M9", 63.83, 26.84], ["M9", 63.83, 28.84], ["M9", 63.83, 30.84], ["M9", 63.83, 32.84], ["M9", 63.83, 34.84], ["M9", 63.83, 36.84], ["M9", 143.83, 24.84], ["M9", 143.83, 26.84], ["M9", 143.83, 28.84], ["M9", 143.83, 30.84], ["M9", 143.83, 32.84], ["M9", 143.83, 34.84], ["M9", 143.83, 36.84], ["M9", 223.83, 24.84], ["M9", 223.83, 26.84], ["M9", 223.83, 28.84], ["M9", 223.83, 30.84], ["M9", 223.83, 32.84], ["M9", 223.83, 34.84], ["M9", 223.83, 36.84], ["M9", 303.83, 24.84], ["M9", 303.83, 26.84], ["M9", 303.83, 28.84], ["M9", 303.83, 30.84], ["M9", 303.83, 32.84], ["M9", 303.83, 34.84], ["M9", 303.83, 36.84], ["M9", 383.83, 24.84], ["M9", 383.83, 26.84], ["M9", 383.83, 28.84], ["M9", 383.83, 30.84], ["M9", 383.83, 32.84], ["M9", 383.83, 34.84], ["M9", 383.83, 36.84], ["M9", 463.83, 24.84], ["M9", 463.83, 26.84], ["M9", 463.83, 28.84], ["M9", 463.83, 30.84], ["M9", 463.83, 32.84], ["M9", 463.83, 34.84], ["M9", 463.83, 36.84], ["M9", 543.83, 24.84], ["M9", 543.83, 26.84], ["M9", 543.83, 28.84], ["M9", 543.83, 30.84], ["M9", 543.83, 32.84], ["M9", 543.83, 34.84], ["M9", 543.83, 36.84], ["M9", 623.83, 24.84], ["M9", 623.83, 26.84], ["M9", 623.83, 28.84], ["M9", 623.83, 30.84], ["M9", 623.83, 32.84], ["M9", 623.83, 34.84], ["M9", 623.83, 36.84], ["M9", 703.83, 24.84], ["M9", 703.83, 26.84], ["M9", 703.83, 28.84], ["M9", 703.83, 30.84], ["M9", 703.83, 32.84], ["M9", 703.83, 34.84], ["M9", 703.83, 36.84], ["M9", 23.83, 64.84], ["M9", 23.83, 66.84], ["M9", 23.83, 68.84], ["M9", 23.83, 70.84], ["M9", 23.83, 72.84], ["M9", 23.83, 74.84], ["M9", 23.83, 76.84], ["M9", 103.83, 64.84], ["M9", 103.83, 66.84], ["M9", 103.83, 68.84], ["M9", 103.83, 70.84], ["M9", 103.83, 72.84], ["M9", 103.83, 74.84], ["M9", 103.83, 76.84], ["M9", 183.83, 64.84], ["M9", 183.83, 66.84], ["M9", 183.83, 68.84], ["M9", 183.83, 70.84], ["M9", 183.83, 72.84], ["M9", 183.83, 74.84], ["M9", 183.83, 76.84], ["M9", 263.83, 64.84], ["M9", 263.83, 66.84], ["M9", 263.83, 68.84], ["M9", 263.83, 70.84], ["M9", 263.83, 72.84], ["M9", 263.83, 74.84], ["M9", 263.83, 76.84], ["M9", 343.83, 64.84], ["M9", 343.83, 66.84], ["M9", 343.83, 68.84], ["M9", 343.83, 70.84], ["M9", 343.83, 72.84], ["M9", 343.83, 74.84], ["M9", 343.83, 76.84], ["M9", 423.83, 64.84], ["M9", 423.83, 66.84], ["M9", 423.83, 68.84], ["M9", 423.83, 70.84], ["M9", 423.83, 72.84], ["M9", 423.83, 74.84], ["M9", 423.83, 76.84], ["M9", 503.83, 64.84], ["M9", 503.83, 66.84], ["M9", 503.83, 68.84], ["M9", 503.83, 70.84], ["M9", 503.83, 72.84], ["M9", 503.83, 74.84], ["M9", 503.83, 76.84], ["M9", 583.83, 64.84], ["M9", 583.83, 66.84], ["M9", 583.83, 68.84], ["M9", 583.83, 70.84], ["M9", 583.83, 72.84], ["M9", 583.83, 74.84], ["M9", 583.83, 76.84], ["M9", 663.83, 64.84], ["M9", 663.83, 66.84], ["M9", 663.83, 68.84], ["M9", 663.83, 70.84], ["M9", 663.83, 72.84], ["M9", 663.83, 74.84], ["M9", 663.83, 76.84], ["M9", 63.83, 104.84], ["M9", 63.83, 106.84], ["M9", 63.83, 108.84], ["M9", 63.83, 110.84], ["M9", 63.83, 112.84], ["M9", 63.83, 114.84], ["M9", 63.83, 116.84], ["M9", 143.83, 104.84], ["M9", 143.83, 106.84], ["M9", 143.83, 108.84], ["M9", 143.83, 110.84], ["M9", 143.83, 112.84], ["M9", 143.83, 114.84], ["M9", 143.83, 116.84], ["M9", 223.83, 104.84], ["M9", 223.83, 106.84], ["M9", 223.83, 108.84], ["M9", 223.83, 110.84], ["M9", 223.83, 112.84], ["M9", 223.83, 114.84], ["M9", 223.83, 116.84], ["M9", 303.83, 104.84], ["M9", 303.83, 106.84], ["M9", 303.83, 108.84], ["M9", 303.83, 110.84], ["M9", 303.83, 112.84], ["M9", 303.83, 114.84], ["M9", 303.83, 116.84], ["M9", 383.83, 104.84], ["M9", 383.83, 106.84], ["M9", 383.83, 108.84], ["M9", 383.83, 110.84], ["M9", 383.83, 112.84], ["M9", 383.83, 114.84], ["M9", 383.83, 116.84], ["M9", 463.83, 104.84], ["M9", 463.83, 106.84], ["M9", 463.83, 108.84], ["M9", 463.83, 110.84], ["M9", 463.83, 112.84], ["M9", 463.83, 114.84], ["M9", 463.83, 116.84], ["M9", 543.83, 104.84], ["M9", 543.83, 106.84], ["M9", 543.83, 108.84], ["M9", 543.83, 110.84], ["M9", 543.83, 112.84], ["M9", 543.83, 114.84], ["M9", 543.83, 116.84], ["M9", 623.83, 104.84], ["M9", 623.83, 106.84], ["M9", 623.83, 108.84], ["M9", 623.83, 110.84], ["M9", 623.83, 112.84], ["M9", 623.83, 114.84], ["M9", 623.83, 116.84], ["M9", 703.83, 104.84], ["M9", 703.83, 106.84], ["M9", 703.83, 108.84], ["M9", 703.83, 110.84], ["M9", 703.83, 112.84], ["M9", 703.83, 114.84], ["M9", 703.83, 116.84], ["M9", 23.83, 144.84], ["M9", 23.83, 146.84], ["M9", 23.83, 148.84], ["M9", 23.83, 150.84], ["M9", 23.83, 152.84], ["M9", 23.83, 154.84], ["M9", 23.83, 156.84], ["M9", 103.83, 144.84], ["M9", 103.83, 146.84], ["M9", 103.83, 148.84], ["M9", 103.83, 150.84], ["M9", 103.83, 152.84], ["M9", 103.83, 154.84], ["M9", 103.83, 156.84], ["M9", 183.83, 144.84], ["M9", 183.83, 146.84], ["M9", 183.83, 148.84], ["M9", 183.83, 150.84], ["M9", 183.83, 152.84], ["M9", 183.83, 154.84], ["M9", 183.83, 156.84], ["M9", 263.83, 144.84], ["M9", 263.83, 146.84], ["M9", 263.83, 148.84], ["M9", 263.83, 150.84], ["M9", 263.83, 152.84], ["M9", 263.83, 154.84], ["M9", 263.83, 156.84], ["M9", 343.83, 144.84], ["M9", 343.83, 146.84], ["M9", 343.83, 148.84], ["M9", 343.83, 150.84], ["M9", 343.83, 152.84], ["M9", 343.83, 154.84], ["M9", 343.83, 156.84], ["M9", 423.83, 144.84], ["M9", 423.83, 146.84], ["M9", 423.83, 148.84], ["M9", 423.83, 150.84], ["M9", 423.83, 152.84], ["M9", 423.83, 154.84], ["M9", 423.83, 156.84], ["M9", 503.83, 144.84], ["M9", 503.83, 146.84], ["M9", 503.83, 148.84], ["M9", 503.83, 150.84], ["M9", 503.83, 152.84], ["M9", 503.83, 154.84], ["M9", 503.83, 156.84], ["M9", 583.83, 144.84], ["M9", 583.83, 146.84], ["M9", 583.83, 148.84], ["M9", 583.83, 150.84], ["M9", 583.83, 152.84], ["M9", 583.83, 154.84], ["M9", 583.83, 156.84], ["M9", 663.83, 144.84], ["M9", 663.83, 146.84], ["M9", 663.83, 148.84], ["M9", 663.83, 150.84], ["M9", 663.83, 152.84], ["M9", 663.83, 154.84], ["M9", 663.83, 156.84]]

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.bist_done", "u_port*.bist_pass", "u_port*.cfg_ack", "u_port*.sts_link_up",
          "u_port*.sts_crc_err_gray", "u_port*.sts_nak_gray", "u_port*.sts_replay_gray",
          "u_pwr_ctrl.gen_port[*].request_toggle", "u_pwr_ctrl.gen_port[*].ack_toggle",
          "u_pwr_ctrl.gen_port[*].link_fresh"]
reason = "two-stage synchronizers; the partitions' counts are Gray coded and the power-state toggles change once a request"

[[crossing]]
scheme = "qualified"
from   = ["u_pwr_ctrl.gen_port[*].request_target"]
reason = "held from its request toggle until the acknowledge returns, and taken in the link domain only once the synchronized toggle differs from ack_toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_pwr_ctrl.gen_port[*].link_state"]
reason = "held once ack_toggle turns, and taken on the fabric side when the synchronized ack_toggle matches the request toggle"

[[crossing]]
scheme = "other"
from   = ["u_pwr_ctrl.cfg_req"]
reason = "configuration request toggle, synchronized inside the partition by its own two stages (the partition's cfg_req entry)"

[[crossing]]
scheme = "other"
from   = ["u_pwr_ctrl.cfg_keepalive", "u_pwr_ctrl.cfg_replay_timeout"]
reason = "held while cfg_req differs from cfg_ack, and taken inside the partition after its synchronized toggle (the partition's qualified entry)"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register field lies above bit 27, and bits not listed read zero (Albireo-D2D Interface, section 9)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is told from IDLE and BUSY by htrans[1] alone, and no writable field holds write data bits 15 to 12 or 31 to 28"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the top's own chains and the test enables of inferred clock gates are added in layout"
