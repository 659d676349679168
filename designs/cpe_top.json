{
  "top": "cpe_top",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_sram_256x128.sv",
    "rtl/cpe_sram_256x32.sv",
    "rtl/cpe_history_rotation.sv",
    "rtl/cpe_ar_unit.sv",
    "rtl/cpe_core_regs.sv",
    "rtl/cpe_pred_out.sv",
    "rtl/cpe_norm_shift.sv",
    "rtl/cpe_round_sat.sv",
    "rtl/cpe_rsqrt.sv",
    "rtl/cpe_reduce.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_sync2.sv",
    "rtl/cpe_ring_crossing.sv",
    "rtl/cpe_ring_node.sv",
    "rtl/cpe_epoch_tracker.sv",
    "rtl/cpe_mgs_context.sv",
    "rtl/cpe_mgs_scheduler.sv",
    "rtl/cpe_spill_queue.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_sram_256x64.sv",
    "rtl/cpe_basis_store.sv",
    "rtl/cpe_coefficients.sv",
    "rtl/cpe_exponent_table.sv",
    "rtl/cpe_complex_multiply.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_lane_tree.sv",
    "rtl/cpe_mgs_exponent.sv",
    "rtl/cpe_snap_buffer.sv",
    "rtl/cpe_sram_128x64.sv",
    "rtl/cpe_work_store.sv",
    "rtl/cpe_slice.sv",
    "rtl/cpe_srs_ingest.sv",
    "rtl/cpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpe_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=long_stalls +seed=2",
      "+test=malformed",
      "+test=taps",
      "+test=one_user",
      "+test=short_epochs",
      "+test=rank1_unequal",
      "+test=two_users",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3"
    ],
    "files": [
      "tb/cpe_tb_ports.sv",
      "tb/cpe_tb.sv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "cpe_slice",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/cpe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "snapshot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
