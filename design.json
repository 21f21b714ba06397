{
  "top": "fulmar_mudl",
  "files": [
    "rtl/fm_pkg.sv",
    "rtl/fm_clock_gate.sv",
    "rtl/fm_sync.sv",
    "rtl/fm_reset_sync.sv",
    "rtl/fm_sram_payload.sv",
    "rtl/fm_sram_bitmap.sv",
    "rtl/fm_sram_station.sv",
    "rtl/fm_sram_sequence.sv",
    "rtl/fm_sram_queue.sv",
    "rtl/fm_onehot_select.sv",
    "rtl/fm_reg_port.sv",
    "rtl/fm_ingress.sv",
    "rtl/fm_payload_buffer.sv",
    "rtl/fm_replicator.sv",
    "rtl/fm_user_queues.sv",
    "rtl/fm_length_evaluator.sv",
    "rtl/fm_ru_allocator.sv",
    "rtl/fm_assembler_user.sv",
    "rtl/fm_assembler.sv",
    "rtl/fm_completion.sv",
    "rtl/fulmar_mudl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fm_tb",
    "files": [
      "tb/fm_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=plans",
      "+test=review",
      "+test=tables",
      "+test=phy",
      "+test=pages",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing +seed=1",
      "+test=crossing +seed=2",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fm_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}