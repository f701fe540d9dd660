{
  "top": "rtu_slice",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sram.sv",
    "rtl/rtu_gated_word.sv",
    "rtl/rtu_write_enable.sv",
    "rtl/rtu_byte_shifter.sv",
    "rtl/rtu_chunk.sv",
    "rtl/rtu_allocator.sv",
    "rtl/rtu_comparator.sv",
    "rtl/rtu_delta_length.sv",
    "rtl/rtu_delta.sv",
    "rtl/rtu_lane_layout.sv",
    "rtl/rtu_lane_sums.sv",
    "rtl/rtu_front.sv",
    "rtl/rtu_merge.sv",
    "rtl/rtu_ring.sv",
    "rtl/rtu_drain.sv",
    "rtl/rtu_slice_regs.sv",
    "rtl/rtu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trace",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wickham_rtu_tb",
    "files": [
      "rtl/rtu_sync.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_hold_handshake.sv",
      "rtl/rtu_trace_fifo.sv",
      "rtl/rtu_config_decoder.sv",
      "rtl/rtu_cross_trigger.sv",
      "rtl/rtu_funnel_control.sv",
      "rtl/rtu_funnel_stop.sv",
      "rtl/rtu_register_stop.sv",
      "rtl/rtu_timestamp.sv",
      "rtl/rtu_top_regs.sv",
      "rtl/wickham_rtu.sv",
      "model/rtu_model_pkg.sv",
      "tb/rtu_tb_pkg.sv",
      "tb/wickham_rtu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2 +fabric_ns=1.37",
      "+test=circular",
      "+test=stream",
      "+test=flush",
      "+test=config",
      "+test=reset_trace",
      "+test=reset_fabric",
      "+test=fifo",
      "+test=records",
      "+test=sync"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_slice/config.mk",
    "sdc": [
      "constraints/rtu_slice_func.sdc"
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