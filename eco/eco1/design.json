{
  "top": "nene_edch",
  "files": [
    "build/eco1/src/rtl/edch_back.sv",
    "build/eco1/src/rtl/edch_backend.sv",
    "build/eco1/src/rtl/edch_backend_decision.sv",
    "build/eco1/src/rtl/edch_backend_derate.sv",
    "build/eco1/src/rtl/edch_backend_fifo.sv",
    "build/eco1/src/rtl/edch_backend_pass.sv",
    "build/eco1/src/rtl/edch_backend_table.sv",
    "build/eco1/src/rtl/edch_chipsum_pipe.sv",
    "build/eco1/src/rtl/edch_clock_gate.sv",
    "build/eco1/src/rtl/edch_combiner.sv",
    "build/eco1/src/rtl/edch_config.sv",
    "build/eco1/src/rtl/edch_core_reset.sv",
    "build/eco1/src/rtl/edch_delay_line.sv",
    "build/eco1/src/rtl/edch_edpcch_dec.sv",
    "build/eco1/src/rtl/edch_finger.sv",
    "build/eco1/src/rtl/edch_finger_round.sv",
    "build/eco1/src/rtl/edch_front.sv",
    "build/eco1/src/rtl/edch_front_control.sv",
    "build/eco1/src/rtl/edch_harq.sv",
    "build/eco1/src/rtl/edch_long_code.sv",
    "build/eco1/src/rtl/edch_reset_sync.sv",
    "build/eco1/src/rtl/edch_ring.sv",
    "build/eco1/src/rtl/edch_sample_in.sv",
    "build/eco1/src/rtl/edch_sram_2048x64.sv",
    "build/eco1/src/rtl/edch_sram_delay.sv",
    "build/eco1/src/rtl/edch_sram_etfci.sv",
    "build/eco1/src/rtl/edch_symbol_buf.sv",
    "build/eco1/src/rtl/edch_sync.sv",
    "build/eco1/src/rtl/nene_edch.sv"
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
      "build/eco1/src/tb/nene_edch_tb.sv"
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
      "+case=ring +ring_period_ns=50",
      "+case=ring +ring_period_ns=200",
      "+case=early_markers +seed=6 +ring_ratio=4"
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
