{
  "top": "eq_lane",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_ahb_slave.sv",
    "rtl/eq_bit_count.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_csa_tree.sv",
    "rtl/eq_decision_bank.sv",
    "rtl/eq_decision_output.sv",
    "rtl/eq_dfe.sv",
    "rtl/eq_dispatcher.sv",
    "rtl/eq_elastic_buffer.sv",
    "rtl/eq_equalizer.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_grant_fifo.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_lms.sv",
    "rtl/eq_prbs.sv",
    "rtl/eq_preamble.sv",
    "rtl/eq_record_controller.sv",
    "rtl/eq_record_port.sv",
    "rtl/eq_record_ram.sv",
    "rtl/eq_reference.sv",
    "rtl/eq_registers.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_reset_tree.sv",
    "rtl/eq_statistics.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_word_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk",
      "period_ns": 0.884,
      "target_ns": 0.884
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lantana_eq_tb",
    "files": [
      "rtl/lantana_eq.sv",
      "tb/eq_bench_if.sv",
      "tb/eq_ref_pkg.sv",
      "tb/eq_stim_pkg.sv",
      "tb/eq_bench_pkg.sv",
      "tb/lantana_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=isi_noise",
      "+test=latency",
      "+test=windows",
      "+test=taps",
      "+test=ahb",
      "+test=reset_eq",
      "+test=reset_adc",
      "+test=reset_mac",
      "+test=reset_ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lantana_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAC-assisted DSP Architecture for 50G TDM-PON Upstream Triple-Rate Reception"
    ]
  }
}
