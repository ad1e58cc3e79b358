{
  "top": "search_partition",
  "files": [
    "rtl/monal_pkg.sv",
    "rtl/monal_sram.sv",
    "rtl/monal_bist.sv",
    "rtl/part_point_fifo.sv",
    "rtl/part_address_gen.sv",
    "rtl/part_bank_align.sv",
    "rtl/part_rotate.sv",
    "rtl/part_lanes.sv",
    "rtl/part_min_tree.sv",
    "rtl/search_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8, "target_ns": 8}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/search_partition/config.mk", "sdc": ["constraints/search_partition_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
