#!/bin/sh
set -e
[ $# -ge 2 ] || { echo "usage: $0 HANDOFF_DIR OUT_DIR [THREADS]" >&2; exit 2; }
handoff=$1
out=$2
threads=${3:-2}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"
(cd "$handoff" && sha256sum -c --quiet SHA256SUMS)

# GDS
${PYTHON_EXE:-python3} scripts/read_back_gds.py "$handoff/dscd.gds" "$handoff/dscd.lef" > "$out/gds.log"
cat "$out/gds.log"

# MACRO AT A TOP
for corner in ss ff; do
  HANDOFF_DIR=$handoff CORNER=$corner OUT_DIR=$out/macro \
    openroad -no_splash -threads "$threads" -exit scripts/read_back_macro.tcl > "$out/macro_$corner.log" 2>&1 ||
    { tail -5 "$out/macro_$corner.log"; exit 1; }
  grep -E "^(MACRO|PORTS)" "$out/macro_$corner.log"
done

# FLAT TIMING
for mode in func shift capture ports; do
  HANDOFF_DIR=$handoff MODE=$mode OUT_DIR=$out/timing \
    sta -no_splash -threads "$threads" -exit scripts/read_back_timing.tcl > "$out/timing_$mode.log" 2>&1 ||
    { tail -5 "$out/timing_$mode.log"; exit 1; }
  grep -E "^(READBACK|PORTS|SRAM)" "$out/timing_$mode.log"
done
