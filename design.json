{
  "top": "foe",
  "files": [
    "rtl/foe_pkg.sv",
    "rtl/foe_sync.sv",
    "rtl/foe_reset_sync.sv",
    "rtl/foe_clock_gate.sv",
    "rtl/foe_sram_256x256.sv",
    "rtl/foe_sram_256x128.sv",
    "rtl/foe_sram_256x64.sv",
    "rtl/foe_sram_256x32.sv",
    "rtl/foe_sram_64x256.sv",
    "rtl/foe_skid_buffer.sv",
    "rtl/foe_flow_hash.sv",
    "rtl/foe_reorder_contexts.sv",
    "rtl/foe_job_queue.sv",
    "rtl/foe_tx_align.sv",
    "rtl/foe_apb_bridge.sv",
    "rtl/foe_rx_parser.sv",
    "rtl/foe_flow_table.sv",
    "rtl/foe_buffer_manager.sv",
    "rtl/foe_payload_buffer.sv",
    "rtl/foe_readout.sv",
    "rtl/foe_segmenter.sv",
    "rtl/foe_apb_regs.sv",
    "rtl/foe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foe_tb",
    "files": [
      "tb/foe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=min_frames",
      "+test=reorder",
      "+test=duplicates",
      "+test=large",
      "+test=backpressure",
      "+test=tx_corners",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foe_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/foe_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.98
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Large receive and send offload in a network interface: linked-list reassembly and header templates",
      "RFC 791 Internet Protocol: fragmentation and reassembly"
    ]
  }
}
