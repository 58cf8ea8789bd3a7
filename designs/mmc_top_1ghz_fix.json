{
  "top": "mmc_top",
  "files": [
    "build/mmc_fix/src/rtl/mmc_pkg.sv",
    "build/mmc_fix/src/rtl/mmc_bch_arith_pkg.sv",
    "build/mmc_fix/src/rtl/mmc_apb_slave.sv",
    "build/mmc_fix/src/rtl/mmc_bch_chien.sv",
    "build/mmc_fix/src/rtl/mmc_bch_decoder.sv",
    "build/mmc_fix/src/rtl/mmc_bch_encoder.sv",
    "build/mmc_fix/src/rtl/mmc_bch_solver.sv",
    "build/mmc_fix/src/rtl/mmc_bch_syndrome.sv",
    "build/mmc_fix/src/rtl/mmc_bch_unpack.sv",
    "build/mmc_fix/src/rtl/mmc_bist_ctrl.sv",
    "build/mmc_fix/src/rtl/mmc_chan.sv",
    "build/mmc_fix/src/rtl/mmc_chan_buffer.sv",
    "build/mmc_fix/src/rtl/mmc_chan_capture.sv",
    "build/mmc_fix/src/rtl/mmc_chan_cmd_fifo.sv",
    "build/mmc_fix/src/rtl/mmc_chan_correct.sv",
    "build/mmc_fix/src/rtl/mmc_chan_halves.sv",
    "build/mmc_fix/src/rtl/mmc_chan_phy.sv",
    "build/mmc_fix/src/rtl/mmc_chan_playback.sv",
    "build/mmc_fix/src/rtl/mmc_chan_program.sv",
    "build/mmc_fix/src/rtl/mmc_chan_record.sv",
    "build/mmc_fix/src/rtl/mmc_chan_sequencer.sv",
    "build/mmc_fix/src/rtl/mmc_clock_gate.sv",
    "build/mmc_fix/src/rtl/mmc_clock_reset.sv",
    "build/mmc_fix/src/rtl/mmc_coll_slice.sv",
    "build/mmc_fix/src/rtl/mmc_collector.sv",
    "build/mmc_fix/src/rtl/mmc_dist_slice.sv",
    "build/mmc_fix/src/rtl/mmc_distributor.sv",
    "build/mmc_fix/src/rtl/mmc_fail_queue.sv",
    "build/mmc_fix/src/rtl/mmc_gf_cmult.sv",
    "build/mmc_fix/src/rtl/mmc_gf_mult.sv",
    "build/mmc_fix/src/rtl/mmc_regs.sv",
    "build/mmc_fix/src/rtl/mmc_reset_sync.sv",
    "build/mmc_fix/src/rtl/mmc_sched.sv",
    "build/mmc_fix/src/rtl/mmc_sched_die.sv",
    "build/mmc_fix/src/rtl/mmc_sched_dispatch.sv",
    "build/mmc_fix/src/rtl/mmc_sched_fifo.sv",
    "build/mmc_fix/src/rtl/mmc_sched_intake.sv",
    "build/mmc_fix/src/rtl/mmc_sched_lane.sv",
    "build/mmc_fix/src/rtl/mmc_sched_table.sv",
    "build/mmc_fix/src/rtl/mmc_sram_256x64.sv",
    "build/mmc_fix/src/rtl/mmc_sram_64x28.sv",
    "build/mmc_fix/src/rtl/mmc_stripe_seq.sv",
    "build/mmc_fix/src/rtl/mmc_sync.sv",
    "build/mmc_fix/src/rtl/mmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mmc_top_tb",
    "files": [
      "build/mmc_fix/src/tests/models/ICGx1_ASAP7_75t_R.sv",
      "build/mmc_fix/src/tests/mmc_tb_pkg.sv",
      "build/mmc_fix/src/tests/mmc_flash_model.sv",
      "build/mmc_fix/src/tests/mmc_apb_master.sv",
      "build/mmc_fix/src/tests/mmc_stream_source.sv",
      "build/mmc_fix/src/tests/mmc_stream_sink.sv",
      "build/mmc_fix/src/tests/mmc_phy_monitor.sv",
      "build/mmc_fix/src/tests/mmc_port_checker.sv",
      "build/mmc_fix/src/tests/mmc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 50,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=bist +period_ns=1.0",
      "+test=bist_fault +macro_fault=u_chan2.u_buffer.g_macro[1] +bist_expect=00000200 +period_ns=1.0",
      "+test=bist_fault +macro_fault=g_lane[3].u_lane.u_queue +bist_expect=00800000 +period_ns=1.0",
      "+test=bist_fault +macro_fault=u_macro +bist_expect=00ffffff +macro_fault_ns=40000 +period_ns=1.0",
      "+test=r1_r2_playback +period_ns=1.0",
      "+test=r3_session_ends +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=r7_status_fail +period_ns=1.0",
      "+test=remap +period_ns=1.0",
      "+test=fail_queue +period_ns=1.0",
      "+test=long_busy +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stripe.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "mmc_chan",
    "mmc_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmc_top/config.mk",
    "sdc": [
      "constraints/mmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Semiconductor Storage SoC for Portable Devices, final report"
    ]
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
