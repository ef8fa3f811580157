{
  "top": "cwr",
  "files": [
    "rtl/cwr_pkg.sv",
    "rtl/cwr_clock_gate.sv",
    "rtl/cwr_sync.sv",
    "rtl/cwr_sram_256x64.sv",
    "rtl/cwr_reset_sync.sv",
    "rtl/cwr_cfg_port.sv",
    "rtl/cwr_link_merge.sv",
    "rtl/cwr_regs.sv",
    "rtl/cwr_rba.sv",
    "rtl/cwr_charge.sv",
    "rtl/cwr_alloc.sv",
    "rtl/cwr_ingress.sv",
    "rtl/cwr_xbar.sv",
    "rtl/cwr_packer_crc.sv",
    "rtl/cwr_packer_ingress.sv",
    "rtl/cwr_packer_table.sv",
    "rtl/cwr_packer_align.sv",
    "rtl/cwr_packer_spill.sv",
    "rtl/cwr_packer_cw.sv",
    "rtl/cwr_packer_buf.sv",
    "rtl/cwr_packer_egress.sv",
    "rtl/cwr_packer.sv",
    "rtl/cwr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9765625, "target_ns": 0.9765625},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cwr_tb",
    "files": ["tb/cwr_model_pkg.sv", "tb/cwr_tb_pkg.sv", "tb/cwr_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=shortened",
      "+test=capacity",
      "+test=strobes",
      "+test=backtoback",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=egress_order",
      "+test=partial",
      "+test=gap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cwr_model_pkg.sv",
  "macros": ["fakeram_256x64", "cwr_packer"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/cwr_func.sdc"]},
  "goal": {"figure": "bench_ingress_beats_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
