{
  "top": "cwr_packer",
  "files": [
    "rtl/cwr_pkg.sv",
    "rtl/cwr_clock_gate.sv",
    "rtl/cwr_sram_256x64.sv",
    "rtl/cwr_packer_crc.sv",
    "rtl/cwr_packer_ingress.sv",
    "rtl/cwr_packer_table.sv",
    "rtl/cwr_packer_align.sv",
    "rtl/cwr_packer_spill.sv",
    "rtl/cwr_packer_cw.sv",
    "rtl/cwr_packer_buf.sv",
    "rtl/cwr_packer_egress.sv",
    "rtl/cwr_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cwr_tb",
    "files": [
      "rtl/cwr_sync.sv",
      "rtl/cwr_reset_sync.sv",
      "rtl/cwr_cfg_port.sv",
      "rtl/cwr_regs.sv",
      "rtl/cwr_rba.sv",
      "rtl/cwr_charge.sv",
      "rtl/cwr_alloc.sv",
      "rtl/cwr_ingress.sv",
      "rtl/cwr_xbar.sv",
      "rtl/cwr.sv",
      "tb/cwr_model_pkg.sv",
      "tb/cwr_tb_pkg.sv",
      "tb/cwr_tb.sv"
    ],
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
    ],
    "instance": "dut.u_packer0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cwr_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cwr_packer_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
