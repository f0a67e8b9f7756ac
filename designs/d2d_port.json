{
  "top": "d2d_port",
  "files": [
    "rtl/port/d2d_pkg.sv",
    "rtl/common/clkgate.sv",
    "rtl/common/sync2.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_sp_64x256.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/port/port_clkgate.sv",
    "rtl/port/port_csr.sv",
    "rtl/port/port_mbist.sv",
    "rtl/port/link_ctrl.sv",
    "rtl/port/tx_ingress.sv",
    "rtl/port/tx_framer.sv",
    "rtl/port/retry_buf.sv",
    "rtl/port/tx_egress.sv",
    "rtl/port/rx_ingress.sv",
    "rtl/port/rx_check.sv",
    "rtl/port/rx_stage.sv",
    "rtl/port/rx_buf.sv",
    "rtl/port/d2d_port.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_link", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "d2d_port_tb",
    "files": [
      "tb/models/mem_fault_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/port_channel.sv",
      "tb/port_fabric_source.sv",
      "tb/port_fabric_sink.sv",
      "tb/port_scoreboard.sv",
      "tb/d2d_port_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=one_vc",
      "+test=vc_switch",
      "+test=blocked_vc",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset",
      "+test=bist_pass,bist_fail",
      "+test=idle,config,stage_cuts",
      "+test=restart_in_replay,bad_init_chunk,restart_nak,init_then_data",
      "+test=lost_answer,rotating_offers,lowered_timeout"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/d2d_ref.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/d2d_port/config.mk", "sdc": ["flow/d2d_port/func.sdc"]},
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
