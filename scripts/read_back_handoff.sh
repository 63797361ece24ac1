#!/bin/sh
# Reads the hand-off set back as a top would, then compares it with the flow's final reports
# (scripts/check_handoff.py). The flat timing sessions run at most JOBS side by side, THREADS
# threads each.
set -e
[ $# -ge 2 ] || { echo "usage: $0 HANDOFF_DIR OUT_DIR [THREADS [JOBS]]" >&2; exit 2; }
handoff=$1
out=$2
threads=${3:-2}
jobs=${4:-3}
reports=${FLOW_REPORTS:-build/flow/reports}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"
(cd "$handoff" && sha256sum -c --quiet SHA256SUMS)
rm -f "$out"/timing_*.status

# GDS
${PYTHON_EXE:-python3} scripts/read_back_gds.py "$handoff/dscd.gds" "$handoff/dscd.lef" > "$out/gds.log"
cat "$out/gds.log"

# FLAT TIMING
# Each mode as the flow times it, and each mode with the top's port budgets, in the background.
# A session holds about 4 GB, so at most JOBS run at a time; the longest start first.
flat_modes="ports_func ports_shift ports_capture func shift capture"
(
  running=""
  for mode in $flat_modes; do
    set -- $running
    if [ $# -ge "$jobs" ]; then
      wait "$1"
      shift
      running="$*"
    fi
    (
      status=0
      HANDOFF_DIR=$handoff MODE=$mode OUT_DIR=$out/timing \
        sta -no_splash -threads "$threads" -exit scripts/read_back_timing.tcl > "$out/timing_$mode.log" 2>&1 || status=$?
      echo $status > "$out/timing_$mode.status"
    ) &
    running="$running $!"
  done
  wait
) &
flat=$!

# MACRO AT A TOP
# A failed session is reported, and the read-back stops once the flat sessions are done.
failed=0
for model in func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff; do
  mode=${model%_*}
  corner=${model#*_}
  if HANDOFF_DIR=$handoff MODE=$mode CORNER=$corner OUT_DIR=$out/macro \
    openroad -no_splash -threads "$threads" -exit scripts/read_back_macro.tcl > "$out/macro_$model.log" 2>&1; then
    grep -E "^(MACRO|PORTS)" "$out/macro_$model.log"
  else
    echo "the macro session stopped for $model:"; tail -5 "$out/macro_$model.log"; failed=1
  fi
done

wait $flat || failed=1
for mode in $flat_modes; do
  if [ "$(cat "$out/timing_$mode.status" 2>/dev/null)" = 0 ]; then
    grep -E "^(READBACK|PORTS|SRAM)" "$out/timing_$mode.log"
  else
    echo "the timer stopped in mode $mode:"; tail -5 "$out/timing_$mode.log"; failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# COMPARISON
${PYTHON_EXE:-python3} scripts/check_handoff.py --flow "$reports" --readback "$out"
