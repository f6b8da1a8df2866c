{
  "top": "saar_pbm",
  "files": [
    "rtl/pbm_sync.sv",
    "rtl/pbm_clock_gate.sv",
    "rtl/pbm_async_fifo.sv",
    "rtl/pbm_rx_stream.sv",
    "rtl/pbm_tx_stream.sv",
    "rtl/pbm_queue_mgr.sv",
    "rtl/pbm_ring_node.sv",
    "rtl/pbm_port_regs.sv",
    "rtl/pbm_port.sv",
    "rtl/pbm_sram_256x32.sv",
    "rtl/pbm_sram_256x64.sv",
    "rtl/pbm_sram_256x128.sv",
    "rtl/pbm_gather.sv",
    "rtl/pbm_refcount.sv",
    "rtl/pbm_desc_mgr.sv",
    "rtl/pbm_find_first.sv",
    "rtl/pbm_matcher.sv",
    "rtl/pbm_scheduler.sv",
    "rtl/pbm_return_buffer.sv",
    "rtl/pbm_fanout.sv",
    "rtl/pbm_stream_pipe.sv",
    "rtl/pbm_top_regs.sv",
    "rtl/saar_pbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk0",
      "period_ns": 2.4824,
      "target_ns": 2.4824
    },
    {
      "port": "pclk1",
      "period_ns": 2.4824,
      "target_ns": 2.4824
    },
    {
      "port": "pclk2",
      "period_ns": 2.4824,
      "target_ns": 2.4824
    },
    {
      "port": "pclk3",
      "period_ns": 2.4824,
      "target_ns": 2.4824
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "prst0_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "prst1_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "prst2_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "prst3_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "saar_pbm_tb",
    "files": [
      "tb/pbm_tb_pkg.sv",
      "tb/pbm_mac_source.sv",
      "tb/pbm_mac_sink.sv",
      "tb/pbm_mem_model.sv",
      "tb/saar_pbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_short",
      "+test=multicast",
      "+test=join_offsets",
      "+test=drops",
      "+test=small_multicast",
      "+test=stall",
      "+test=reset_each",
      "+test=reset_random",
      "+test=mrst_reads",
      "+test=ring",
      "+test=fill_qram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbm_model.py",
  "macros": [
    "pbm_port",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/saar_pbm/config.mk",
    "sdc": [
      "constraints/saar_pbm.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
