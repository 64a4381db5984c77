#!/usr/bin/env bash
#==============================================================================
# derotator_power.sh
# Workload power of a synthesized derotator at TT
#==============================================================================

# usage: runs/r36/derotator_power.sh NETLIST WORK_DIR
# The workload bench runs once on the RTL and writes the derotator's inputs.
# They are replayed on the netlist, and OpenSTA takes the activity from the
# trace. Loads are pins alone, with no wires and an ideal clock.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
cpus=${CPUS:-0}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
verilate="taskset -c $cpus verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1"

# Inputs from the RTL, with a clock gate model for the engine's gates
if [[ ! -s $work/derotator_inputs.txt ]]; then
  cat > "$work/clock_gate.sv" <<'EOT'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOT
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  TMPDIR=/tmp $verilate --top-module derotator_capture --Mdir "$work/capture" -o capture \
    $rtl tb/eq_engine_tb.sv macros/*.sv "$work/clock_gate.sv" runs/r36/derotator_capture.sv > "$work/capture.log" 2>&1
  taskset -c "$cpus" "$work/capture/capture" +test=workload +period_ns=0.943 > "$work/workload.log" 2>&1
  grep -q '^BENCH PASS' "$work/workload.log" || { echo "FAIL  workload bench, see $work/workload.log"; exit 1; }
  mv derotator_inputs.txt "$work/"
fi

# Gate models of the kit for each Vt of the netlist, flip-flops written out
cells=$work/cells.v
rm -f "$cells"
masters=$(grep -o '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u)
for tag in $(sed 's/.*_ASAP7_75t_//' <<< "$masters" | sort -u); do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    [[ $file == *_SEQ_* ]] || sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file"
  done >> "$cells"
done
for master in $(grep -o 'DFFHQN[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' <<< "$masters"); do
  printf 'module %s (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' "$master" >> "$cells"
done

# Replay with every net traced, the netlist's own names included
TMPDIR=/tmp $verilate --trace --trace-underscore --x-assign unique --x-initial unique --MAKEFLAGS OPT_FAST=-O0 \
  --top-module derotator_replay --Mdir "$work/replay" -o replay \
  runs/r36/derotator_replay.sv "$netlist" "$cells" > "$work/replay.log" 2>&1
(cd "$work" && taskset -c "$cpus" replay/replay +trace=trace.vcd > run.log 2>&1)

cat > "$work/power.tcl" <<EOT
foreach lib [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*] {
  read_liberty \$lib
}
read_verilog $netlist
link_design eq_derotator
create_clock -name clk -period 943 [get_ports clk]
set_load 0 [all_outputs]
read_vcd -scope derotator_replay/dut $work/trace.vcd
report_activity_annotation
report_power -digits 4
EOT
taskset -c "$cpus" sta -no_init -exit "$work/power.tcl" > "$work/power.rpt" 2>&1
grep -q '^unannotated *0$' "$work/power.rpt" || { echo "FAIL  pins without activity, see $work/power.rpt"; exit 1; }
grep -A9 '^Group' "$work/power.rpt"
