{
  "top": "siu_lane",
  "files": [
    "rtl/siu_clock_gate.sv",
    "rtl/siu_prefix_adder.sv",
    "rtl/siu_compressor_4to2.sv",
    "rtl/siu_booth_mult.sv",
    "rtl/siu_leading_zeros.sv",
    "rtl/siu_grad_ram.sv",
    "rtl/siu_plane_eval.sv",
    "rtl/siu_recip_seed.sv",
    "rtl/siu_reciprocal.sv",
    "rtl/siu_fp_mult.sv",
    "rtl/siu_result_ram.sv",
    "rtl/siu_result_queue.sv",
    "rtl/siu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "siu_tb",
    "files": [
      "rtl/siu_sync.sv",
      "rtl/siu_reset_sync.sv",
      "rtl/siu_ahb_regs.sv",
      "rtl/siu_config_shadow.sv",
      "rtl/siu_sample_order.sv",
      "rtl/siu_queue_ram.sv",
      "rtl/siu_quad_ingress.sv",
      "rtl/siu_quad_queue.sv",
      "rtl/siu_setup_buffer.sv",
      "rtl/siu_compact.sv",
      "rtl/siu_transport.sv",
      "rtl/siu_return_fifo.sv",
      "rtl/siu_drain.sv",
      "rtl/siu_top.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/siu_tb.sv"
    ],
    "instance": "dut.u_lane0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=coverage +seed=1",
      "+test=coverage +seed=2",
      "+test=coverage +seed=3",
      "+test=coverage +seed=4",
      "+test=ordering +seed=4",
      "+test=config +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=special +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/siu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siu_lane/config.mk",
    "sdc": [
      "constraints/siu_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FP32 multiplier design based on an improved carry-select adder, sections 2 and 3"
    ]
  }
}
