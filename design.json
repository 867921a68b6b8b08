{
  "top": "tree_aggregator",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/raw_cost_memory.sv",
    "rtl/result_memory.sv",
    "rtl/tree_order_memory.sv",
    "rtl/edge_list_memory.sv",
    "rtl/union_find_memory.sv",
    "rtl/winner_memory.sv",
    "rtl/apb_registers.sv",
    "rtl/table_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/luma_input.sv",
    "rtl/bucket_reader.sv",
    "rtl/union_find_unit.sv",
    "rtl/breadth_first_walk.sv",
    "rtl/tree_builder.sv",
    "rtl/saturating_adder.sv",
    "rtl/weighted_product.sv",
    "rtl/similarity_lookup.sv",
    "rtl/cost_input.sv",
    "rtl/upward_lane.sv",
    "rtl/upward_pass.sv",
    "rtl/downward_lane.sv",
    "rtl/downward_pass.sv",
    "rtl/winner_merge.sv",
    "rtl/winner_select.sv",
    "rtl/disparity_output.sv",
    "rtl/sequencer.sv",
    "rtl/aggregation_core.sv",
    "rtl/tree_aggregator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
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
    "top": "tree_aggregator_tb",
    "files": [
      "tb/tree_aggregator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_luma",
      "+test=builder_worst",
      "+test=table_switch +seed=4",
      "+test=resets +part=1 +seed=5",
      "+test=resets +part=2 +seed=6",
      "+test=resets +part=3 +seed=7",
      "+test=backpressure +seed=8",
      "+test=degenerate",
      "+test=apb +seed=10",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tree_aggregator_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tree_aggregator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
