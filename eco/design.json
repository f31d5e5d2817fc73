{
  "top": "msp_top",
  "files": [
    "build/eco/src/rtl/msp_sync2.sv",
    "build/eco/src/rtl/msp_reset_sync.sv",
    "build/eco/src/rtl/msp_clock_gate.sv",
    "build/eco/src/rtl/msp_rf128x64.sv",
    "build/eco/src/rtl/msp_rf64x64.sv",
    "build/eco/src/rtl/msp_cfg_cdc.sv",
    "build/eco/src/rtl/msp_status_cdc.sv",
    "build/eco/src/rtl/msp_apb.sv",
    "build/eco/src/rtl/msp_alloc.sv",
    "build/eco/src/rtl/msp_resolve_sched.sv",
    "build/eco/src/rtl/msp_resolve_filter.sv",
    "build/eco/src/rtl/msp_resolve_lane.sv",
    "build/eco/src/rtl/msp_resolve_gearbox.sv",
    "build/eco/src/rtl/msp_resolve_skid.sv",
    "build/eco/src/rtl/msp_resolve.sv",
    "build/eco/src/rtl/msp_split_flags.sv",
    "build/eco/src/rtl/msp_pool_bank.sv",
    "build/eco/src/rtl/msp_stamp_input.sv",
    "build/eco/src/rtl/msp_stamp_read.sv",
    "build/eco/src/rtl/msp_stamp_forward.sv",
    "build/eco/src/rtl/msp_full_adder.sv",
    "build/eco/src/rtl/msp_free_total.sv",
    "build/eco/src/rtl/msp_stamp_assign.sv",
    "build/eco/src/rtl/msp_xbar.sv",
    "build/eco/src/rtl/msp_stamp_write.sv",
    "build/eco/src/rtl/msp_tile_ctrl.sv",
    "build/eco/src/rtl/msp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "msp_tb",
    "files": ["build/eco/src/tb/msp_ref_model.sv", "build/eco/src/tb/msp_tb_source.sv", "build/eco/src/tb/msp_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=unsplit", "+test=splits", "+test=exhaust", "+test=same_addr",
                 "+test=next_tile", "+test=backpressure", "+test=clk_reset", "+test=pclk_reset", "+test=apb",
                 "+test=random +seed=1", "+test=watermark"]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/msp_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/msp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
