#!/usr/bin/env bash
#==============================================================================
# rotator_pair.sh
# Rotator pair test, built and run per phase count
#==============================================================================

set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 RTL_DIR WORK_DIR PHASES..." >&2
  exit 2
fi

cd "$(dirname "$0")/../.." || exit 2
rtl=$(realpath "$1") || exit 2
mkdir -p "$2" || exit 2
work=$(realpath "$2")
shift 2
phase_counts="$*"

CPUS=${CPUS:-0-1}
JOBS=${JOBS:-2}
RANDOM_BEATS=${RANDOM_BEATS:-65536}
BUILD_SECONDS=900
RUN_SECONDS=900

fail() {
  echo "FAIL  rotator_pair  $1"
  exit 1
}

#------------------------------------------------------------------------------
# Tools and sources
#------------------------------------------------------------------------------

for tool in verilator make taskset timeout xargs realpath; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done

sources="$rtl/eq_phase_pkg.sv tests/rotator_pair/eq_bps_rotator_reference.sv $rtl/eq_bps_rotator.sv
         tests/rotator_pair/rotator_pair_tb.sv"
for file in $sources; do
  [[ -f $file ]] || fail "missing $file"
done

#------------------------------------------------------------------------------
# Verilator runtime
#------------------------------------------------------------------------------

verilate() {
  timeout $BUILD_SECONDS taskset -c "$CPUS" verilator --cc --exe --main --timing --timescale 1ns/1ps \
    --output-split-cfuncs 200 "$@"
}

# The runtime library takes longer to compile than a small model, so it is
# built once, from a stub with the bench's options, and linked into every
# phase count's bench
runtime=$work/runtime
rm -rf "$runtime"
mkdir -p "$runtime"
echo 'module runtime; initial #1 $finish; endmodule' > "$runtime/runtime.sv"
start=$SECONDS
verilate --Mdir "$runtime" "$runtime/runtime.sv" > "$work/runtime.log" 2>&1 \
  && timeout $BUILD_SECONDS taskset -c "$CPUS" make -C "$runtime" -f Vruntime.mk -j "$JOBS" OPT_GLOBAL=-O2 \
       verilated.o verilated_timing.o verilated_threads.o >> "$work/runtime.log" 2>&1 \
  || fail "Verilator runtime build failed, $work/runtime.log"
echo "runtime  $((SECONDS - start)) s"

#------------------------------------------------------------------------------
# Build and run of one phase count
#------------------------------------------------------------------------------

# The model's fast code is compiled at -O1, which runs about as fast as -O2
# and compiles in less time. Its settle code runs once and is not optimized
one() {
  local phases=$1
  local folder=$work/$phases
  local start=$SECONDS
  local built
  local status
  local verdict

  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilate --top-module rotator_pair_tb -GPHASES="$phases" --Mdir "$folder/obj" -o bench $sources \
         > "$folder/build.log" 2>&1 \
     || ! timeout $BUILD_SECONDS taskset -c "$CPUS" make -C "$folder/obj" -f Vrotator_pair_tb.mk \
            OPT_FAST=-O1 OPT_SLOW=-O0 VM_GLOBAL_FAST= VM_GLOBAL_SLOW= \
            LIBS="$runtime/verilated.o $runtime/verilated_timing.o $runtime/verilated_threads.o" \
            bench >> "$folder/build.log" 2>&1; then
    echo "FAIL  rotator_pair  PHASES $phases  build failed, $folder/build.log"
    return 1
  fi
  built=$((SECONDS - start))

  start=$SECONDS
  timeout $RUN_SECONDS taskset -c "$CPUS" "$folder/obj/bench" +random_beats="$RANDOM_BEATS" > "$folder/run.log" 2>&1
  status=$?
  verdict=$(grep '^PASS  rotator_pair\|^FAIL  rotator_pair' "$folder/run.log" | tail -1)
  grep '^MISMATCH' "$folder/run.log" | head -5
  if [[ $status -eq 0 && $verdict == PASS* ]]; then
    echo "$verdict  (build $built s, run $((SECONDS - start)) s)"
  elif [[ -n $verdict ]]; then
    echo "$verdict  (status $status, $folder/run.log)"
    return 1
  else
    echo "FAIL  rotator_pair  PHASES $phases  no verdict, status $status, $folder/run.log"
    return 1
  fi
}

export -f one verilate
export work runtime sources CPUS RANDOM_BEATS BUILD_SECONDS RUN_SECONDS

#------------------------------------------------------------------------------
# Every phase count
#------------------------------------------------------------------------------

start=$SECONDS
printf '%s\n' $phase_counts | xargs -P "$JOBS" -I{} bash -c 'one {}' > "$work/verdicts.log"
cat "$work/verdicts.log"

passed=$(grep -c '^PASS  rotator_pair' "$work/verdicts.log")
counts=$(wc -w <<< "$phase_counts")
if [[ $passed -eq $counts ]]; then
  echo "PASS  rotator_pair  $passed of $counts phase counts  $((SECONDS - start)) s"
else
  echo "FAIL  rotator_pair  $passed of $counts phase counts passed  $((SECONDS - start)) s"
  exit 1
fi
