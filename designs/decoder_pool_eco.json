{
  "top": "decoder_pool",
  "files": [
    "build/eco/read_clear/rtl/decoder_pkg.sv",
    "build/eco/read_clear/rtl/bank_arbiter.sv",
    "build/eco/read_clear/rtl/bank_ram.sv",
    "build/eco/read_clear/rtl/bin_skid_station.sv",
    "build/eco/read_clear/rtl/bin_station.sv",
    "build/eco/read_clear/rtl/block_dispatch.sv",
    "build/eco/read_clear/rtl/block_manager.sv",
    "build/eco/read_clear/rtl/clock_gate.sv",
    "build/eco/read_clear/rtl/context_engine.sv",
    "build/eco/read_clear/rtl/context_ram.sv",
    "build/eco/read_clear/rtl/crossbar_ingress.sv",
    "build/eco/read_clear/rtl/decode_block_buffer.sv",
    "build/eco/read_clear/rtl/decode_deinterleaver.sv",
    "build/eco/read_clear/rtl/decode_nibble_assembler.sv",
    "build/eco/read_clear/rtl/decode_packet_queue.sv",
    "build/eco/read_clear/rtl/decode_soft_decoder.sv",
    "build/eco/read_clear/rtl/decoder_lane.sv",
    "build/eco/read_clear/rtl/decoder_pool.sv",
    "build/eco/read_clear/rtl/demap_pair_stage.sv",
    "build/eco/read_clear/rtl/demap_running_maximum.sv",
    "build/eco/read_clear/rtl/demap_skid_buffer.sv",
    "build/eco/read_clear/rtl/lane_decoder.sv",
    "build/eco/read_clear/rtl/lane_demapper.sv",
    "build/eco/read_clear/rtl/manager_table_port.sv",
    "build/eco/read_clear/rtl/output_merge.sv",
    "build/eco/read_clear/rtl/port_register.sv",
    "build/eco/read_clear/rtl/read_return.sv",
    "build/eco/read_clear/rtl/ready_queue.sv",
    "build/eco/read_clear/rtl/register_file.sv",
    "build/eco/read_clear/rtl/register_port.sv",
    "build/eco/read_clear/rtl/reset_synchronizer.sv",
    "build/eco/read_clear/rtl/shift_queue.sv",
    "build/eco/read_clear/rtl/skid_buffer.sv",
    "build/eco/read_clear/rtl/stream_register.sv",
    "build/eco/read_clear/rtl/sync_two_flop.sv",
    "build/eco/read_clear/rtl/write_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "build/eco/read_clear/tb/decoder_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=sf_rate_sweep",
      "+test=lane_hop",
      "+test=backpressure +then=pool_halves +hold",
      "+test=bank_contention",
      "+test=errors +then=pool_tags +read_clear",
      "+test=reset_clk +read_clear",
      "+test=reset_reg +read_clear",
      "+test=registers",
      "+test=bank_hopping +then=pool_words",
      "+test=lane_rotation +then=pool_contention",
      "+test=table_state"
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
