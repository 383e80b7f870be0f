{
  "top": "ksd_slice",
  "files": [
    "rtl/macros/fakeram_256x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/ksd_residue_bank.sv",
    "rtl/ksd_digit_buffer.sv",
    "rtl/ksd_bank_scheduler.sv",
    "rtl/ksd_crossbar.sv",
    "rtl/ksd_lane.sv",
    "rtl/ksd_egress.sv",
    "rtl/ksd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ksd_tb",
    "files": [
      "rtl/ksd_reset_sync.sv",
      "rtl/ksd_sync_2ff.sv",
      "rtl/ksd_control_stages.sv",
      "rtl/ksd_fill_distributor.sv",
      "rtl/ksd_sequencer.sv",
      "rtl/ksd_register_file.sv",
      "rtl/ksd_axi_channel.sv",
      "rtl/ksd_top.sv",
      "tb/ksd_tb_pkg.sv",
      "tb/ksd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/digit_vectors.hex",
      "tests/cases/boundary_vectors.hex"
    ],
    "seconds": 2,
    "instance": "dut.gen_slice[0].u_slice",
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ksd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ksd_slice/config.tcl",
    "sdc": [
      "constraints/ksd_slice.sdc"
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
