{
  "top": "chaffinch",
  "files": [
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/stave_bank.sv",
    "build/eco/src/rtl/result_buffer.sv",
    "build/eco/src/rtl/corr_memory.sv",
    "build/eco/src/rtl/beam_table.sv",
    "build/eco/src/rtl/stave_rx.sv",
    "build/eco/src/rtl/stave_xbar.sv",
    "build/eco/src/rtl/sine_table.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/beam_lane.sv",
    "build/eco/src/rtl/beam_sequencer.sv",
    "build/eco/src/rtl/correlator_multiplier.sv",
    "build/eco/src/rtl/correlator_divider.sv",
    "build/eco/src/rtl/correlator_sqrt.sv",
    "build/eco/src/rtl/correlator_cordic.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/beam_tx.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/mbist_collar.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/chaffinch_core.sv",
    "build/eco/src/rtl/chaffinch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "stave_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chaffinch_tb",
    "files": [
      "build/eco/src/tb/chaffinch_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=ping,ping_queued",
      "+test=bist,bist_inject",
      "+test=bist_traffic",
      "+test=bist_busy",
      "+test=reset_stave",
      "+test=reset_core",
      "+test=reset_chip",
      "+test=fast_arrivals",
      "+test=spi_load",
      "+test=coherent,phase_wrap",
      "+test=spi_release,test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chaffinch_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "snapshot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
