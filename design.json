{
  "top": "msp_top",
  "files": [
    "rtl/msp_sync2.sv",
    "rtl/msp_reset_sync.sv",
    "rtl/msp_clock_gate.sv",
    "rtl/msp_rf128x64.sv",
    "rtl/msp_rf64x64.sv",
    "rtl/msp_cfg_cdc.sv",
    "rtl/msp_status_cdc.sv",
    "rtl/msp_apb.sv",
    "rtl/msp_alloc.sv",
    "rtl/msp_resolve_sched.sv",
    "rtl/msp_resolve_filter.sv",
    "rtl/msp_resolve_lane.sv",
    "rtl/msp_resolve_gearbox.sv",
    "rtl/msp_resolve_skid.sv",
    "rtl/msp_resolve.sv",
    "rtl/msp_split_flags.sv",
    "rtl/msp_pool_bank.sv",
    "rtl/msp_stamp_input.sv",
    "rtl/msp_stamp_read.sv",
    "rtl/msp_stamp_forward.sv",
    "rtl/msp_stamp_assign.sv",
    "rtl/msp_xbar.sv",
    "rtl/msp_stamp_write.sv",
    "rtl/msp_tile_ctrl.sv",
    "rtl/msp_top.sv"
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
    "files": ["tb/msp_ref_model.sv", "tb/msp_tb_source.sv", "tb/msp_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=unsplit", "+test=splits", "+test=exhaust", "+test=same_addr",
                 "+test=next_tile", "+test=backpressure", "+test=clk_reset", "+test=pclk_reset", "+test=apb",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/msp_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/msp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
