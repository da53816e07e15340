{
  "top": "asmrx",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/acs_backward.sv",
    "rtl/acs_forward.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_regs_core.sv",
    "rtl/branch_store.sv",
    "rtl/canceller.sv",
    "rtl/carrier_loop.sv",
    "rtl/crc_check.sv",
    "rtl/demod.sv",
    "rtl/engine_control.sv",
    "rtl/interleaver.sv",
    "rtl/message_out.sv",
    "rtl/octant_table.sv",
    "rtl/remodulator.sv",
    "rtl/sample_writer.sv",
    "rtl/search.sv",
    "rtl/search_lane.sv",
    "rtl/siso.sv",
    "rtl/slot_control.sv",
    "rtl/slot_port.sv",
    "rtl/turbo_control.sv",
    "rtl/turbo_encoder.sv",
    "rtl/asmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
    "top": "asmrx_tb",
    "files": [
      "tb/asmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collision_r3 +seed=2",
      "+test=edge_offset +seed=3",
      "+test=noise_only +seed=4",
      "+test=repeat +seed=5",
      "+test=cancel_sweep +seed=6",
      "+test=backpressure +seed=7",
      "+test=idle_stream +seed=8",
      "+test=registers +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_apb +seed=11",
      "+test=reset_transfer +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/asmrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/asmrx_func.sdc",
      "constraints/asmrx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "attempt_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
