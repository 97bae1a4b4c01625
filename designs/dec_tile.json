{
  "top": "dec_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/tile/gf_mul.v",
    "rtl/tile/gf_const_mul.v",
    "rtl/tile/gf_inverse.v",
    "rtl/tile/syndrome.v",
    "rtl/tile/ribm_element.v",
    "rtl/tile/ribm.v",
    "rtl/tile/root_group.v",
    "rtl/tile/root_search.v",
    "rtl/tile/chien_forney.v",
    "rtl/tile/dec_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dec_tile_tb",
    "files": [
      "tb/tile/dec_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=stream",
      "+test=gaps +seed=1",
      "+test=abandon +seed=2",
      "+test=orphans +seed=3",
      "+test=reset +seed=4",
      "+test=clock +seed=5",
      "+test=test_mode +seed=6",
      "+test=abandon +seed=7",
      "+test=reset +seed=8",
      "+test=alternate +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rs.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dec_tile/func.sdc"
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
