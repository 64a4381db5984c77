#!/usr/bin/env bash
#==============================================================================
# derotator_synth.sh
# Derotator synthesized alone with the flow's settings
#==============================================================================

# usage: runs/r36/derotator_synth.sh WORK_DIR [PHASES]
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$1
phases=${2:-12}
cpus=${CPUS:-0}

# flow/config.mk as the flow reads it, with the derotator as the top and
# the clock of the engine
TMPDIR=/tmp taskset -c "$cpus" make --no-print-directory -f /opt/orfs/flow/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" NUM_CORES=1 BPS_PHASES="$phases" \
  DESIGN_NAME=eq_derotator VERILOG_TOP_PARAMS="PHASES $phases" \
  RTL_FILES="rtl/eq_phase_pkg.sv rtl/eq_derotator.sv" SDC_FILE="$PWD/runs/r36/derotator.sdc" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 synth
