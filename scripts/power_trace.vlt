//==============================================================================
// power_trace.vlt
// Trace limited to the engine netlist
//==============================================================================

`verilator_config

// The scope of $dumpvars is not honoured, so the bench's own variables are
// kept out of the trace here
tracing_off -scope "power_trace_top.bench"
tracing_on  -scope "power_trace_top.bench.dut*"
