{
  "top": "nene_edch",
  "files": [
    "rtl/edch_back.sv",
    "rtl/edch_backend.sv",
    "rtl/edch_backend_decision.sv",
    "rtl/edch_backend_derate.sv",
    "rtl/edch_backend_fifo.sv",
    "rtl/edch_backend_pass.sv",
    "rtl/edch_backend_rate_match.sv",
    "rtl/edch_backend_table.sv",
    "rtl/edch_chipsum_pipe.sv",
    "rtl/edch_clock_gate.sv",
    "rtl/edch_combiner.sv",
    "rtl/edch_config.sv",
    "rtl/edch_core_reset.sv",
    "rtl/edch_delay_line.sv",
    "rtl/edch_edpcch_dec.sv",
    "rtl/edch_finger.sv",
    "rtl/edch_finger_round.sv",
    "rtl/edch_front.sv",
    "rtl/edch_front_control.sv",
    "rtl/edch_harq.sv",
    "rtl/edch_long_code.sv",
    "rtl/edch_reset_sync.sv",
    "rtl/edch_ring.sv",
    "rtl/edch_sample_in.sv",
    "rtl/edch_sram_2048x64.sv",
    "rtl/edch_sram_delay.sv",
    "rtl/edch_sram_etfci.sv",
    "rtl/edch_symbol_buf.sv",
    "rtl/edch_sync.sv",
    "rtl/nene_edch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.76,
      "target_ns": 11.76
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "nene_edch_tb",
    "files": [
      "tb/nene_edch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=sustained",
      "+case=idle",
      "+case=partial",
      "+case=harq +seed=2 +ring_ratio=4",
      "+case=invalid +ring_ratio=4",
      "+case=resets +seed=3 +ring_ratio=4",
      "+case=table_resets +ring_ratio=4",
      "+case=register_resets +ring_ratio=4",
      "+case=cut_reset +seed=5 +ring_ratio=4",
      "+case=ring +ring_period_ns=200",
      "+case=early_markers +seed=6 +ring_ratio=4",
      "+case=standard_user +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edch_rx.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nene_edch.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
