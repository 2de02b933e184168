{
  "top": "chaffinch",
  "files": [
    "build/lanes4/src/rtl/synchronizer.sv",
    "build/lanes4/src/rtl/reset_sync.sv",
    "build/lanes4/src/rtl/clock_gate.sv",
    "build/lanes4/src/rtl/clock_mux.sv",
    "build/lanes4/src/rtl/clock_reset.sv",
    "build/lanes4/src/rtl/stave_bank.sv",
    "build/lanes4/src/rtl/result_buffer.sv",
    "build/lanes4/src/rtl/corr_memory.sv",
    "build/lanes4/src/rtl/beam_table.sv",
    "build/lanes4/src/rtl/stave_rx.sv",
    "build/lanes4/src/rtl/stave_xbar.sv",
    "build/lanes4/src/rtl/sine_table.sv",
    "build/lanes4/src/rtl/lane_multiplier.sv",
    "build/lanes4/src/rtl/beam_lane.sv",
    "build/lanes4/src/rtl/beam_sequencer.sv",
    "build/lanes4/src/rtl/correlator_multiplier.sv",
    "build/lanes4/src/rtl/correlator_divider.sv",
    "build/lanes4/src/rtl/correlator_sqrt.sv",
    "build/lanes4/src/rtl/correlator_cordic.sv",
    "build/lanes4/src/rtl/correlator.sv",
    "build/lanes4/src/rtl/beam_tx.sv",
    "build/lanes4/src/rtl/spi_slave.sv",
    "build/lanes4/src/rtl/csr.sv",
    "build/lanes4/src/rtl/mbist_collar.sv",
    "build/lanes4/src/rtl/mbist_ctrl.sv",
    "build/lanes4/src/rtl/chaffinch_core.sv",
    "build/lanes4/src/rtl/chaffinch.sv"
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
      "build/lanes4/src/tb/chaffinch_tb.sv"
    ],
    "inc": [
      "build/lanes4/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=ping,ping_queued",
      "+test=bist,bist_inject,read_stale,request_wait_read,request_wait_write,read_slow_core",
      "+test=bist_traffic",
      "+test=bist_busy",
      "+test=reset_stave",
      "+test=reset_core",
      "+test=reset_chip,spi_reset_select",
      "+test=fast_arrivals",
      "+test=spi_load",
      "+test=coherent,phase_wrap",
      "+test=spi_release,test_mode,test_mode_soft_reset,test_mode_bist,beam_reset_edge"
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
      "constraints/parts/func.sdc"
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
