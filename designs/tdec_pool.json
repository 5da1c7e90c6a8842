{
  "top": "tdec_pool",
  "files": [
    "build/tdec_pool/rtl/tdec_pkg.sv",
    "build/tdec_pool/rtl/clock_mux.sv",
    "build/tdec_pool/rtl/reset_sync.sv",
    "build/tdec_pool/rtl/sync_cell.sv",
    "build/tdec_pool/rtl/apb_bridge.sv",
    "build/tdec_pool/rtl/control_registers.sv",
    "build/tdec_pool/rtl/sram_sp.sv",
    "build/tdec_pool/rtl/descriptor_store.sv",
    "build/tdec_pool/rtl/hd_collector.sv",
    "build/tdec_pool/rtl/llr_crossbar.sv",
    "build/tdec_pool/rtl/march_test.sv",
    "build/tdec_pool/rtl/mbist_controller.sv",
    "build/tdec_pool/rtl/beat_fifo.sv",
    "build/tdec_pool/rtl/output_reassembly.sv",
    "build/tdec_pool/rtl/reorder_buffer.sv",
    "build/tdec_pool/rtl/scheduler.sv",
    "build/tdec_pool/rtl/stream_intake.sv",
    "build/tdec_pool/rtl/clock_gate.sv",
    "build/tdec_pool/rtl/register_queue.sv",
    "build/tdec_pool/rtl/sram_tp_1024x32.sv",
    "build/tdec_pool/rtl/extrinsic_store.sv",
    "build/tdec_pool/rtl/hd_drain.sv",
    "build/tdec_pool/rtl/llr_buffer.sv",
    "build/tdec_pool/rtl/mbist_engine.sv",
    "build/tdec_pool/rtl/qpp_interleaver.sv",
    "build/tdec_pool/rtl/result_writer.sv",
    "build/tdec_pool/rtl/siso_acs.sv",
    "build/tdec_pool/rtl/siso_llr_output.sv",
    "build/tdec_pool/rtl/siso_register_file.sv",
    "build/tdec_pool/rtl/siso_engine.sv",
    "build/tdec_pool/rtl/step_feeder.sv",
    "build/tdec_pool/rtl/stop_unit.sv",
    "build/tdec_pool/rtl/subdecoder_control.sv",
    "build/tdec_pool/rtl/tdec_subdecoder.sv",
    "build/tdec_pool/rtl/tdec_pool.sv"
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
