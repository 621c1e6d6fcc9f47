{
  "top": "nwp",
  "files": [
    "rtl/nwp_pkg.sv",
    "rtl/nwp_reset_sync.sv",
    "rtl/nwp_reset_cross.sv",
    "rtl/nwp_sync.sv",
    "rtl/nwp_clock_gate.sv",
    "rtl/nwp_sram_256x128.sv",
    "rtl/nwp_sram_128x64.sv",
    "rtl/nwp_intake.sv",
    "rtl/nwp_write_path.sv",
    "rtl/nwp_stage_buffer.sv",
    "rtl/nwp_context.sv",
    "rtl/nwp_slot_table.sv",
    "rtl/nwp_fabric.sv",
    "rtl/nwp_qsf.sv",
    "rtl/nwp_poster.sv",
    "rtl/nwp_ring.sv",
    "rtl/nwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nwp_tb",
    "files": [
      "tb/nwp_tb_pkg.sv",
      "tb/nwp_host_model.sv",
      "tb/nwp_target_model.sv",
      "tb/nwp_ring_model.sv",
      "tb/nwp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=fused +seed=3 +then=duplicates",
      "+test=retry +seed=4",
      "+test=reject +seed=5",
      "+test=limits +seed=6",
      "+test=reset +seed=7",
      "+test=config +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=13",
      "+test=slots +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nwp_func.sdc",
      "constraints/nwp_interfaces.sdc"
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
