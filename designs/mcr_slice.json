{
  "top": "mcr_slice",
  "files": [
    "rtl/mcr_secded_enc57.sv",
    "rtl/mcr_secded_dec57.sv",
    "rtl/mcr_sram_256x64.sv",
    "rtl/mcr_copy_fetch.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_axis_out.sv",
    "rtl/mcr_landing.sv",
    "rtl/mcr_launch.sv",
    "rtl/mcr_lrh_rewrite.sv",
    "rtl/mcr_pkey_table.sv",
    "rtl/mcr_read_request.sv",
    "rtl/mcr_rewrite_fifo.sv",
    "rtl/mcr_vcrc.sv",
    "rtl/mcr_copy_path.sv",
    "rtl/mcr_secded_enc27.sv",
    "rtl/mcr_secded_dec27.sv",
    "rtl/mcr_sram_256x34.sv",
    "rtl/mcr_group_lookup.sv",
    "rtl/mcr_slice_regs.sv",
    "rtl/mcr_work_queue.sv",
    "rtl/mcr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcr_tb",
    "files": [
      "rtl/mcr_broadcast.sv",
      "rtl/mcr_sync2.sv",
      "rtl/mcr_cfg_cdc.sv",
      "rtl/mcr_cfg_port.sv",
      "rtl/mcr_desc_in.sv",
      "rtl/mcr_free_return.sv",
      "rtl/mcr_refcount.sv",
      "rtl/mcr_reset_pipe.sv",
      "rtl/mcr_ring_master.sv",
      "rtl/mcr_rst_sync.sv",
      "rtl/mcr_top_regs.sv",
      "rtl/mcr_top.sv",
      "tb/mcr_ref_model.sv",
      "tb/mcr_cfg_master.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 36,
    "plusargs": [
      "+test=workload +latency=6",
      "+test=seam +latency=4",
      "+test=seam +latency=6",
      "+test=resets",
      "+test=ecc",
      "+test=backpressure",
      "+test=cfg_traffic",
      "+test=partition",
      "+test=handles",
      "+test=lengths",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_slice_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcr_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_slice/config.mk",
    "sdc": [
      "constraints/mcr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
