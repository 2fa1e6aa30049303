{
  "top": "rcmc",
  "files": [
    "rtl/common/rcmc_pkg.sv",
    "rtl/common/rcmc_sine_pkg.sv",
    "rtl/common/rcmc_clock_gate.sv",
    "rtl/common/rcmc_sync.sv",
    "rtl/common/rcmc_reset_sync.sv",
    "rtl/common/rcmc_sram_2p256x32.sv",
    "rtl/common/rcmc_sram_1p1024x64.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_fft.sv",
    "rtl/lane/lane_fft_butterfly.sv",
    "rtl/lane/lane_fft_sram_delay.sv",
    "rtl/lane/lane_fft_twiddle.sv",
    "rtl/lane/lane_power.sv",
    "rtl/lane/lane_ramp.sv",
    "rtl/lane/rcmc_lane.sv",
    "rtl/top/rcmc_link_rx.sv",
    "rtl/top/rcmc_mapper.sv",
    "rtl/top/rcmc_dispatch.sv",
    "rtl/top/rcmc_scheduler.sv",
    "rtl/top/rcmc_bank_rmw.sv",
    "rtl/top/rcmc_stacker.sv",
    "rtl/top/rcmc_drain.sv",
    "rtl/top/rcmc_async_fifo.sv",
    "rtl/top/rcmc_packetizer.sv",
    "rtl/top/rcmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pkt_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcmc_tb",
    "files": [
      "tb/rcmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=reversed +period_ns=8.0",
      "+test=take_start +period_ns=8.0",
      "+test=bank_collisions +period_ns=8.0",
      "+test=limits +period_ns=8.0",
      "+test=errors +period_ns=8.0",
      "+test=backpressure +period_ns=8.0",
      "+test=core_reset +period_ns=8.0",
      "+test=pkt_reset +period_ns=8.0",
      "+test=both_resets +period_ns=8.0",
      "+test=bank_collisions,limits +seed=2 +period_ns=8.0",
      "+test=announcements +period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rcmc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
