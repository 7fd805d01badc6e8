{
  "top": "sidx_slice",
  "files": [
    "rtl/sidx_pkg.sv",
    "rtl/sidx_hash_pkg.sv",
    "rtl/sidx_bist_march.sv",
    "rtl/sidx_clock_gate.sv",
    "rtl/sidx_reset_sync.sv",
    "rtl/sidx_secded_dec.sv",
    "rtl/sidx_secded_enc.sv",
    "rtl/sidx_sram_256x128.sv",
    "rtl/sidx_sram_256x64.sv",
    "rtl/sidx_sram_64x256.sv",
    "rtl/sidx_sync.sv",
    "rtl/sidx_slice_pkg.sv",
    "rtl/sidx_slice_access.sv",
    "rtl/sidx_slice_bist.sv",
    "rtl/sidx_slice_bypass.sv",
    "rtl/sidx_slice_clear.sv",
    "rtl/sidx_slice_expiry.sv",
    "rtl/sidx_slice_fifo.sv",
    "rtl/sidx_slice_issue.sv",
    "rtl/sidx_slice_locate.sv",
    "rtl/sidx_slice_scrub.sv",
    "rtl/sidx_slice_strike.sv",
    "rtl/sidx_slice_way.sv",
    "rtl/sidx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "sidx_tb",
    "files": [
      "rtl/sidx_composer_pkg.sv",
      "rtl/sidx_composer_beat_fifo.sv",
      "rtl/sidx_composer_bypass.sv",
      "rtl/sidx_composer_clear.sv",
      "rtl/sidx_composer_compare.sv",
      "rtl/sidx_composer_decode.sv",
      "rtl/sidx_composer_extract.sv",
      "rtl/sidx_composer_insert.sv",
      "rtl/sidx_composer_issue.sv",
      "rtl/sidx_composer_relocate.sv",
      "rtl/sidx_composer_root_bank.sv",
      "rtl/sidx_composer_root_queue.sv",
      "rtl/sidx_composer_scrub.sv",
      "rtl/sidx_composer_stash.sv",
      "rtl/sidx_composer.sv",
      "rtl/sidx_top_alloc.sv",
      "rtl/sidx_top_reg_port.sv",
      "rtl/sidx_top_regs.sv",
      "rtl/sidx_top_rob.sv",
      "rtl/sidx_top_seq.sv",
      "rtl/sidx_top_xbar.sv",
      "rtl/sidx_top.sv",
      "tb/sidx_fault_pkg.sv",
      "model/sidx_model_pkg.sv",
      "tb/sidx_tb_if.sv",
      "tb/sidx_tb_pkg.sv",
      "tb/sidx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=one_bank",
      "+test=roots",
      "+test=errors",
      "+test=bist",
      "+test=resets",
      "+test=regs",
      "+test=full",
      "+test=stash",
      "+test=random",
      "+test=scrub"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sidx_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sidx_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
