{
  "top": "los_engine",
  "files": [
    "rtl/config_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/cdc_handshake.sv",
    "rtl/async_fifo.sv",
    "rtl/packet_port.sv",
    "rtl/config_regs.sv",
    "rtl/config_shadow.sv",
    "rtl/adc_capture.sv",
    "rtl/gate_unit.sv",
    "rtl/slot_mapper.sv",
    "rtl/slip_arbiter.sv",
    "rtl/slot_tags.sv",
    "rtl/clip_tracker.sv",
    "rtl/sram_512x32.sv",
    "rtl/bank_rmw.sv",
    "rtl/window_dump.sv",
    "rtl/slot_pipeline.sv",
    "rtl/seq_divider.sv",
    "rtl/peak_fit.sv",
    "rtl/track_loop.sv",
    "rtl/result_path.sv",
    "rtl/fit_path.sv",
    "rtl/los_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "fr_fast_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "fr_slow_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "sys_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sys_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "los_engine_tb",
    "files": ["tb/los_model_pkg.sv", "tb/los_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=switch", "+test=slip_low", "+test=slip_high", "+test=fit", "+test=loop",
                 "+test=reset_core", "+test=reset_sys", "+test=reset_both", "+test=packets", "+test=config",
                 "+test=workload_slow"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/los_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/los_engine.sdc"]},
  "goal": {"figure": "bench_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
