{
  "top": "cbr_demap",
  "files": [
    "rtl/bond_compactor.sv",
    "rtl/byte_compactor.sv",
    "rtl/cbr_demap.sv",
    "rtl/cfg_capture.sv",
    "rtl/chan_demap.sv",
    "rtl/client_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/core_status.sv",
    "rtl/deskew.sv",
    "rtl/deskew_queue.sv",
    "rtl/fc_block_extract.sv",
    "rtl/fc_expander.sv",
    "rtl/fc_path.sv",
    "rtl/fc_rescrambler.sv",
    "rtl/gearbox.sv",
    "rtl/gfp_delineate.sv",
    "rtl/gfp_descrambler.sv",
    "rtl/gfp_hec_check.sv",
    "rtl/jc_vote.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_ebuf.sv",
    "rtl/lane_framer.sv",
    "rtl/lane_rx.sv",
    "rtl/narrow_stage.sv",
    "rtl/oh_bank.sv",
    "rtl/rate_loop.sv",
    "rtl/reassembly.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/sram_client.sv",
    "rtl/sram_deskew.sv",
    "rtl/sram_ebuf.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_fifo.sv",
    "rtl/xreq_source.sv",
    "rtl/xreq_target.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.8835,
      "target_ns": 2.8835
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.8835,
      "target_ns": 2.8835
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.8835,
      "target_ns": 2.8835
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.8835,
      "target_ns": 2.8835
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cbr_demap_tb",
    "files": [
      "tb/cbr_demap_tb.sv",
      "tb/channel_checker.sv",
      "tb/lane_source.sv",
      "tb/ring_master.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stm64_jc",
      "+test=bonded_a",
      "+test=bonded_b",
      "+test=bonded_c",
      "+test=stress",
      "+test=resets_alone",
      "+test=resets_all",
      "+test=ring",
      "+test=framing",
      "+test=rate_loop",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cbr_demap_flow.sdc",
      "constraints/cbr_demap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}