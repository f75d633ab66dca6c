{
  "top": "pbc",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_norm_unit.sv",
    "rtl/pbc_slice_input.sv",
    "rtl/pbc_adder_tree.sv",
    "rtl/pbc_slice_settings.sv",
    "rtl/pbc_feedthrough.sv",
    "rtl/pbc_slice.sv",
    "rtl/pbc_reset_sync.sv",
    "rtl/pbc_memory_pkg.sv",
    "rtl/pbc_sram256.sv",
    "rtl/pbc_sram512.sv",
    "rtl/pbc_mbist.sv",
    "rtl/pbc_ambient_control.sv",
    "rtl/pbc_ambient.sv",
    "rtl/pbc_builder.sv",
    "rtl/pbc_builder_column.sv",
    "rtl/pbc_memory_column.sv",
    "rtl/pbc_memories.sv",
    "rtl/pbc_ingress.sv",
    "rtl/pbc_config.sv",
    "rtl/pbc_map_column.sv",
    "rtl/pbc_map_control.sv",
    "rtl/pbc_join.sv",
    "rtl/pbc_packer_group.sv",
    "rtl/pbc_packer.sv",
    "rtl/pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.042,
      "target_ns": 9.042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pbc_tb",
    "files": [
      "tb/pbc_tb_pkg.sv",
      "model/pbc_model_pkg.sv",
      "tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=packets",
      "+test=frame_gate0",
      "+test=frame_gate14",
      "+test=frame_gate31",
      "+test=saturation",
      "+test=first_frame",
      "+test=bist",
      "+test=resets",
      "+test=gaps",
      "+test=map_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbc_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "pbc_slice"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pbc_func.sdc"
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
