{
  "top": "acm_top",
  "files": [
    "rtl/acm_pkg.sv",
    "rtl/acm_bf16_round.sv",
    "rtl/acm_bf16_widen.sv",
    "rtl/acm_clock_gate.sv",
    "rtl/acm_crossbar.sv",
    "rtl/acm_egress.sv",
    "rtl/acm_fp32_add.sv",
    "rtl/acm_ingress_fifo.sv",
    "rtl/acm_lookup.sv",
    "rtl/acm_mbist.sv",
    "rtl/acm_mbist_control.sv",
    "rtl/acm_overflow_table.sv",
    "rtl/acm_prune_timeout.sv",
    "rtl/acm_reset_sync.sv",
    "rtl/acm_ring_station.sv",
    "rtl/acm_skid_buffer.sv",
    "rtl/acm_slice.sv",
    "rtl/acm_slice_accumulate.sv",
    "rtl/acm_slice_context.sv",
    "rtl/acm_slice_drain.sv",
    "rtl/acm_slice_issue.sv",
    "rtl/acm_slice_registers.sv",
    "rtl/acm_sram_256x64.sv",
    "rtl/acm_sram_32x46.sv",
    "rtl/acm_sync.sv",
    "rtl/acm_table_access.sv",
    "rtl/acm_tap.sv",
    "rtl/acm_top.sv",
    "rtl/acm_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46",
    "acm_slice"
  ],
  "bench": {
    "top": "acm_tb",
    "files": [
      "tb/acm_model.sv",
      "tb/acm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=lookup,window,resets,reset_edge",
      "+test=overflow",
      "+test=prune,mbist_init",
      "+test=contexts",
      "+test=egress",
      "+test=ring,commit,commit_traffic",
      "+test=tap,tap_park,tap_trst",
      "+test=mbist_fault +sram_fault=u_slice1.u_accumulate.g_bank[0].g_macro[3]:201:5:0",
      "+test=mbist_fault +sram_fault=u_lookup.u_job_table_b:173:58:1",
      "+test=mbist_fault +sram_fault=u_lookup.g_directory[3]:31:45:1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/acm_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acm_top.sdc"
    ]
  },
  "goal": {
    "figure": "lane_efficiency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Architectures (handbook chapter), sections Cache Memory and Organizing Registers into Register Files",
      "A Parameterized Automatic Cache Generator for FPGAs"
    ]
  }
}
