{
  "top": "dmt_engine",
  "files": [
    "rtl/common/dmt_pkg.sv",
    "rtl/engine/dmt_twiddle_pkg.sv",
    "rtl/common/dmt_clock_gate.sv",
    "rtl/common/dmt_clock_mux.sv",
    "rtl/common/dmt_regfile.sv",
    "rtl/common/dmt_reset_sync.sv",
    "rtl/common/dmt_ring_framer.sv",
    "rtl/common/dmt_sync.sv",
    "rtl/common/dmt_table_ram.sv",
    "rtl/common/dmt_toggle_receiver.sv",
    "rtl/common/dmt_xdomain_guard.sv",
    "rtl/engine/dmt_backend.sv",
    "rtl/engine/dmt_carry_save.sv",
    "rtl/engine/dmt_coef_stage.sv",
    "rtl/engine/dmt_dft4.sv",
    "rtl/engine/dmt_engine.sv",
    "rtl/engine/dmt_engine_ctrl.sv",
    "rtl/engine/dmt_engine_ring_node.sv",
    "rtl/engine/dmt_engine_status.sv",
    "rtl/engine/dmt_frontend.sv",
    "rtl/engine/dmt_link_rx.sv",
    "rtl/engine/dmt_pair_buffer.sv",
    "rtl/engine/dmt_pair_control.sv",
    "rtl/engine/dmt_pair_former.sv",
    "rtl/engine/dmt_pre_emphasis.sv",
    "rtl/engine/dmt_prefix_reader.sv",
    "rtl/engine/dmt_qam_mapper.sv",
    "rtl/engine/dmt_quantizer.sv",
    "rtl/engine/dmt_reorder_write.sv",
    "rtl/engine/dmt_sdf32.sv",
    "rtl/engine/dmt_sdf_delay.sv",
    "rtl/engine/dmt_sdf_stage.sv",
    "rtl/engine/dmt_step_twiddle.sv",
    "rtl/engine/dmt_stitch_filter.sv",
    "rtl/engine/dmt_stitch_lane.sv",
    "rtl/engine/dmt_stitch_product.sv",
    "rtl/engine/dmt_stitch_tail.sv",
    "rtl/engine/dmt_tables.sv",
    "rtl/engine/dmt_transform.sv",
    "rtl/engine/dmt_twiddle_mult.sv",
    "rtl/engine/dmt_twiddle_octant.sv",
    "rtl/engine/dmt_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmt_engine_tb",
    "files": [
      "tb/dmt_ring_host.sv",
      "tb/dmt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=typical",
      "+test=maxload",
      "+test=skip",
      "+test=apply",
      "+test=tables",
      "+test=mismatch",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=test_mode_reset",
      "+test=steady_workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmt_model/__init__.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmt_engine.mk",
    "sdc": [
      "constraints/dmt_engine.func.sdc"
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
