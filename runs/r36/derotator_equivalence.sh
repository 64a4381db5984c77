#!/usr/bin/env bash
#==============================================================================
# derotator_equivalence.sh
# Derotator against a reference version, every phase count
#==============================================================================

# usage: runs/r36/derotator_equivalence.sh REFERENCE_COMMIT WORK_DIR [PHASES...]
# The reference is rtl/eq_derotator.sv at the given commit, renamed
set -uo pipefail
cd "$(dirname "$0")/../.."

reference=$1
mkdir -p "$2" || exit 2
work=$(realpath "$2")
shift 2
counts=${*:-$(seq 12 24)}
cpus=${CPUS:-0}

git show "$reference:rtl/eq_derotator.sv" | sed 's/^module eq_derotator #/module eq_derotator_reference #/' \
  > "$work/reference.sv" || exit 2
grep -q '^module eq_derotator_reference' "$work/reference.sv" || { echo "FAIL  no reference module"; exit 1; }

failed=0
for phases in $counts; do
  TMPDIR=/tmp taskset -c "$cpus" verilator --cc --exe --build -O3 -j 1 -Wno-fatal -Wno-WIDTH -GPHASES="$phases" \
    --top-module derotator_equivalence --Mdir "$work/build_$phases" \
    rtl/eq_phase_pkg.sv "$work/reference.sv" rtl/eq_derotator.sv runs/r36/derotator_equivalence.sv \
    runs/r36/derotator_equivalence.cpp > "$work/build_$phases.log" 2>&1
  if [[ $? -ne 0 ]]; then
    echo "FAIL  PHASES $phases does not build, see $work/build_$phases.log"
    failed=$((failed + 1))
    continue
  fi
  taskset -c "$cpus" "$work/build_$phases/Vderotator_equivalence" "$phases" || failed=$((failed + 1))
done

echo "$(( $(wc -w <<< "$counts") - failed )) passed, $failed failed"
test $failed -eq 0
