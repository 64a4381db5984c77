{
  "top": "eq_engine",
  "files": [
    "rtl/eq_phase_pkg.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_64x21.sv",
    "rtl/eq_sram_64x28.sv",
    "rtl/eq_delay_line.sv",
    "rtl/eq_ingress.sv",
    "rtl/eq_fir_position.sv",
    "rtl/eq_fir_butterfly.sv",
    "rtl/eq_tap_bank.sv",
    "rtl/eq_sample_delay.sv",
    "rtl/eq_bps_rotator.sv",
    "rtl/eq_bps_window.sv",
    "rtl/eq_bps_select.sv",
    "rtl/eq_symbol_delay.sv",
    "rtl/eq_derotator.sv",
    "rtl/eq_egress.sv",
    "rtl/eq_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "eq_engine_tb",
    "files": ["tb/eq_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=convergence", "+test=phase_slips", "+test=gaps",
                 "+test=config", "+test=reset", "+test=latency", "+test=start"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": ["fakeram7_64x21", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
