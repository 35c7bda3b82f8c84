{
  "top": "vix_tile",
  "files": [
    "rtl/common/vix_pkg.sv",
    "rtl/common/vix_sync.sv",
    "rtl/common/vix_reset_sync.sv",
    "rtl/common/vix_clock_gate.sv",
    "rtl/tile/vix_tile.sv",
    "rtl/tile/vix_tile_compact.sv",
    "rtl/tile/vix_tile_control.sv",
    "rtl/tile/vix_tile_frontier.sv",
    "rtl/tile/vix_tile_staging.sv",
    "rtl/tile/vix_tile_store.sv",
    "rtl/tile/vix_tile_thermometer.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vix_unit_tb",
    "files": [
      "rtl/unit/vix_corank_search.sv",
      "rtl/unit/vix_count_collector.sv",
      "rtl/unit/vix_job_control.sv",
      "rtl/unit/vix_lane_port.sv",
      "rtl/unit/vix_probe_arbiter.sv",
      "rtl/unit/vix_register_block.sv",
      "rtl/unit/vix_segment_writer.sv",
      "rtl/unit/vix_unit.sv",
      "tb/vix_tb_pkg.sv",
      "tb/vix_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=8",
      "+test=backpressure +seed=2",
      "+test=probe +seed=3",
      "+test=registers +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=handshake +seed=7"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/vix_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.mk",
    "sdc": [
      "constraints/vix_tile.func.sdc"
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