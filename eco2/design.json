{
  "top": "feq",
  "files": [
    "build/eco2/src/rtl/feq_clock_gate.sv",
    "build/eco2/src/rtl/feq_sync.sv",
    "build/eco2/src/rtl/feq_reset_sync.sv",
    "build/eco2/src/rtl/feq_sram_tap.sv",
    "build/eco2/src/rtl/feq_sram_delay.sv",
    "build/eco2/src/rtl/feq_phase.sv",
    "build/eco2/src/rtl/feq_sincos.sv",
    "build/eco2/src/rtl/feq_rotator.sv",
    "build/eco2/src/rtl/feq_butterfly.sv",
    "build/eco2/src/rtl/feq_gradient.sv",
    "build/eco2/src/rtl/feq_delay_buf.sv",
    "build/eco2/src/rtl/feq_tap_unit.sv",
    "build/eco2/src/rtl/feq_bin_in.sv",
    "build/eco2/src/rtl/feq_err_in.sv",
    "build/eco2/src/rtl/feq_bin_out.sv",
    "build/eco2/src/rtl/feq_regs.sv",
    "build/eco2/src/rtl/feq_reg_port.sv",
    "build/eco2/src/rtl/feq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feq_tb",
    "files": [
      "build/eco2/src/tb/feq_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=update_latency +seed=3",
      "+test=registers +seed=4",
      "+test=host_update +seed=5",
      "+test=framing +seed=6",
      "+test=resets +seed=7",
      "+test=modes +seed=8",
      "+test=extremes +seed=9",
      "+test=vectors +seed=10",
      "+test=holds +seed=11",
      "+test=hold_host +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/feq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/feq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
