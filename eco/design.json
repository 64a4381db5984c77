{
  "top": "eq_engine",
  "files": [
    "build/eq_engine_feco/src/rtl/eq_phase_pkg.sv",
    "build/eq_engine_feco/src/rtl/eq_reset_sync.sv",
    "build/eq_engine_feco/src/rtl/eq_clock_gate.sv",
    "build/eq_engine_feco/src/rtl/eq_sram_64x21.sv",
    "build/eq_engine_feco/src/rtl/eq_sram_64x28.sv",
    "build/eq_engine_feco/src/rtl/eq_delay_line.sv",
    "build/eq_engine_feco/src/rtl/eq_ingress.sv",
    "build/eq_engine_feco/src/rtl/eq_fir_position.sv",
    "build/eq_engine_feco/src/rtl/eq_fir_butterfly.sv",
    "build/eq_engine_feco/src/rtl/eq_tap_bank.sv",
    "build/eq_engine_feco/src/rtl/eq_sample_delay.sv",
    "build/eq_engine_feco/src/rtl/eq_bps_rotator.sv",
    "build/eq_engine_feco/src/rtl/eq_bps_window.sv",
    "build/eq_engine_feco/src/rtl/eq_bps_select.sv",
    "build/eq_engine_feco/src/rtl/eq_symbol_delay.sv",
    "build/eq_engine_feco/src/rtl/eq_derotator.sv",
    "build/eq_engine_feco/src/rtl/eq_egress.sv",
    "build/eq_engine_feco/src/rtl/eq_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "eq_engine_tb",
    "files": ["build/eq_engine_feco/src/tb/eq_engine_tb.sv"],
    "inc": [],
    "data": ["build/eq_engine_feco/src/tests/cases"],
    "defines": {"CASE_FOLDER_PATH": "\"build/eq_engine_feco/src/tests/cases/\""},
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=convergence", "+test=phase_slips", "+test=gaps",
                 "+test=config", "+test=reset", "+test=latency", "+test=start", "+test=quality"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eq_engine_feco/src/model/eq_model.py",
  "macros": ["fakeram7_64x21", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
