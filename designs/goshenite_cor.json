{
  "top": "goshenite_cor",
  "files": [
    "rtl/top/cor_ahb_slave.sv",
    "rtl/top/cor_align.sv",
    "rtl/top/cor_cfg_handshake.sv",
    "rtl/top/cor_link.sv",
    "rtl/top/cor_out_fifo.sv",
    "rtl/top/cor_readout_ctrl.sv",
    "rtl/top/cor_regs.sv",
    "rtl/top/cor_reset_hold.sv",
    "rtl/top/cor_sequencer.sv",
    "rtl/top/cor_spine.sv",
    "rtl/top/cor_status_sync.sv",
    "rtl/top/cor_table_fifo.sv",
    "rtl/top/cor_table_loader.sv",
    "rtl/top/goshenite_cor.sv",
    "rtl/common/cor_sync.sv",
    "rtl/common/cor_reset_sync.sv",
    "rtl/partition/cor_back.sv",
    "rtl/partition/cor_canceller.sv",
    "rtl/partition/cor_carry_save.sv",
    "rtl/partition/cor_cfg.sv",
    "rtl/partition/cor_code_gen.sv",
    "rtl/partition/cor_ctrl.sv",
    "rtl/partition/cor_doppler.sv",
    "rtl/partition/cor_lane.sv",
    "rtl/partition/cor_lane_array.sv",
    "rtl/partition/cor_planes.sv",
    "rtl/partition/cor_power.sv",
    "rtl/partition/cor_readout.sv",
    "rtl/partition/cor_rx.sv",
    "rtl/partition/cor_sample_buf.sv",
    "rtl/partition/cor_sidelobe.sv",
    "rtl/partition/cor_targets.sv",
    "rtl/partition/cor_twiddle.sv",
    "rtl/partition/cor_unload.sv",
    "rtl/sram/cor_sram_128x64.sv",
    "rtl/sram/cor_sram_256x32.sv",
    "rtl/common/cor_icg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "goshenite_cor_tb",
    "files": [
      "tb/goshenite_cor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames +case=top_code_swap +early_commit=1 +tready=stress",
      "+test=errors +case=top_basic",
      "+test=resets +case=top_code_swap",
      "+test=overrun +case=top_basic",
      "+test=frames +case=top_long",
      "+test=stall_boundary +case=top_basic",
      "+test=table_race +case=top_table_race",
      "+test=reset_config +case=top_basic",
      "+test=reset_phase +case=top_basic",
      "+test=code_reload +case=top_code_swap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/goshenite_model.py",
  "macros": [
    "cor_rx",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/goshenite_cor.tcl",
    "sdc": [
      "constraints/goshenite_cor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ]
}
