#!/bin/sh
# Checks the rate model on random parameter sets and bit counts.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/rate}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rate_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_pkg.sv" "$ROOT/rtl/dscd_dec_rate.sv" "$HERE/rate_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/Vrate_tb" | tee "$BUILD/run.log"
grep -q " 0 failed" "$BUILD/run.log"
