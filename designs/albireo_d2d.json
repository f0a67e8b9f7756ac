{
  "top": "albireo_d2d",
  "files": ["rtl/port/d2d_pkg.sv", "rtl/common/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_fab", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_link_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "albireo_d2d_tb",
    "files": ["tb/models/mem_fault_pkg.sv", "tb/bench_pkg.sv", "tb/top_channel.sv", "tb/top_fabric_source.sv",
              "tb/top_fabric_sink.sv", "tb/top_ahb_manager.sv", "tb/albireo_d2d_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=errors", "+test=partial", "+test=idle", "+test=one_way",
                 "+test=credits", "+test=off_on", "+test=resets", "+test=bist", "+test=registers",
                 "+test=session", "+test=delays"]
  },
  "spec": "doc/plan.rst",
  "model": "model/d2d_ref.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "d2d_port"],
  "platform": "asap7",
  "flow": {"config": "flow/albireo_d2d/config.mk", "sdc": ["flow/albireo_d2d/func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
