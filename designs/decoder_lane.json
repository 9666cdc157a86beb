{
  "top": "decoder_lane",
  "files": [
    "rtl/decoder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/demap_pair_stage.sv",
    "rtl/demap_running_maximum.sv",
    "rtl/demap_skid_buffer.sv",
    "rtl/decode_block_buffer.sv",
    "rtl/decode_deinterleaver.sv",
    "rtl/decode_nibble_assembler.sv",
    "rtl/decode_packet_queue.sv",
    "rtl/decode_soft_decoder.sv",
    "rtl/lane_demapper.sv",
    "rtl/lane_decoder.sv",
    "rtl/decoder_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "decoder_lane_tb",
    "files": [
      "rtl/decoder_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/demap_pair_stage.sv",
      "rtl/demap_running_maximum.sv",
      "rtl/demap_skid_buffer.sv",
      "rtl/decode_block_buffer.sv",
      "rtl/decode_deinterleaver.sv",
      "rtl/decode_nibble_assembler.sv",
      "rtl/decode_packet_queue.sv",
      "rtl/decode_soft_decoder.sv",
      "rtl/lane_demapper.sv",
      "rtl/lane_decoder.sv",
      "rtl/decoder_lane.sv",
      "tb/decoder_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=sustained",
      "+test=sf_rate",
      "+test=stall_write",
      "+test=stall_read",
      "+test=stall_done",
      "+test=stall_packet",
      "+test=stall_all",
      "+test=reset",
      "+test=errors",
      "+test=table_state",
      "+test=lane_rotation",
      "+test=lane_llr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pool.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/decoder_lane.tcl",
    "sdc": [
      "constraints/decoder_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
