#!/bin/sh
# Reads the hand-off set back as a top would, then compares it with the flow's final reports
# (scripts/check_handoff.py). The flat timing sessions run side by side, THREADS threads each.
set -e
[ $# -ge 2 ] || { echo "usage: $0 HANDOFF_DIR OUT_DIR [THREADS]" >&2; exit 2; }
handoff=$1
out=$2
threads=${3:-2}
reports=${FLOW_REPORTS:-build/flow/reports}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"
(cd "$handoff" && sha256sum -c --quiet SHA256SUMS)

# FLAT TIMING
# Each mode as the flow times it, and each mode with the top's port budgets, in the background.
for mode in func shift capture ports_func ports_shift ports_capture; do
  HANDOFF_DIR=$handoff MODE=$mode OUT_DIR=$out/timing \
    sta -no_splash -threads "$threads" -exit scripts/read_back_timing.tcl > "$out/timing_$mode.log" 2>&1 &
  echo $! > "$out/timing_$mode.pid"
done

# GDS
${PYTHON_EXE:-python3} scripts/read_back_gds.py "$handoff/dscd.gds" "$handoff/dscd.lef" > "$out/gds.log"
cat "$out/gds.log"

# MACRO AT A TOP
for mode in func shift capture; do
  for corner in ss ff; do
    HANDOFF_DIR=$handoff MODE=$mode CORNER=$corner OUT_DIR=$out/macro \
      openroad -no_splash -threads "$threads" -exit scripts/read_back_macro.tcl > "$out/macro_${mode}_$corner.log" 2>&1 ||
      { tail -5 "$out/macro_${mode}_$corner.log"; exit 1; }
    grep -E "^(MACRO|PORTS)" "$out/macro_${mode}_$corner.log"
  done
done

failed=0
for mode in func shift capture ports_func ports_shift ports_capture; do
  if wait "$(cat "$out/timing_$mode.pid")"; then
    grep -E "^(READBACK|PORTS|SRAM)" "$out/timing_$mode.log"
  else
    echo "the timer stopped in mode $mode:"; tail -5 "$out/timing_$mode.log"; failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# COMPARISON
${PYTHON_EXE:-python3} scripts/check_handoff.py --flow "$reports" --readback "$out"
