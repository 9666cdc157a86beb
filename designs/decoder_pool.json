{
  "top": "decoder_pool",
  "files": [
    "rtl/decoder_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_ram.sv",
    "rtl/bin_skid_station.sv",
    "rtl/bin_station.sv",
    "rtl/block_dispatch.sv",
    "rtl/block_manager.sv",
    "rtl/clock_gate.sv",
    "rtl/context_engine.sv",
    "rtl/context_ram.sv",
    "rtl/crossbar_ingress.sv",
    "rtl/decode_block_buffer.sv",
    "rtl/decode_deinterleaver.sv",
    "rtl/decode_nibble_assembler.sv",
    "rtl/decode_packet_queue.sv",
    "rtl/decode_soft_decoder.sv",
    "rtl/decoder_lane.sv",
    "rtl/decoder_pool.sv",
    "rtl/demap_pair_stage.sv",
    "rtl/demap_running_maximum.sv",
    "rtl/demap_skid_buffer.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_demapper.sv",
    "rtl/manager_table_port.sv",
    "rtl/output_merge.sv",
    "rtl/port_register.sv",
    "rtl/read_return.sv",
    "rtl/ready_queue.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/shift_queue.sv",
    "rtl/skid_buffer.sv",
    "rtl/stream_register.sv",
    "rtl/sync_two_flop.sv",
    "rtl/write_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decoder_pool_tb",
    "files": [
      "tb/decoder_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained +period_ns=6.25",
      "+test=sf_rate_sweep +then=phy_packets +period_ns=7.142",
      "+test=lane_hop +period_ns=7.142",
      "+test=backpressure +then=pool_halves +hold +period_ns=7.142",
      "+test=bank_contention +period_ns=7.142",
      "+test=errors +then=pool_tags +read_clear +period_ns=6.25",
      "+test=reset_clk +read_clear +period_ns=6.25",
      "+test=reset_reg +read_clear +period_ns=6.25",
      "+test=registers +period_ns=6.25",
      "+test=bank_hopping +then=pool_words +period_ns=7.142",
      "+test=lane_rotation +then=pool_contention +period_ns=7.142",
      "+test=table_state +period_ns=7.142"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pool.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "decoder_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/decoder_pool.tcl",
    "sdc": [
      "constraints/decoder_pool_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
