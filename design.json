{
  "top": "lunette_ll",
  "files": [
    "rtl/lunette_pkg.sv",
    "rtl/lunette_ahb_regs.sv",
    "rtl/lunette_bist.sv",
    "rtl/lunette_clock_gate.sv",
    "rtl/lunette_handshake.sv",
    "rtl/lunette_link_ctrl.sv",
    "rtl/lunette_ll.sv",
    "rtl/lunette_pool_ram.sv",
    "rtl/lunette_reset_sync.sv",
    "rtl/lunette_retry_buffer.sv",
    "rtl/lunette_retry_ram.sv",
    "rtl/lunette_rx_arbiter.sv",
    "rtl/lunette_rx_check.sv",
    "rtl/lunette_rx_crc_slot.sv",
    "rtl/lunette_rx_lanes.sv",
    "rtl/lunette_rx_output.sv",
    "rtl/lunette_rx_pool.sv",
    "rtl/lunette_rx_staging.sv",
    "rtl/lunette_rx_steer.sv",
    "rtl/lunette_rx_vn_queue.sv",
    "rtl/lunette_status.sv",
    "rtl/lunette_sync.sv",
    "rtl/lunette_tx_assemble.sv",
    "rtl/lunette_tx_crc.sv",
    "rtl/lunette_tx_credit.sv",
    "rtl/lunette_tx_lanes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lunette_tb",
    "files": [
      "tb/lunette_tb_pkg.sv",
      "tb/lunette_tb_scoreboard.sv",
      "tb/lunette_tb_lanes.sv",
      "tb/lunette_tb_far_end.sv",
      "tb/lunette_tb_tx_source.sv",
      "tb/lunette_tb_rx_sink.sv",
      "tb/lunette_tb_ahb.sv",
      "tb/lunette_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=quarter",
      "+test=replay8",
      "+test=replay16",
      "+test=credit",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=failover",
      "+test=ahb",
      "+test=bist +sram_fault1=3,-1,8,9 +sram_fault2=1,-1,24,0 +sram_fault3=2,5,40,17 +sram_fault6=3,-1,8,9 +sram_fault8=2,255,40,16",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lunette_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lunette_ll.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_rx_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
