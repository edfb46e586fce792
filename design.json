{
  "top": "lantana_eq",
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
    "rtl/eq_word_packer.sv",
    "rtl/lantana_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk0",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk1",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk2",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk3",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk4",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk5",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk6",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "adc_clk7",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "mac_clk",
      "period_ns": 1.286,
      "target_ns": 1.286
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lantana_eq_tb",
    "files": [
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
      "+test=reset_ahb",
      "+test=grant_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lantana_model.py",
  "macros": [
    "fakeram_256x64",
    "eq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lantana_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MAC-assisted DSP Architecture for 50G TDM-PON Upstream Triple-Rate Reception"
    ]
  }
}
