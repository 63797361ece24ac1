#!/bin/sh
# Checks the residual extractor on random fields of every size and offset.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/extract}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module extract_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_dec_extract.sv" "$HERE/extract_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/Vextract_tb" | tee "$BUILD/run.log"
grep -q " 0 failed" "$BUILD/run.log"
