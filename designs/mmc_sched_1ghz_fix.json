{
  "top": "mmc_sched",
  "files": [
    "build/mmc_fix/src/rtl/mmc_pkg.sv",
    "build/mmc_fix/src/rtl/mmc_clock_gate.sv",
    "build/mmc_fix/src/rtl/mmc_sched_die.sv",
    "build/mmc_fix/src/rtl/mmc_sched_dispatch.sv",
    "build/mmc_fix/src/rtl/mmc_sched_fifo.sv",
    "build/mmc_fix/src/rtl/mmc_sched_intake.sv",
    "build/mmc_fix/src/rtl/mmc_sched_lane.sv",
    "build/mmc_fix/src/rtl/mmc_sched_table.sv",
    "build/mmc_fix/src/rtl/mmc_sram_256x64.sv",
    "build/mmc_fix/src/rtl/mmc_sram_64x28.sv",
    "build/mmc_fix/src/rtl/mmc_sched.sv"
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
    "top": "mmc_sched_tb",
    "files": [
      "build/mmc_fix/src/tests/models/ICGx1_ASAP7_75t_R.sv",
      "build/mmc_fix/src/tests/mmc_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=timers +period_ns=1.0",
      "+test=startup +period_ns=1.0",
      "+test=table +period_ns=1.0",
      "+test=queue_full +period_ns=1.0",
      "+test=order +period_ns=1.0",
      "+test=unmapped +period_ns=1.0",
      "+test=reset +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=bist +period_ns=1.0",
      "+test=bist +macro_fault=g_lane[2] +bist_expect=01000100 +period_ns=1.0",
      "+test=bist +macro_fault=u_macro +bist_expect=11111111 +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/remap.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmc_sched/config.mk",
    "sdc": [
      "constraints/mmc_sched.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Semiconductor Storage SoC for Portable Devices, final report"
    ]
  }
}
