{
  "top": "mmc_chan",
  "files": [
    "build/mmc_fix/src/rtl/mmc_pkg.sv",
    "build/mmc_fix/src/rtl/mmc_bch_arith_pkg.sv",
    "build/mmc_fix/src/rtl/mmc_bch_chien.sv",
    "build/mmc_fix/src/rtl/mmc_bch_decoder.sv",
    "build/mmc_fix/src/rtl/mmc_bch_encoder.sv",
    "build/mmc_fix/src/rtl/mmc_bch_solver.sv",
    "build/mmc_fix/src/rtl/mmc_bch_syndrome.sv",
    "build/mmc_fix/src/rtl/mmc_bch_unpack.sv",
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
    "build/mmc_fix/src/rtl/mmc_gf_cmult.sv",
    "build/mmc_fix/src/rtl/mmc_gf_mult.sv",
    "build/mmc_fix/src/rtl/mmc_sram_256x64.sv",
    "build/mmc_fix/src/rtl/mmc_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mmc_chan_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_R.sv",
      "tests/mmc_tb_bch_pkg.sv",
      "tests/mmc_flash_model.sv",
      "tests/mmc_chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ecc_cases +period_ns=1.0",
      "+test=program +period_ns=1.0",
      "+test=drop +period_ns=1.0",
      "+test=skid +period_ns=1.0",
      "+test=credits +period_ns=1.0",
      "+test=reset +period_ns=1.0",
      "+test=random +seed=1 +phy_ready=random +period_ns=1.0",
      "+test=random +seed=2 +phy_ready=always +phy_rx_latency=7 +period_ns=1.0",
      "+test=bist +period_ns=1.0",
      "+test=bist +macro_fault=g_macro[2] +bist_expect=0100 +period_ns=1.0",
      "+test=bist +macro_fault=u_sram.u_macro +bist_expect=1111 +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bch.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmc_chan/config.mk",
    "sdc": [
      "constraints/mmc_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Semiconductor Storage SoC for Portable Devices, final report"
    ]
  }
}
