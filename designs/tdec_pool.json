{
  "top": "tdec_pool",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/sram_sp.sv",
    "rtl/descriptor_store.sv",
    "rtl/hd_collector.sv",
    "rtl/llr_crossbar.sv",
    "rtl/march_test.sv",
    "rtl/mbist_controller.sv",
    "rtl/beat_fifo.sv",
    "rtl/output_reassembly.sv",
    "rtl/reorder_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/stream_intake.sv",
    "rtl/clock_gate.sv",
    "rtl/register_queue.sv",
    "rtl/sram_tp_1024x32.sv",
    "rtl/extrinsic_store.sv",
    "rtl/hd_drain.sv",
    "rtl/llr_buffer.sv",
    "rtl/mbist_engine.sv",
    "rtl/qpp_interleaver.sv",
    "rtl/result_writer.sv",
    "rtl/siso_acs.sv",
    "rtl/siso_llr_output.sv",
    "rtl/siso_register_file.sv",
    "rtl/siso_engine.sv",
    "rtl/step_feeder.sv",
    "rtl/stop_unit.sv",
    "rtl/subdecoder_control.sv",
    "rtl/tdec_subdecoder.sv",
    "rtl/tdec_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.36,
      "target_ns": 11.36
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_pool_tb",
    "files": [
      "tb/tdec_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mixed",
      "+test=heads",
      "+test=single",
      "+test=sizes",
      "+test=crcfail",
      "+test=apb",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "tdec_subdecoder"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdec_pool.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
