{
  "top": "lindyhop_acq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/test_hold.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_1r1w_64x64.sv",
    "rtl/ram_sp_256x64.sv",
    "rtl/ram_sp_256x128.sv",
    "rtl/slice/acq_slice.sv",
    "rtl/slice/carrier_nco.sv",
    "rtl/slice/code_gen.sv",
    "rtl/slice/complex_multiplier.sv",
    "rtl/slice/constant_rotator.sv",
    "rtl/slice/corner_turn.sv",
    "rtl/slice/correlator.sv",
    "rtl/slice/dump_round.sv",
    "rtl/slice/epoch_dump.sv",
    "rtl/slice/fft_stage.sv",
    "rtl/slice/hyp_lane.sv",
    "rtl/slice/peak_tracker.sv",
    "rtl/slice/report_hold.sv",
    "rtl/slice/search_ctrl.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/slice_regs.sv",
    "rtl/top/agc.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/epoch_timer.sv",
    "rtl/top/fe_capture.sv",
    "rtl/top/lindyhop_acq.sv",
    "rtl/top/merge_queue.sv",
    "rtl/top/merge_stage.sv",
    "rtl/top/peak_merge.sv",
    "rtl/top/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lindyhop_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_agent.sv",
      "tb/link_agent.sv",
      "tb/lindyhop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=bit_edge +ready=70 +seed=2",
      "+test=two_dwells +case=two_dwells,many_dwells +ready=50 +seed=3",
      "+test=saturation +case=saturation,last_pass +gaps=0 +seed=4",
      "+test=tmark +case=tmark,tmark_periodic +ready=85 +seed=5",
      "+test=backpressure +seed=6",
      "+test=ring +case=ring +gaps=4 +seed=7",
      "+test=resets +seed=8",
      "+test=core_reset +case=one_window +seed=9",
      "+test=ring_reset +case=one_window +seed=10",
      "+test=start_reset +case=one_window +seed=11",
      "+test=agc +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "rf_frontend",
    "acq_slice",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lindyhop_acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": 16.368
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
