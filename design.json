{
  "top": "feq",
  "files": [
    "rtl/feq_clock_gate.sv",
    "rtl/feq_sync.sv",
    "rtl/feq_reset_sync.sv",
    "rtl/feq_sram_tap.sv",
    "rtl/feq_sram_delay.sv",
    "rtl/feq_phase.sv",
    "rtl/feq_sincos.sv",
    "rtl/feq_rotator.sv",
    "rtl/feq_butterfly.sv",
    "rtl/feq_gradient.sv",
    "rtl/feq_delay_buf.sv",
    "rtl/feq_tap_unit.sv",
    "rtl/feq_bin_in.sv",
    "rtl/feq_err_in.sv",
    "rtl/feq_bin_out.sv",
    "rtl/feq_regs.sv",
    "rtl/feq_reg_port.sv",
    "rtl/feq.sv"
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
      "tb/feq_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=vectors +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/feq_model.py",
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
