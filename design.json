{
  "top": "monal_pe",
  "files": [
    "rtl/monal_pkg.sv",
    "rtl/monal_sram.sv",
    "rtl/monal_clock_gate.sv",
    "rtl/monal_clamp.sv",
    "rtl/monal_sync.sv",
    "rtl/monal_reset_sync.sv",
    "rtl/monal_bist.sv",
    "rtl/part_address_gen.sv",
    "rtl/part_bank_align.sv",
    "rtl/part_lanes.sv",
    "rtl/part_min_tree.sv",
    "rtl/part_point_fifo.sv",
    "rtl/part_rotate.sv",
    "rtl/search_partition.sv",
    "rtl/img_async_fifo.sv",
    "rtl/img_binning.sv",
    "rtl/img_broadcast.sv",
    "rtl/img_capture.sv",
    "rtl/img_chamfer.sv",
    "rtl/img_crop.sv",
    "rtl/img_frame.sv",
    "rtl/img_open.sv",
    "rtl/img_schedule.sv",
    "rtl/monal_image.sv",
    "rtl/top_axil.sv",
    "rtl/top_bist_ctrl.sv",
    "rtl/top_fetch.sv",
    "rtl/top_mem_window.sv",
    "rtl/top_part_clamp.sv",
    "rtl/top_power_seq.sv",
    "rtl/top_refine.sv",
    "rtl/top_regs.sv",
    "rtl/top_search.sv",
    "rtl/top_thru_slice.sv",
    "rtl/monal_pe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "pix_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monal_pe_tb",
    "files": [
      "tb/monal_model.sv",
      "tb/monal_axil_manager.sv",
      "tb/monal_template_store.sv",
      "tb/monal_camera.sv",
      "tb/monal_power_switch.sv",
      "tb/monal_thru_bus.sv",
      "tb/monal_pe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,reset_core_edge",
      "+test=reset_axil,engine_edges",
      "+test=reset_pix",
      "+test=reset_all +seed=3",
      "+test=power,window_broadcast",
      "+test=power_search,result_clear",
      "+test=bist,bist_images",
      "+test=thru +seed=2",
      "+test=review,burst_boundary",
      "+test=refine_overlap,handover",
      "+test=srch_off"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/monal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "search_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/monal_pe/config.mk",
    "sdc": [
      "constraints/monal_pe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}