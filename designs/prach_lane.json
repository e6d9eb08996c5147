{
  "top": "prach_lane",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/gen/ifft_twiddle_rom.sv",
    "rtl/gen/zc_table.sv",
    "rtl/conj_mult.sv",
    "rtl/delay_line_flop.sv",
    "rtl/delay_line_sram.sv",
    "rtl/ifft_1024.sv",
    "rtl/ifft_bf1.sv",
    "rtl/ifft_bf2.sv",
    "rtl/ifft_delay.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/pdp_accum.sv",
    "rtl/pdp_fifo.sv",
    "rtl/pdp_readout.sv",
    "rtl/prach_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/zc_gen.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sram_2p_256x32.sv",
    "rtl/ihp/sram_sp_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/cfg_cdc.sv",
      "rtl/cfg_link.sv",
      "rtl/cfg_ring.sv",
      "rtl/cfg_status_cdc.sv",
      "rtl/lane_hop.sv",
      "rtl/pair_test.sv",
      "rtl/pass_ctrl.sv",
      "rtl/peak_picker.sv",
      "rtl/picker_pair.sv",
      "rtl/qinv_serial.sv",
      "rtl/report_fifo.sv",
      "rtl/rpt_egress.sv",
      "rtl/running_max.sv",
      "rtl/shorebird_prach.sv",
      "rtl/spec_buffer.sv",
      "rtl/spec_ingress.sv",
      "rtl/status_counters.sv",
      "rtl/sync_2ff.sv",
      "rtl/threshold_mult.sv",
      "rtl/window_setup.sv",
      "rtl/window_track.sv",
      "rtl/ihp/sram_sp_256x32.sv",
      "tb/prach_port_checks.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=eightroot",
      "+test=backpressure +seed=2",
      "+test=framing",
      "+test=config +seed=3",
      "+test=doppler",
      "+test=gaps",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=both_reset +seed=6",
      "+test=transfer_core +seed=7",
      "+test=transfer_ring +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prach_lane/setup.tcl",
    "sdc": [
      "constraints/prach_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}