{
  "top": "ksd_top",
  "files": [
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/ksd_residue_bank.sv",
    "rtl/ksd_digit_buffer.sv",
    "rtl/ksd_bank_scheduler.sv",
    "rtl/ksd_crossbar.sv",
    "rtl/ksd_lane.sv",
    "rtl/ksd_egress.sv",
    "rtl/ksd_slice.sv",
    "rtl/ksd_reset_sync.sv",
    "rtl/ksd_sync_2ff.sv",
    "rtl/ksd_fill_distributor.sv",
    "rtl/ksd_sequencer.sv",
    "rtl/ksd_register_file.sv",
    "rtl/ksd_axi_channel.sv",
    "rtl/ksd_control_stages.sv",
    "rtl/ksd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksd_tb",
    "files": [
      "tb/ksd_tb_pkg.sv",
      "tb/ksd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/digit_vectors.hex",
      "tests/cases/boundary_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=credit",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi_errors",
      "+test=range",
      "+test=framing",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ksd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ksd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ksd_top/config.tcl",
    "sdc": [
      "constraints/ksd_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
