{
  "top": "rdo_top",
  "files": [
    "rtl/rdo_sync.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_sram_bank.sv",
    "rtl/rdo_sram_org.sv",
    "rtl/rdo_cfg_cdc.sv",
    "rtl/rdo_apb_regs.sv",
    "rtl/rdo_plane_write.sv",
    "rtl/rdo_org_path.sv",
    "rtl/rdo_rate.sv",
    "rtl/rdo_cand_ingest.sv",
    "rtl/rdo_scheduler.sv",
    "rtl/rdo_read_xbar.sv",
    "rtl/rdo_lane.sv",
    "rtl/rdo_arbiter.sv",
    "rtl/rdo_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdo_tb",
    "files": [
      "model/rdo_model.sv",
      "tests/cases/rdo_cases.sv",
      "tb/rdo_tb_pkg.sv",
      "tb/rdo_tb.sv",
      "tb/rdo_gate_watch.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scheduler",
      "+test=data_cases",
      "+test=framing",
      "+test=late_originals",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rdo_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
