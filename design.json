{
  "top": "readfield_oam",
  "files": [
    "rtl/rfo_pkg.sv",
    "rtl/readfield_oam.sv",
    "rtl/rfo_bist_control.sv",
    "rtl/rfo_clock_gate.sv",
    "rtl/rfo_collar_mux.sv",
    "rtl/rfo_config.sv",
    "rtl/rfo_counter_unit.sv",
    "rtl/rfo_delay_unit.sv",
    "rtl/rfo_field_insert.sv",
    "rtl/rfo_label_scan.sv",
    "rtl/rfo_march_ctrl.sv",
    "rtl/rfo_memories.sv",
    "rtl/rfo_merge.sv",
    "rtl/rfo_probe_gen.sv",
    "rtl/rfo_result_store.sv",
    "rtl/rfo_sram_counter_bank.sv",
    "rtl/rfo_sram_result.sv",
    "rtl/rfo_sram_session.sv",
    "rtl/rfo_sram_template.sv",
    "rtl/rfo_stream_in.sv",
    "rtl/rfo_stream_out.sv",
    "rtl/rfo_timestamp_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "readfield_oam_tb",
    "files": [
      "tb/rfo_model.sv",
      "tb/readfield_oam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=counters",
      "+test=backpressure",
      "+test=fields",
      "+test=reset",
      "+test=bist",
      "+test=results",
      "+test=config",
      "+test=probes",
      "+test=backpressure +seed=2",
      "+test=counters +seed=2",
      "+test=faults +sram_fault=u_counter_bank_5,u_session_1,u_template_1,u_result"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rfo_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/readfield_oam.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
