{
  "top": "dpc_lane",
  "files": [
    "rtl/lane/dpc_compressor_3to2.v",
    "rtl/lane/dpc_csa_level.v",
    "rtl/lane/dpc_csa_reduce.v",
    "rtl/lane/dpc_csa_tree.v",
    "rtl/lane/dpc_full_adder.v",
    "rtl/lane/dpc_group_select.v",
    "rtl/lane/dpc_lane.v",
    "rtl/lane/dpc_lane_input.v",
    "rtl/lane/dpc_lane_output.v",
    "rtl/lane/dpc_term_bank.v",
    "rtl/lane/dpc_therm_rotate.v",
    "rtl/common/dpc_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vidalia_dpc_tb",
    "files": [
      "rtl/common/dpc_clock_mux.v",
      "rtl/common/dpc_reset_sync.v",
      "rtl/common/dpc_sram.v",
      "rtl/top/dpc_axi_slave.v",
      "rtl/top/dpc_config.v",
      "rtl/top/dpc_output_bank.v",
      "rtl/top/dpc_pointer.v",
      "rtl/top/dpc_prefix.v",
      "rtl/top/vidalia_dpc.v",
      "tb/vidalia_dpc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=mute",
      "+test=tables",
      "+test=terms",
      "+test=axi",
      "+test=resets_core",
      "+test=resets_cfg",
      "+test=resets_both",
      "+test=sweeps",
      "+test=trees",
      "+test=errors",
      "+test=error_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_lane/config.mk",
    "sdc": [
      "constraints/dpc_lane.func.sdc"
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
