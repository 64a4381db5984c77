#!/bin/sh
#==============================================================================
# cases.sh
# Bench cases of the patched release 1.3 copy
#==============================================================================

# The patch changes the expected reply of opcode 7 in config and adds the
# quality run. Every other run of the copy keeps the locked cases, and the
# copy's model test holds them to its generator
set -e

src=${1:?usage: eco/cases.sh SOURCE_COPY}
python=${PYTHON:-python3}
runs="config quality"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/feco_cases.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

"$python" "$src/model/gen_cases.py" --out "$scratch" $runs

# The bench only grows: a changed run keeps its stimulus
for run in $runs; do
  if [ -d "$src/tests/cases/$run" ]; then
    for file in stim.hex tx.hex; do
      if ! cmp -s "$scratch/$run/$file" "$src/tests/cases/$run/$file"; then
        echo "FAIL: the patched generator changes $run/$file"
        exit 1
      fi
    done
  fi
  rm -rf "$src/tests/cases/$run"
  cp -r "$scratch/$run" "$src/tests/cases/$run"
done
