#!/usr/bin/env bash
#==============================================================================
# power_trace_sim.sh
# Workload bench on a stage netlist, with activity trace
#==============================================================================

set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 NETLIST WORK_DIR" >&2
  exit 2
fi

netlist=$(realpath "$1") || exit 2
mkdir -p "$2" || exit 2
work=$(realpath "$2")
cd "$(dirname "$0")/.." || exit 2

CPUS=${CPUS:-0-2}
JOBS=${JOBS:-3}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
RUN=${POWER_RUN:-+test=workload}
BUILD_SECONDS=3600
RUN_SECONDS=1800

fail() {
  echo "FAIL  power_trace  $1"
  exit 1
}

#------------------------------------------------------------------------------
# Tools and sources
#------------------------------------------------------------------------------

for tool in verilator python3 taskset timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
[[ -f $netlist ]] || fail "missing netlist $netlist"

bench=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
print(" ".join("macros/%s.sv" % name for name in design["macros"]))
') || fail "design.json cannot be read"
{ read -r bench_files; read -r period_ns; read -r macro_models; } <<< "$bench"
for file in $bench_files $macro_models scripts/power_trace_top.sv scripts/power_trace.vlt; do
  [[ -f $file ]] || fail "missing $file"
done

#------------------------------------------------------------------------------
# Cell models
#------------------------------------------------------------------------------

# The kit's gate models are written for RVT, so every Vt of the netlist gets
# a renamed copy. Its flip-flops and clock gates are primitive tables that
# update at once, so in Verilator a flop after another takes the new value
# through a zero-delay netlist. Those cells are modelled here instead, with
# nonblocking updates, as the platform's own dff.v does for DFFHQN
kit=$PLATFORM_DIR/verilog/stdcell
cells=$work/cells.v
rm -f "$cells"
masters=$(grep -o '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u)
for tag in $(sed 's/.*_ASAP7_75t_//' <<< "$masters" | sort -u); do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    [[ $file == *_SEQ_* ]] || sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$file"
  done >> "$cells"
done

for master in $masters; do
  case $master in
    SDFH*)
      body='  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);'
      ports='QN, D, SE, SI, CLK' ;;
    DFFHQN*)
      body='  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;'
      ports='QN, D, CLK' ;;
    ICG*)
      body='  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;'
      ports='GCLK, ENA, SE, CLK' ;;
    *)
      continue ;;
  esac
  printf 'module %s (%s);\n%s\nendmodule\n\n' "$master" "$ports" "$body" >> "$cells"
done

missing=$(for master in $masters; do grep -q "^module $master\b" "$cells" || echo "$master"; done)
[[ -z $missing ]] || fail "no model for $(echo $missing)"

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------

# An optimized C++ build costs minutes on a flat netlist and saves little of
# the run
rm -rf "$work/obj" "$work/trace.vcd"
start=$SECONDS
timeout $BUILD_SECONDS taskset -c "$CPUS" verilator --binary --timing --trace \
  --top-module power_trace_top --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -fno-dfg \
  --MAKEFLAGS OPT_FAST=-O0 -j "$JOBS" --Mdir "$work/obj" -o bench \
  scripts/power_trace.vlt scripts/power_trace_top.sv $bench_files \
  "$netlist" $macro_models "$cells" > "$work/build.log" 2>&1
status=$?
echo "build    $((SECONDS - start)) s, status $status, log $work/build.log"
if [[ $status -ne 0 ]]; then
  grep '%Error' "$work/build.log" | head -10
  fail "Verilator build failed with status $status"
fi

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

start=$SECONDS
timeout $RUN_SECONDS taskset -c "$CPUS" "$work/obj/bench" $RUN +period_ns=$period_ns \
  +trace="$work/trace.vcd" > "$work/run.log" 2>&1
status=$?
echo "run      $((SECONDS - start)) s, status $status, log $work/run.log"
grep '^FIGURE\|^test ' "$work/run.log"

last=$(grep -v '^- \|^$' "$work/run.log" | tail -1)
[[ $status -eq 0 ]] || fail "bench status $status"
[[ $last == "BENCH PASS" ]] || fail "the bench ended with '$last'"
grep -q 'BENCH FAIL\|%Error' "$work/run.log" && fail "the bench log holds a failure"
[[ -s $work/trace.vcd ]] || fail "no trace written"
echo "trace    $(du -h "$work/trace.vcd" | cut -f1) in $work/trace.vcd"
echo "PASS  power_trace"
