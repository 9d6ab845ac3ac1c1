{
  "top": "wetzlar_otas",
  "files": [
    "rtl/beam_sequencer.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/clock_gen.v",
    "rtl/fft_butterfly.v",
    "rtl/frame_timer.v",
    "rtl/gold_sequence.v",
    "rtl/group_correlator.v",
    "rtl/peak_tracker.v",
    "rtl/pss_lane.v",
    "rtl/pss_replica_rom.v",
    "rtl/sram_128x64.v",
    "rtl/pss_correlator.v",
    "rtl/register_file.v",
    "rtl/report_stream.v",
    "rtl/ring_node.v",
    "rtl/toggle_handshake.v",
    "rtl/sample_ingress.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/ssb_capture.v",
    "rtl/sss_detector.v",
    "rtl/twiddle_rom.v",
    "rtl/ssb_fft.v",
    "rtl/timing_divider.v",
    "rtl/timing_multiplier.v",
    "rtl/timing_loop.v",
    "rtl/wetzlar_otas.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_dfe",
      "period_ns": 8.138021,
      "target_ns": 8.138021
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dfe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wetzlar_otas_tb",
    "files": [
      "tb/wetzlar_otas_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_n30",
      "+test=workload_n15",
      "+test=reset_core,reset_record,reset_release",
      "+test=reset_dfe,reset_frame_start",
      "+test=reset_ring",
      "+test=backpressure",
      "+test=ring_errors,frame_limit",
      "+test=holdover,drift_crossing",
      "+test=lmax8,peak_table,nid2_choice,beam_pair",
      "+test=freq_offsets,metric_tie",
      "+test=wrap_phase,interferer",
      "+test=rate_switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/*.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_core_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
