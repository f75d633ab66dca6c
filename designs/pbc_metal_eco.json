{
  "top": "pbc",
  "files": [
    "build/pbc_metal_eco/src/rtl/pbc_pkg.sv",
    "build/pbc_metal_eco/src/rtl/pbc_clock_gate.sv",
    "build/pbc_metal_eco/src/rtl/pbc_norm_unit.sv",
    "build/pbc_metal_eco/src/rtl/pbc_slice_input.sv",
    "build/pbc_metal_eco/src/rtl/pbc_adder_tree.sv",
    "build/pbc_metal_eco/src/rtl/pbc_slice_settings.sv",
    "build/pbc_metal_eco/src/rtl/pbc_feedthrough.sv",
    "build/pbc_metal_eco/src/rtl/pbc_slice.sv",
    "build/pbc_metal_eco/src/rtl/pbc_reset_sync.sv",
    "build/pbc_metal_eco/src/rtl/pbc_memory_pkg.sv",
    "build/pbc_metal_eco/src/rtl/pbc_sram256.sv",
    "build/pbc_metal_eco/src/rtl/pbc_sram512.sv",
    "build/pbc_metal_eco/src/rtl/pbc_mbist.sv",
    "build/pbc_metal_eco/src/rtl/pbc_ambient_control.sv",
    "build/pbc_metal_eco/src/rtl/pbc_ambient.sv",
    "build/pbc_metal_eco/src/rtl/pbc_builder.sv",
    "build/pbc_metal_eco/src/rtl/pbc_builder_column.sv",
    "build/pbc_metal_eco/src/rtl/pbc_memory_column.sv",
    "build/pbc_metal_eco/src/rtl/pbc_memories.sv",
    "build/pbc_metal_eco/src/rtl/pbc_ingress.sv",
    "build/pbc_metal_eco/src/rtl/pbc_config.sv",
    "build/pbc_metal_eco/src/rtl/pbc_map_column.sv",
    "build/pbc_metal_eco/src/rtl/pbc_map_control.sv",
    "build/pbc_metal_eco/src/rtl/pbc_join.sv",
    "build/pbc_metal_eco/src/rtl/pbc_packer_group.sv",
    "build/pbc_metal_eco/src/rtl/pbc_packer.sv",
    "build/pbc_metal_eco/src/rtl/pbc.sv"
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
      "build/pbc_metal_eco/src/tb/pbc_tb_pkg.sv",
      "build/pbc_metal_eco/src/model/pbc_model_pkg.sv",
      "build/pbc_metal_eco/src/tb/pbc_tb.sv"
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
  "model": "build/pbc_metal_eco/src/model/pbc_model_pkg.sv",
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
