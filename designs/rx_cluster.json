{
  "top": "rx_cluster",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sync_bit.v",
    "rtl/common/reset_sync.v",
    "rtl/tile/gf_mul.v",
    "rtl/tile/gf_const_mul.v",
    "rtl/tile/gf_inverse.v",
    "rtl/tile/syndrome.v",
    "rtl/tile/ribm_element.v",
    "rtl/tile/ribm.v",
    "rtl/tile/root_group.v",
    "rtl/tile/root_search.v",
    "rtl/tile/chien_forney.v",
    "rtl/tile/dec_tile.v",
    "rtl/top/pass_through.v",
    "rtl/top/reg_block.v",
    "rtl/top/config_receiver.v",
    "rtl/top/counter_reader.v",
    "rtl/top/lane_control.v",
    "rtl/top/marker_search.v",
    "rtl/top/lane_lock.v",
    "rtl/top/lane_front.v",
    "rtl/top/cw_ram.v",
    "rtl/top/codeword_buffer.v",
    "rtl/top/deframer.v",
    "rtl/top/lane_back.v",
    "rtl/top/lane_counters.v",
    "rtl/top/rx_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rx_cluster_tb",
    "files": [
      "models/fakeram7_64x256.v",
      "tb/top/rx_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=correctable",
      "+test=uncorrectable",
      "+test=offsets",
      "+test=counters",
      "+test=markers",
      "+test=lane_enable",
      "+test=config_reset",
      "+test=resets",
      "+test=late_verdicts",
      "+test=long_period",
      "+test=reset_crossings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rs.py",
  "macros": [
    "fakeram7_64x256",
    "dec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rx_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
