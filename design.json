{
  "top": "gardant_rx",
  "files": [
    "rtl/gardant_rx_pkg.sv",
    "rtl/est_tables_pkg.sv",
    "rtl/cap_capture.sv",
    "rtl/clock_gate.sv",
    "rtl/cov_tracker.sv",
    "rtl/det_branch_metric.sv",
    "rtl/det_acs_unit.sv",
    "rtl/det_output.sv",
    "rtl/det_soft.sv",
    "rtl/det_trellis.sv",
    "rtl/det_detector.sv",
    "rtl/est_datapath.sv",
    "rtl/est_estimate_ring.sv",
    "rtl/est_narrow.sv",
    "rtl/est_sample_store.sv",
    "rtl/est_estimator.sv",
    "rtl/rdm_derotate.sv",
    "rtl/rdm_read_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reg_apb_side.sv",
    "rtl/reg_core_side.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/reg_block.sv",
    "rtl/sram_sp_wrap.sv",
    "rtl/sb_slot_buffer.sv",
    "rtl/sch_burst_queue.sv",
    "rtl/sch_scheduler.sv",
    "rtl/wcb_divider.sv",
    "rtl/wcb_weight_engine.sv",
    "rtl/wcb_combiner.sv",
    "rtl/gardant_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.92,
      "target_ns": 9.92
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "gardant_rx_tb",
    "files": [
      "tb/gardant_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=channels +verilator+rand+reset+2 +verilator+seed+9 +start_reset=together",
      "+test=ready",
      "+test=ready +seed=2 +verilator+rand+reset+2 +verilator+seed+4 +start_reset=together",
      "+test=overrun +verilator+rand+reset+2 +verilator+seed+23 +start_reset=together",
      "+test=stores +verilator+rand+reset+2 +verilator+seed+6 +start_reset=apb_first",
      "+test=apb +verilator+rand+reset+1 +start_reset=core_first",
      "+test=align",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3 +start_reset=together",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+16 +start_reset=core_first",
      "+test=testmode",
      "+test=timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gardant_rx_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
