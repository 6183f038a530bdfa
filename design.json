{
  "top": "scarba_chip",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/bank_port.sv",
    "rtl/bm_solver.sv",
    "rtl/buffer_ctl.sv",
    "rtl/chien_forney.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_sync.sv",
    "rtl/corrector.sv",
    "rtl/decode_ctl.sv",
    "rtl/flywheel.sv",
    "rtl/gf_inverse.sv",
    "rtl/gf_multiplier.sv",
    "rtl/id_check.sv",
    "rtl/mark_search.sv",
    "rtl/ob_streamer.sv",
    "rtl/packer.sv",
    "rtl/rd_fifo.sv",
    "rtl/read_ctl.sv",
    "rtl/read_path.sv",
    "rtl/receive_writer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rll_decode.sv",
    "rtl/scarba_chip.sv",
    "rtl/scarba_core.sv",
    "rtl/sector_status.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_256x32.sv",
    "rtl/status_snapshot.sv",
    "rtl/sync_detect.sv",
    "rtl/synchronizer.sv",
    "rtl/syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "rd_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scarba_tb",
    "files": [
      "tb/scarba_code_pkg.sv",
      "tb/scarba_model_pkg.sv",
      "tb/scarba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=coast,false_mark",
      "+test=slip,open,coast_early,coast_am1_damaged,am_split_cycle,coast_shift_id,coast_shift_vfo",
      "+test=spi",
      "+test=config,config_stopped",
      "+test=reset_read",
      "+test=reset_core",
      "+test=reset_all",
      "+test=defect,id_copies,resync_mark",
      "+test=model_case +case=clean,limit,beyond",
      "+test=model_case +case=slip,cut,coast"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scarba_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/scarba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}